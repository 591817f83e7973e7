seed,verdict,seconds,block_period,block_cycles_worst,ing_ready_low_longest,ingest_stall_worst,cut_sweeps,misses,rtl_left_with_errors,rtl_decodes,model_release_1g3,model_release_2g0,first_other_miss,problem
2001,PASS,6.0,2434.0,2544,2287,2591,0,0,,yes,,,,
2002,PASS,5.7,2437.3,2558,2301,2588,0,0,,yes,,,,
2003,PASS,5.5,2457.9,2616,2359,2485,0,0,,yes,,,,
2004,PASS,5.4,2412.2,2548,2291,2395,0,0,,yes,,,,
2005,PASS,6.0,2433.5,2612,2355,2475,0,0,,yes,010A 010B,,,
2006,PASS,6.1,2468.2,2682,2425,2582,0,0,,yes,,,,
2007,PASS,4.0,2405.9,2568,2311,2693,0,0,,yes,,,,
2008,PASS,6.1,2442.6,2582,2325,2628,0,0,,yes,,,,
2009,PASS,3.3,2403.2,2584,2327,2327,0,0,,yes,,,,
2010,PASS,2.8,2432.2,2516,2259,2392,0,0,,yes,0108 0109,,,
2011,PASS,3.5,2403.8,2603,2346,2706,0,0,,yes,010C,,,
2012,PASS,3.0,2459.4,2572,2315,2776,0,0,,yes,,,,
2013,PASS,3.3,2370.0,2528,2271,2483,0,0,,yes,,,,
2014,PASS,4.8,2373.1,2561,2304,2306,0,0,,yes,,,,
2015,PASS,4.1,2379.0,2533,2276,2543,0,0,,yes,,,,
2016,PASS,2.8,2351.0,2464,2207,2519,0,0,,yes,,,,
2017,PASS,4.0,2351.1,2471,2214,2401,0,0,,yes,,,,
2018,PASS,3.3,2424.2,2574,2317,2819,0,0,,yes,,,,
2019,PASS,5.5,2357.2,2591,2334,2403,0,0,,yes,,,,
2020,PASS,3.0,2344.0,2583,2326,2849,0,0,,yes,,,,
2021,PASS,3.3,2416.5,2544,2287,2444,0,0,,yes,,,,
2022,PASS,2.8,2435.5,2614,2357,2659,0,0,,yes,,,,
2023,PASS,3.0,2397.5,2502,2245,2556,0,0,,yes,,,,
2024,PASS,4.7,2380.3,2549,2292,2482,0,0,,yes,,,,
2025,PASS,4.2,2348.5,2460,2203,2278,0,0,,yes,,,,
2026,PASS,4.0,2372.8,2510,2253,2440,0,0,,yes,,,,
2027,PASS,5.3,2455.1,2599,2342,2684,0,0,,yes,,,,
2028,PASS,3.4,2440.8,2517,2260,2586,0,0,,yes,,,,
2029,PASS,3.2,2367.4,2493,2236,2704,0,0,,yes,,,,
2030,PASS,3.1,2376.5,2525,2268,2970,0,0,,yes,,,,
2031,PASS,3.6,2437.0,2588,2331,2537,0,0,,yes,,,,
2032,PASS,4.4,2452.1,2644,2387,2947,0,0,,yes,010B 010C 010D,,,
2033,PASS,3.1,2448.8,2590,2333,2535,0,0,,yes,,,,
2034,PASS,3.0,2407.0,2581,2324,2466,0,0,,yes,,,,
2035,PASS,2.9,2381.0,2556,2299,2364,0,0,,yes,,,,
2036,PASS,3.2,2428.4,2474,2217,2508,0,0,,yes,,,,
2037,PASS,3.0,2349.6,2462,2205,2830,0,0,,yes,,,,
2038,PASS,3.7,2429.5,2645,2388,2388,0,0,,yes,,,,
2039,PASS,4.7,2495.8,2631,2374,2753,0,0,,yes,,,,
2040,PASS,2.9,2402.5,2502,2245,2275,0,0,,yes,,,,
2041,PASS,4.2,2451.2,2585,2328,2473,0,0,,yes,,,,
2042,PASS,3.5,2359.5,2482,2225,2776,0,0,,yes,,,,
2043,PASS,5.6,2388.8,2617,2360,2360,0,0,,yes,,,,
2044,PASS,2.8,2405.9,2534,2277,2617,0,0,,yes,,,,
2045,PASS,5.1,2408.9,2570,2313,2516,0,0,,yes,,,,
2046,PASS,3.9,2453.5,2643,2386,2474,0,0,,yes,,,,
2047,PASS,3.5,2349.2,2521,2264,2778,0,0,,yes,,,,
2048,PASS,4.2,2363.9,2456,2199,2715,0,0,,yes,,,,
2049,PASS,3.8,2436.1,2594,2337,2428,0,0,,yes,,,,
2050,PASS,4.0,2427.9,2609,2352,2731,0,0,,yes,,,,
2051,PASS,4.5,2383.4,2517,2260,2674,0,0,,yes,,,,
2052,PASS,4.4,2439.2,2589,2332,2669,0,0,,yes,0102,,,
2053,PASS,3.1,2422.1,2523,2266,2434,0,0,,yes,,,,
2054,PASS,3.6,2425.5,2571,2314,2514,0,0,,yes,,,,
2055,PASS,3.6,2351.8,2503,2246,2820,0,0,,yes,,,,
2056,PASS,5.6,2406.2,2545,2288,2568,0,0,,yes,,,,
2057,PASS,3.3,2433.3,2573,2316,2770,0,0,,yes,,,,
2058,PASS,4.6,2410.9,2567,2310,2490,0,0,,yes,,,,
2059,PASS,5.4,2451.8,2669,2412,2674,0,0,,yes,,,,
2060,PASS,4.0,2475.8,2594,2337,2564,0,0,,yes,,,,
2061,PASS,3.2,2494.2,2681,2424,2424,0,0,,yes,,,,
2062,PASS,3.3,2417.1,2535,2278,2946,0,0,,yes,,,,
2063,PASS,3.6,2439.8,2541,2284,2616,0,0,,yes,,,,
2064,PASS,3.5,2407.6,2476,2219,2398,0,0,,yes,,,,
2065,PASS,3.7,2465.1,2679,2422,2510,0,0,,yes,,,,
2066,PASS,4.7,2361.8,2546,2289,2289,0,0,,yes,,,,
2067,PASS,4.6,2464.2,2554,2297,2681,0,0,,yes,,,,
2068,PASS,2.8,2388.9,2658,2401,2571,0,0,,yes,,,,
2069,PASS,5.1,2409.8,2491,2234,2536,0,0,,yes,,,,
2070,PASS,3.1,2371.3,2494,2237,2538,0,0,,yes,,,,
2071,PASS,3.8,2381.7,2555,2298,2479,0,0,,yes,,,,
2072,PASS,6.3,2441.5,2553,2296,2569,0,0,,yes,,,,
2073,PASS,3.1,2412.1,2498,2241,2732,0,0,,yes,,,,
2074,PASS,3.8,2434.8,2597,2340,2752,0,0,,yes,,,,
2075,PASS,3.4,2397.1,2571,2314,2736,0,0,,yes,,,,
2076,PASS,5.7,2422.5,2603,2346,2398,0,0,,yes,,,,
2077,PASS,4.4,2413.5,2581,2324,2449,0,0,,yes,010A,,,
2078,PASS,3.6,2399.7,2617,2360,2401,0,0,,yes,,,,
2079,PASS,4.6,2479.1,2658,2401,2800,0,0,,yes,,,,
2080,PASS,5.7,2344.8,2459,2202,2449,0,0,,yes,0109,,,
2081,PASS,3.7,2391.1,2506,2249,2311,0,0,,yes,,,,
2082,PASS,3.3,2445.9,2643,2386,2827,0,0,,yes,,,,
2083,PASS,3.1,2372.1,2528,2271,2678,0,0,,yes,,,,
2084,PASS,3.4,2338.2,2470,2213,2585,0,0,,yes,,,,
2085,PASS,3.5,2443.2,2580,2323,2525,0,0,,yes,,,,
2086,PASS,2.8,2425.9,2533,2276,2724,0,0,,yes,,,,
2087,PASS,3.4,2399.7,2556,2299,2299,0,0,,yes,,,,
2088,PASS,3.4,2497.1,2632,2375,2421,0,0,,yes,0103,,,
2089,PASS,4.1,2380.7,2600,2343,2886,0,0,,yes,,,,
2090,PASS,3.1,2445.4,2578,2321,2586,0,0,,yes,,,,
2091,PASS,5.6,2509.5,2675,2418,2627,0,0,,yes,,,,
2092,PASS,3.8,2418.0,2516,2259,2528,0,0,,yes,,,,
2093,PASS,3.1,2419.3,2528,2271,2287,0,0,,yes,,,,
2094,PASS,3.4,2378.6,2542,2285,2381,0,0,,yes,,,,
2095,PASS,5.0,2394.0,2522,2265,2518,0,0,,yes,,,,
2096,PASS,3.1,2353.6,2429,2172,2453,0,0,,yes,,,,
2097,PASS,3.1,2408.2,2504,2247,2440,0,0,,yes,,,,
2098,PASS,2.9,2346.0,2538,2281,2537,0,0,,yes,,,,
2099,PASS,3.5,2423.6,2537,2280,2683,0,0,,yes,,,,
2100,PASS,2.9,2450.5,2693,2436,2873,0,0,,yes,,,,
