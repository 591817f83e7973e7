seed,verdict,seconds,block_period,block_cycles_worst,ing_ready_low_longest,ingest_stall_worst,cut_sweeps,misses,rtl_left_with_errors,rtl_decodes,model_release_1g3,first_other_miss,problem
1001,PASS,2.8,2499.8,2780,2523,2523,0,0,,yes,,,
1002,PASS,2.6,2475.3,2663,2406,2772,0,0,,yes,,,
1003,PASS,2.7,2469.0,2631,2374,2434,0,0,,yes,,,
1004,PASS,2.8,2504.0,2622,2365,2542,0,0,,yes,,,
1005,PASS,2.5,2463.8,2653,2396,2508,0,0,,yes,,,
1006,PASS,2.5,2532.2,2711,2454,2454,0,0,,yes,,,
1007,PASS,2.7,2527.4,2724,2467,2620,0,0,,yes,,,
1008,PASS,2.6,2537.2,2736,2479,2479,0,0,,yes,,,
1009,PASS,2.7,2594.6,2746,2489,2749,0,0,,yes,,,
1010,PASS,2.6,2499.4,2614,2357,2735,0,0,,yes,,,
1011,PASS,2.6,2559.8,2664,2407,2591,0,0,,yes,,,
1012,PASS,2.6,2456.8,2631,2374,2575,0,0,,yes,,,
1013,PASS,2.7,2571.3,2773,2516,2692,0,0,,yes,,,
1014,PASS,2.7,2505.8,2672,2415,2638,0,0,,yes,,,
1015,PASS,2.6,2476.7,2760,2503,2638,0,0,,yes,,,
1016,PASS,3.0,2488.5,2687,2430,2577,0,0,,yes,,,
1017,PASS,3.5,2518.5,2708,2451,2457,0,0,,yes,,,
1018,PASS,2.7,2532.5,2702,2445,2567,0,0,,yes,,,
1019,PASS,2.6,2476.2,2706,2449,2787,0,0,,yes,,,
1020,PASS,3.2,2550.2,2728,2471,2676,0,0,,yes,,,
1021,PASS,3.3,2548.3,2733,2476,2721,0,0,,yes,,,
1022,PASS,2.6,2539.7,2703,2446,2565,0,0,,yes,,,
1023,PASS,2.7,2496.9,2633,2376,2676,0,0,,yes,,,
1024,PASS,2.7,2528.0,2711,2454,2564,0,0,,yes,,,
1025,PASS,2.8,2575.8,2792,2535,2535,0,0,,yes,,,
1026,PASS,2.9,2539.4,2696,2439,2852,0,0,,yes,,,
1027,PASS,3.1,2474.2,2588,2331,2557,0,0,,yes,,,
1028,PASS,2.7,2539.1,2781,2524,2685,0,0,,yes,,,
1029,PASS,2.8,2489.7,2775,2518,2722,0,0,,yes,,,
1030,PASS,2.6,2496.1,2720,2463,2561,0,0,,yes,,,
1031,PASS,3.9,2472.6,2639,2382,2849,0,0,,yes,,,
1032,PASS,2.8,2522.6,2629,2372,2652,0,0,,yes,,,
1033,PASS,2.7,2478.8,2652,2395,2733,0,0,,yes,,,
1034,PASS,2.8,2474.9,2684,2427,2554,0,0,,yes,,,
1035,PASS,2.6,2534.2,2769,2512,2646,0,0,,yes,,,
1036,PASS,2.7,2510.9,2719,2462,2462,0,0,,yes,,,
1037,PASS,2.8,2501.8,2653,2396,2514,0,0,,yes,,,
1038,PASS,2.8,2535.5,2702,2445,2550,0,0,,yes,,,
1039,PASS,2.7,2514.5,2667,2410,2661,0,0,,yes,,,
1040,PASS,2.9,2491.3,2779,2522,2638,0,0,,yes,,,
1041,PASS,2.7,2532.7,2734,2477,2539,0,0,,yes,010A,,
1042,PASS,2.9,2560.8,2727,2470,2672,0,0,,yes,,,
1043,PASS,2.7,2518.8,2661,2404,2753,0,0,,yes,,,
1044,PASS,2.8,2527.0,2698,2441,2716,0,0,,yes,,,
1045,PASS,2.8,2576.5,2770,2513,2810,0,0,,yes,,,
1046,PASS,2.6,2489.2,2646,2389,2753,0,0,,yes,,,
1047,PASS,2.7,2503.3,2723,2466,2638,0,0,,yes,,,
1048,PASS,3.3,2575.9,2715,2458,2614,0,0,,yes,,,
1049,PASS,2.8,2564.6,2808,2551,2640,0,0,,yes,,,
1050,PASS,3.1,2477.2,2755,2498,2518,0,0,,yes,,,
1051,PASS,2.6,2486.7,2647,2390,2701,0,0,,yes,,,
1052,PASS,2.7,2576.4,2724,2467,2553,0,0,,yes,,,
1053,PASS,2.7,2566.3,2785,2528,2580,0,0,,yes,,,
1054,PASS,2.7,2519.7,2682,2425,2532,0,0,,yes,,,
1055,PASS,2.7,2491.8,2639,2382,2617,0,0,,yes,,,
1056,PASS,2.7,2522.8,2702,2445,2583,0,0,,yes,,,
1057,PASS,3.3,2493.1,2698,2441,2648,0,0,,yes,,,
1058,PASS,3.0,2516.3,2702,2445,2814,0,0,,yes,010B,,
1059,PASS,2.7,2529.5,2659,2402,2637,0,0,,yes,,,
1060,PASS,2.7,2469.8,2597,2340,2639,0,0,,yes,,,
1061,PASS,3.1,2442.2,2714,2457,2515,0,0,,yes,,,
1062,PASS,3.1,2546.5,2751,2494,2494,0,0,,yes,,,
1063,PASS,2.8,2527.3,2726,2469,2674,0,0,,yes,,,
1064,PASS,3.2,2590.6,2722,2465,2760,0,0,,yes,,,
1065,PASS,3.1,2510.6,2672,2415,2720,0,0,,yes,,,
1066,PASS,2.8,2552.2,2681,2424,2912,0,0,,yes,010B 010C,,
1067,PASS,2.7,2484.6,2762,2505,2745,0,0,,yes,,,
1068,PASS,2.7,2509.6,2681,2424,2728,0,0,,yes,,,
1069,PASS,2.7,2589.3,2845,2588,2596,0,0,,yes,,,
1070,PASS,2.8,2545.7,2715,2458,2588,0,0,,yes,,,
1071,PASS,3.0,2474.5,2807,2550,2639,0,0,,yes,,,
1072,PASS,2.7,2549.7,2706,2449,2486,0,0,,yes,,,
1073,PASS,2.8,2612.3,2805,2548,2768,0,0,,yes,0106 0108 0109 010A 010B,,
1074,PASS,2.7,2566.8,2782,2525,2697,0,0,,yes,,,
1075,PASS,2.8,2540.1,2731,2474,2474,0,0,,yes,,,
1076,PASS,2.8,2524.2,2772,2515,2612,0,0,,yes,,,
1077,PASS,2.7,2508.8,2723,2466,2498,0,0,,yes,,,
1078,PASS,2.7,2512.2,2723,2466,2695,0,0,,yes,,,
1079,PASS,2.9,2541.2,2731,2474,2591,0,0,,yes,,,
1080,PASS,2.7,2503.2,2683,2426,2542,0,0,,yes,,,
1081,PASS,2.9,2520.4,2704,2447,2776,0,0,,yes,,,
1082,PASS,2.7,2495.5,2661,2404,2788,0,0,,yes,,,
1083,PASS,3.3,2503.5,2718,2461,2546,0,0,,yes,,,
1084,PASS,2.7,2499.5,2693,2436,2675,0,0,,yes,,,
1085,PASS,3.1,2551.5,2724,2467,2707,0,0,,yes,,,
1086,PASS,2.8,2530.3,2705,2448,2763,0,0,,yes,,,
1087,PASS,2.7,2465.4,2622,2365,2438,0,0,,yes,,,
1088,PASS,2.8,2566.4,2836,2579,2632,0,0,,yes,,,
1089,PASS,3.5,2498.4,2766,2509,2509,0,0,,yes,,,
1090,PASS,3.2,2543.2,2736,2479,2704,0,0,,yes,,,
1091,PASS,2.8,2459.7,2753,2496,2615,0,0,,yes,,,
1092,PASS,3.3,2457.5,2586,2329,2798,0,0,,yes,,,
1093,PASS,3.0,2539.9,2689,2432,2820,0,0,,yes,,,
1094,PASS,2.7,2471.8,2629,2372,2744,0,0,,yes,,,
1095,PASS,2.7,2453.6,2703,2446,2562,0,0,,yes,,,
1096,PASS,3.1,2511.8,2689,2432,2800,0,0,,yes,,,
1097,PASS,2.9,2526.8,2753,2496,2702,0,0,,yes,,,
1098,PASS,3.2,2517.9,2758,2501,2520,0,0,,yes,,,
1099,PASS,3.4,2517.8,2714,2457,2683,0,0,,yes,,,
1100,PASS,2.7,2490.6,2714,2457,2586,0,0,,yes,,,
