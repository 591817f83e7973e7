seed,verdict,seconds,block_period,block_cycles_worst,ing_ready_low_longest,ingest_stall_worst,cut_sweeps,misses,rtl_left_with_errors,rtl_decodes,model_release_1g3,model_release_2g0,first_other_miss,problem
2001,PASS,3.8,2547.6,2748,2491,2580,0,0,,yes,,,,
2002,PASS,3.5,2535.1,2707,2450,2582,0,0,,yes,,,,
2003,PASS,4.1,2523.5,2714,2457,2854,0,0,,yes,,,,
2004,PASS,5.2,2560.5,2799,2542,2542,0,0,,yes,,,,
2005,PASS,3.1,2512.8,2713,2456,2456,0,0,,yes,010A 010B,,,
2006,PASS,2.8,2552.8,2800,2543,2561,0,0,,yes,,,,
2007,PASS,3.0,2504.2,2746,2489,2665,0,0,,yes,,,,
2008,PASS,2.7,2551.1,2718,2461,2567,0,0,,yes,,,,
2009,PASS,4.6,2521.6,2687,2430,2630,0,0,,yes,,,,
2010,PASS,2.7,2563.0,2712,2455,2458,0,0,,yes,0108 0109,,,
2011,PASS,2.9,2566.2,2793,2536,2693,0,0,,yes,010C,,,
2012,PASS,4.4,2504.8,2688,2431,2781,0,0,,yes,,,,
2013,PASS,3.2,2536.6,2678,2421,2498,0,0,,yes,,,,
2014,PASS,4.3,2557.0,2665,2408,2563,0,0,,yes,,,,
2015,PASS,2.9,2519.2,2691,2434,2519,0,0,,yes,,,,
2016,PASS,3.1,2544.8,2714,2457,2505,0,0,,yes,,,,
2017,PASS,3.3,2532.7,2675,2418,2812,0,0,,yes,,,,
2018,PASS,3.7,2505.1,2724,2467,2744,0,0,,yes,,,,
2019,PASS,2.7,2515.4,2676,2419,2737,0,0,,yes,,,,
2020,PASS,3.0,2492.7,2672,2415,2816,0,0,,yes,,,,
2021,PASS,2.8,2512.2,2826,2569,2726,0,0,,yes,,,,
2022,PASS,4.4,2536.0,2781,2524,2714,0,0,,yes,,,,
2023,PASS,2.5,2479.0,2687,2430,2553,0,0,,yes,,,,
2024,PASS,3.3,2571.8,2800,2543,2543,0,0,,yes,,,,
2025,PASS,2.7,2527.3,2687,2430,2597,0,0,,yes,,,,
2026,PASS,4.1,2508.3,2788,2531,2531,0,0,,yes,,,,
2027,PASS,4.1,2490.6,2687,2430,2677,0,0,,yes,,,,
2028,PASS,3.3,2538.4,2722,2465,2629,0,0,,yes,,,,
2029,PASS,3.4,2470.8,2654,2397,2686,0,0,,yes,,,,
2030,PASS,3.4,2538.3,2732,2475,2953,0,0,,yes,,,,
2031,PASS,3.8,2479.6,2627,2370,2629,0,0,,yes,,,,
2032,PASS,3.3,2610.0,2769,2512,2923,0,0,,yes,010B 010C 010D,,,
2033,PASS,3.5,2562.9,2783,2526,2897,0,0,,yes,,,,
2034,PASS,3.6,2463.0,2715,2458,2458,0,0,,yes,,,,
2035,PASS,4.2,2459.6,2699,2442,2650,0,0,,yes,,,,
2036,PASS,3.0,2514.1,2794,2537,2537,0,0,,yes,,,,
2037,PASS,3.5,2482.8,2737,2480,2860,0,0,,yes,,,,
2038,PASS,3.4,2532.3,2750,2493,2616,0,0,,yes,,,,
2039,PASS,5.6,2574.1,2678,2421,2728,0,0,,yes,,,,
2040,PASS,3.0,2470.9,2645,2388,2608,0,0,,yes,,,,
2041,PASS,3.0,2514.3,2714,2457,2831,0,0,,yes,,,,
2042,PASS,3.6,2547.9,2738,2481,2714,0,0,,yes,,,,
2043,PASS,4.4,2446.5,2654,2397,2667,0,0,,yes,,,,
2044,PASS,3.0,2496.6,2731,2474,2597,0,0,,yes,,,,
2045,PASS,4.6,2494.6,2678,2421,2821,0,0,,yes,,,,
2046,PASS,2.8,2531.7,2754,2497,2758,0,0,,yes,,,,
2047,PASS,3.2,2490.3,2707,2450,2736,0,0,,yes,,,,
2048,PASS,3.0,2518.8,2613,2356,2780,0,0,,yes,,,,
2049,PASS,3.2,2534.6,2726,2469,2469,0,0,,yes,,,,
2050,PASS,4.1,2518.5,2730,2473,2663,0,0,,yes,,,,
2051,PASS,3.0,2509.0,2756,2499,2660,0,0,,yes,,,,
2052,PASS,3.7,2574.4,2730,2473,2670,0,0,,yes,0102,,,
2053,PASS,3.8,2516.5,2706,2449,2459,0,0,,yes,,,,
2054,PASS,4.0,2492.6,2664,2407,2535,0,0,,yes,,,,
2055,PASS,3.7,2503.7,2719,2462,2770,0,0,,yes,,,,
2056,PASS,3.4,2464.6,2734,2477,2630,0,0,,yes,,,,
2057,PASS,6.1,2512.8,2680,2423,2730,0,0,,yes,,,,
2058,PASS,5.9,2498.2,2738,2481,2509,0,0,,yes,,,,
2059,PASS,3.8,2558.9,2746,2489,2712,0,0,,yes,,,,
2060,PASS,3.9,2547.5,2684,2427,2610,0,0,,yes,,,,
2061,PASS,5.0,2545.3,2717,2460,2728,0,0,,yes,,,,
2062,PASS,6.2,2516.2,2638,2381,2915,0,0,,yes,,,,
2063,PASS,4.1,2489.2,2614,2357,2529,0,0,,yes,,,,
2064,PASS,3.5,2521.2,2681,2424,2654,0,0,,yes,,,,
2065,PASS,4.8,2539.9,2724,2467,2510,0,0,,yes,,,,
2066,PASS,3.8,2544.6,2746,2489,2562,0,0,,yes,,,,
2067,PASS,4.0,2519.8,2661,2404,2669,0,0,,yes,,,,
2068,PASS,3.9,2530.2,2762,2505,2583,0,0,,yes,,,,
2069,PASS,4.2,2452.4,2649,2392,2549,0,0,,yes,,,,
2070,PASS,2.9,2545.2,2675,2418,2534,0,0,,yes,,,,
2071,PASS,5.5,2514.0,2695,2438,2471,0,0,,yes,,,,
2072,PASS,4.2,2549.8,2663,2406,2626,0,0,,yes,,,,
2073,PASS,5.7,2473.0,2697,2440,2747,0,0,,yes,,,,
2074,PASS,4.0,2499.4,2723,2466,2678,0,0,,yes,,,,
2075,PASS,3.8,2476.4,2815,2558,2749,0,0,,yes,,,,
2076,PASS,3.5,2543.0,2750,2493,2725,0,0,,yes,,,,
2077,PASS,4.2,2455.9,2682,2425,2484,0,0,,yes,010A,,,
2078,PASS,5.5,2508.8,2737,2480,2480,0,0,,yes,,,,
2079,PASS,3.7,2563.7,2722,2465,2748,0,0,,yes,,,,
2080,PASS,3.2,2542.5,2700,2443,2443,0,0,,yes,0109,,,
2081,PASS,2.9,2564.7,2775,2518,2651,0,0,,yes,,,,
2082,PASS,3.6,2507.9,2688,2431,2866,0,0,,yes,,,,
2083,PASS,3.2,2517.1,2683,2426,2651,0,0,,yes,,,,
2084,PASS,2.8,2536.3,2709,2452,2539,0,0,,yes,,,,
2085,PASS,4.9,2519.5,2660,2403,2579,0,0,,yes,,,,
2086,PASS,4.6,2505.0,2679,2422,2751,0,0,,yes,,,,
2087,PASS,3.1,2498.2,2715,2458,2548,0,0,,yes,,,,
2088,PASS,3.2,2565.7,2733,2476,2757,0,0,,yes,0103,,,
2089,PASS,2.9,2518.3,2740,2483,2887,0,0,,yes,,,,
2090,PASS,2.9,2511.3,2696,2439,2602,0,0,,yes,,,,
2091,PASS,3.1,2608.5,2850,2593,2610,0,0,,yes,,,,
2092,PASS,3.0,2532.2,2693,2436,2524,0,0,,yes,,,,
2093,PASS,3.3,2560.4,2753,2496,2596,0,0,,yes,,,,
2094,PASS,3.5,2495.1,2668,2411,2721,0,0,,yes,,,,
2095,PASS,3.0,2450.8,2635,2378,2516,0,0,,yes,,,,
2096,PASS,3.6,2547.3,2732,2475,2761,0,0,,yes,,,,
2097,PASS,3.0,2503.6,2673,2416,2420,0,0,,yes,,,,
2098,PASS,3.4,2478.5,2721,2464,2502,0,0,,yes,,,,
2099,PASS,3.1,2441.5,2555,2298,2707,0,0,,yes,,,,
2100,PASS,3.9,2508.1,2674,2417,2784,0,0,,yes,,,,
