seed,verdict,seconds,block_period,block_cycles_worst,ing_ready_low_longest,ingest_stall_worst,cut_sweeps,misses,rtl_left_with_errors,rtl_decodes,model_release_1g3,model_release_2g0,first_other_miss,problem
1001,PASS,2.7,2426.8,2537,2280,2500,0,0,,yes,,,,
1002,PASS,2.5,2379.3,2526,2269,2764,0,0,,yes,,,,
1003,PASS,2.6,2436.9,2516,2259,2459,0,0,,yes,,,,
1004,PASS,2.5,2408.5,2588,2331,2494,0,0,,yes,,,,
1005,PASS,2.6,2372.6,2492,2235,2500,0,0,,yes,,,,
1006,PASS,2.5,2393.6,2480,2223,2338,0,0,,yes,,,,
1007,PASS,2.6,2405.4,2565,2308,2627,0,0,,yes,,,,
1008,PASS,2.6,2385.3,2577,2320,2425,0,0,,yes,,,,
1009,PASS,2.8,2365.5,2606,2349,2414,0,0,,yes,,,,
1010,PASS,2.8,2445.0,2605,2348,2713,0,0,,yes,,,,
1011,PASS,3.3,2451.0,2559,2302,2302,0,0,,yes,,,,
1012,PASS,2.7,2412.9,2553,2296,2557,0,0,,yes,,,,
1013,PASS,2.6,2409.0,2525,2268,2381,0,0,,yes,,,,
1014,PASS,2.7,2384.0,2601,2344,2596,0,0,,yes,,,,
1015,PASS,2.6,2343.2,2439,2182,2638,0,0,,yes,,,,
1016,PASS,2.7,2438.2,2576,2319,2639,0,0,,yes,,,,
1017,PASS,2.8,2435.0,2585,2328,2420,0,0,,yes,,,,
1018,PASS,2.6,2436.5,2560,2303,2582,0,0,,yes,,,,
1019,PASS,2.9,2387.3,2496,2239,2805,0,0,,yes,,,,
1020,PASS,2.7,2468.1,2605,2348,2704,0,0,,yes,,,,
1021,PASS,3.1,2416.9,2488,2231,2359,0,0,,yes,,,,
1022,PASS,2.7,2398.1,2561,2304,2585,0,0,,yes,,,,
1023,PASS,2.7,2409.1,2592,2335,2703,0,0,,yes,,,,
1024,PASS,2.8,2454.2,2732,2475,2583,0,0,,yes,,,,
1025,PASS,3.0,2370.2,2532,2275,2460,0,0,,yes,,,,
1026,PASS,2.8,2384.5,2586,2329,2508,0,0,,yes,,,,
1027,PASS,3.0,2425.2,2519,2262,2541,0,0,,yes,,,,
1028,PASS,2.6,2373.8,2692,2435,2645,0,0,,yes,,,,
1029,PASS,3.0,2381.8,2492,2235,2369,0,0,,yes,,,,
1030,PASS,3.7,2411.7,2605,2348,2533,0,0,,yes,,,,
1031,PASS,2.9,2429.5,2612,2355,2829,0,0,,yes,,,,
1032,PASS,3.5,2372.0,2512,2255,2649,0,0,,yes,,,,
1033,PASS,2.6,2398.5,2506,2249,2765,0,0,,yes,,,,
1034,PASS,2.8,2398.8,2501,2244,2527,0,0,,yes,,,,
1035,PASS,2.8,2431.5,2618,2361,2361,0,0,,yes,,,,
1036,PASS,2.5,2391.9,2525,2268,2309,0,0,,yes,,,,
1037,PASS,2.8,2440.8,2551,2294,2491,0,0,,yes,,,,
1038,PASS,2.9,2387.2,2548,2291,2556,0,0,,yes,,,,
1039,PASS,2.6,2459.8,2541,2284,2605,0,0,,yes,,,,
1040,PASS,2.8,2418.3,2555,2298,2657,0,0,,yes,,,,
1041,PASS,2.6,2463.9,2597,2340,2524,0,0,,yes,010A,,,
1042,PASS,2.6,2411.3,2550,2293,2422,0,0,,yes,,,,
1043,PASS,2.9,2464.4,2557,2300,2727,0,0,,yes,,,,
1044,PASS,2.7,2382.1,2591,2334,2665,0,0,,yes,,,,
1045,PASS,2.6,2486.3,2640,2383,2490,0,0,,yes,,,,
1046,PASS,2.9,2423.3,2537,2280,2734,0,0,,yes,,,,
1047,PASS,3.0,2447.2,2581,2324,2638,0,0,,yes,,,,
1048,PASS,2.6,2455.6,2636,2379,2631,0,0,,yes,,,,
1049,PASS,2.7,2489.8,2707,2450,2676,0,0,,yes,,,,
1050,PASS,2.8,2401.0,2549,2292,2502,0,0,,yes,,,,
1051,PASS,2.8,2400.1,2578,2321,2352,0,0,,yes,,,,
1052,PASS,3.0,2372.8,2498,2241,2527,0,0,,yes,,,,
1053,PASS,2.5,2309.6,2441,2184,2545,0,0,,yes,,,,
1054,PASS,3.0,2411.2,2621,2364,2537,0,0,,yes,,,,
1055,PASS,2.7,2419.8,2602,2345,2618,0,0,,yes,,,,
1056,PASS,2.7,2379.6,2465,2208,2596,0,0,,yes,,,,
1057,PASS,2.7,2379.2,2438,2181,2611,0,0,,yes,,,,
1058,PASS,2.7,2415.8,2520,2263,2791,0,0,,yes,010B,,,
1059,PASS,3.0,2398.7,2527,2270,2673,0,0,,yes,,,,
1060,PASS,2.9,2425.8,2619,2362,2701,0,0,,yes,,,,
1061,PASS,3.0,2407.7,2564,2307,2528,0,0,,yes,,,,
1062,PASS,2.7,2464.8,2618,2361,2404,0,0,,yes,,,,
1063,PASS,2.8,2446.0,2560,2303,2726,0,0,,yes,,,,
1064,PASS,2.9,2496.5,2659,2402,2778,0,0,,yes,,,,
1065,PASS,3.0,2370.8,2514,2257,2753,0,0,,yes,,,,
1066,PASS,2.7,2459.2,2563,2306,2973,0,0,,yes,010B 010C,,,
1067,PASS,2.8,2398.6,2497,2240,2340,0,0,,yes,,,,
1068,PASS,2.7,2375.0,2555,2298,2729,0,0,,yes,,,,
1069,PASS,2.8,2471.8,2686,2429,2595,0,0,,yes,,,,
1070,PASS,2.8,2457.5,2620,2363,2625,0,0,,yes,,,,
1071,PASS,3.0,2375.7,2466,2209,2609,0,0,,yes,,,,
1072,PASS,2.7,2393.5,2607,2350,2495,0,0,,yes,,,,
1073,PASS,3.5,2506.8,2700,2443,2753,0,0,,yes,0106 0108 0109 010A 010B,,,
1074,PASS,2.8,2496.5,2628,2371,2397,0,0,,yes,,,,
1075,PASS,3.2,2385.5,2516,2259,2455,0,0,,yes,,,,
1076,PASS,4.0,2412.3,2595,2338,2613,0,0,,yes,,,,
1077,PASS,2.9,2358.0,2518,2261,2517,0,0,,yes,,,,
1078,PASS,4.0,2385.8,2574,2317,2434,0,0,,yes,,,,
1079,PASS,2.8,2408.9,2573,2316,2590,0,0,,yes,,,,
1080,PASS,3.3,2426.9,2560,2303,2522,0,0,,yes,,,,
1081,PASS,2.8,2443.8,2583,2326,2778,0,0,,yes,,,,
1082,PASS,3.6,2427.5,2568,2311,2492,0,0,,yes,,,,
1083,PASS,2.7,2430.7,2573,2316,2585,0,0,,yes,,,,
1084,PASS,2.6,2379.8,2569,2312,2394,0,0,,yes,,,,
1085,PASS,2.6,2471.0,2642,2385,2697,0,0,,yes,,,,
1086,PASS,3.4,2447.3,2559,2302,2754,0,0,,yes,,,,
1087,PASS,2.7,2364.8,2479,2222,2468,0,0,,yes,,,,
1088,PASS,2.7,2434.5,2608,2351,2620,0,0,,yes,,,,
1089,PASS,2.7,2410.8,2543,2286,2345,0,0,,yes,,,,
1090,PASS,2.6,2384.2,2470,2213,2708,0,0,,yes,,,,
1091,PASS,2.9,2415.5,2510,2253,2638,0,0,,yes,,,,
1092,PASS,2.7,2406.2,2526,2269,2460,0,0,,yes,,,,
1093,PASS,2.7,2496.7,2597,2340,2531,0,0,,yes,,,,
1094,PASS,2.6,2390.2,2480,2223,2412,0,0,,yes,,,,
1095,PASS,2.9,2431.1,2664,2407,2571,0,0,,yes,,,,
1096,PASS,2.7,2414.5,2527,2270,2513,0,0,,yes,,,,
1097,PASS,2.6,2428.1,2666,2409,2409,0,0,,yes,,,,
1098,PASS,2.7,2407.2,2570,2313,2522,0,0,,yes,,,,
1099,PASS,3.0,2421.2,2629,2372,2725,0,0,,yes,,,,
1100,PASS,2.5,2422.1,2550,2293,2293,0,0,,yes,,,,
