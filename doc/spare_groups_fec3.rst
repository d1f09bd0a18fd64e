.. spare groups of adelboden_fec3, written by scripts/spare_list.tcl (make spare-list) from
   6_final.def

Every group holds AOI22x1_ASAP7_75t_L, BUFx2_ASAP7_75t_L, DFFHQNx1_ASAP7_75t_L, INVx1_ASAP7_75t_L, NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L.

===========  ======
Area         Groups
===========  ======
north_link0  17
north_link1  22
north_link2  37
solver       20
south_link0  8
south_link1  8
south_link2  8
total        120
===========  ======

====================  ===========  ===========  ===============  ===========
Group                 Area         Fence        Lower left (um)  Size (um)
====================  ===========  ===========  ===============  ===========
spare_north_link0_0   north_link0  none         19.22, 35.37     2.27 x 0.54
spare_north_link0_1   north_link0  none         38.29, 35.37     2.54 x 0.54
spare_north_link0_2   north_link0  none         17.12, 44.55     3.78 x 1.08
spare_north_link0_3   north_link0  none         38.39, 44.82     2.59 x 0.81
spare_north_link0_4   north_link0  none         14.85, 58.59     2.38 x 0.54
spare_north_link0_5   north_link0  none         14.90, 81.54     1.73 x 0.81
spare_north_link0_6   north_link0  none         30.73, 59.94     3.29 x 1.08
spare_north_link0_7   north_link0  none         31.21, 80.73     2.16 x 2.43
spare_north_link0_8   north_link0  none         6.48, 98.55      3.40 x 0.27
spare_north_link0_9   north_link0  none         17.39, 98.01     3.35 x 0.81
spare_north_link0_10  north_link0  none         6.75, 114.21     3.40 x 0.54
spare_north_link0_11  north_link0  none         16.90, 114.48    2.86 x 0.54
spare_north_link0_12  north_link0  none         29.75, 97.20     2.65 x 0.81
spare_north_link0_13  north_link0  none         41.96, 97.20     2.65 x 0.81
spare_north_link0_14  north_link0  none         26.62, 113.13    2.54 x 0.54
spare_north_link0_15  north_link0  none         39.53, 107.73    3.02 x 1.08
spare_north_link0_16  north_link0  none         39.10, 117.18    3.19 x 1.35
spare_north_link1_0   north_link1  none         57.46, 36.18     3.56 x 0.54
spare_north_link1_1   north_link1  none         58.37, 45.36     2.43 x 0.54
spare_north_link1_2   north_link1  none         72.79, 40.23     3.40 x 0.81
spare_north_link1_3   north_link1  none         83.21, 40.50     2.21 x 0.54
spare_north_link1_4   north_link1  none         95.20, 38.61     2.11 x 0.81
spare_north_link1_5   north_link1  none         61.18, 55.89     4.32 x 0.81
spare_north_link1_6   north_link1  none         53.89, 88.56     2.43 x 0.54
spare_north_link1_7   north_link1  none         68.31, 88.56     2.81 x 0.81
spare_north_link1_8   north_link1  none         78.57, 71.55     3.67 x 0.81
spare_north_link1_9   north_link1  none         92.61, 76.41     3.51 x 1.08
spare_north_link1_10  north_link1  none         95.69, 72.09     1.67 x 0.81
spare_north_link1_11  north_link1  none         53.03, 101.25    2.86 x 0.54
spare_north_link1_12  north_link1  none         53.19, 115.83    2.75 x 0.54
spare_north_link1_13  north_link1  none         68.90, 97.47     2.97 x 1.35
spare_north_link1_14  north_link1  none         64.69, 109.89    2.86 x 0.81
spare_north_link1_15  north_link1  none         74.41, 111.24    3.46 x 0.54
spare_north_link1_16  north_link1  none         88.51, 98.82     2.38 x 0.54
spare_north_link1_17  north_link1  none         88.07, 108.27    2.16 x 0.81
spare_north_link1_18  north_link1  none         88.34, 117.72    2.59 x 0.54
spare_north_link1_19  north_link1  none         100.98, 114.48   3.08 x 0.54
spare_north_link1_20  north_link1  none         118.75, 112.86   2.92 x 1.08
spare_north_link1_21  north_link1  none         118.53, 119.88   3.19 x 0.81
spare_north_link2_0   north_link2  none         151.63, 39.96    3.29 x 0.54
spare_north_link2_1   north_link2  none         152.55, 57.24    2.92 x 1.08
spare_north_link2_2   north_link2  none         165.35, 51.30    3.73 x 0.54
spare_north_link2_3   north_link2  none         179.66, 61.83    2.75 x 1.08
spare_north_link2_4   north_link2  none         150.12, 78.30    3.35 x 0.81
spare_north_link2_5   north_link2  none         156.87, 78.57    2.81 x 0.54
spare_north_link2_6   north_link2  none         162.97, 77.76    4.27 x 0.54
spare_north_link2_7   north_link2  none         179.87, 80.46    3.24 x 0.81
spare_north_link2_8   north_link2  none         196.51, 81.00    4.00 x 1.08
spare_north_link2_9   north_link2  none         212.49, 62.37    5.40 x 0.81
spare_north_link2_10  north_link2  none         220.21, 64.53    2.21 x 0.54
spare_north_link2_11  north_link2  none         212.06, 83.97    3.40 x 0.54
spare_north_link2_12  north_link2  none         220.91, 82.89    3.40 x 0.27
spare_north_link2_13  north_link2  none         231.71, 60.48    3.02 x 0.54
spare_north_link2_14  north_link2  none         240.46, 59.94    3.29 x 0.54
spare_north_link2_15  north_link2  none         235.98, 72.09    3.24 x 1.08
spare_north_link2_16  north_link2  none         230.74, 83.97    2.27 x 0.54
spare_north_link2_17  north_link2  none         241.76, 83.97    2.21 x 0.81
spare_north_link2_18  north_link2  none         148.45, 102.33   3.02 x 1.08
spare_north_link2_19  north_link2  none         157.90, 101.52   3.35 x 0.54
spare_north_link2_20  north_link2  none         137.16, 117.18   5.18 x 0.81
spare_north_link2_21  north_link2  none         154.22, 116.91   3.35 x 0.54
spare_north_link2_22  north_link2  none         168.10, 98.28    2.86 x 0.54
spare_north_link2_23  north_link2  none         185.60, 98.55    3.40 x 0.27
spare_north_link2_24  north_link2  none         167.35, 112.86   3.19 x 1.35
spare_north_link2_25  north_link2  none         177.55, 113.40   2.81 x 0.54
spare_north_link2_26  north_link2  none         187.16, 113.94   3.02 x 0.81
spare_north_link2_27  north_link2  none         198.99, 97.47    3.51 x 0.54
spare_north_link2_28  north_link2  none         213.68, 96.93    2.59 x 1.08
spare_north_link2_29  north_link2  none         196.07, 112.32   2.54 x 0.54
spare_north_link2_30  north_link2  none         204.28, 112.86   2.92 x 0.54
spare_north_link2_31  north_link2  none         216.22, 111.24   2.32 x 0.54
spare_north_link2_32  north_link2  none         227.77, 98.01    1.94 x 0.81
spare_north_link2_33  north_link2  none         240.62, 97.47    2.86 x 0.81
spare_north_link2_34  north_link2  none         225.18, 112.86   2.70 x 0.81
spare_north_link2_35  north_link2  none         238.14, 108.81   3.40 x 0.27
spare_north_link2_36  north_link2  none         238.41, 118.26   2.38 x 0.81
spare_solver_0        solver       solver       104.22, 38.61    3.40 x 0.27
spare_solver_1        solver       solver       117.34, 37.80    2.81 x 1.35
spare_solver_2        solver       solver       110.81, 50.49    3.40 x 0.54
spare_solver_3        solver       solver       104.49, 62.37    3.29 x 0.54
spare_solver_4        solver       solver       116.05, 62.10    3.13 x 0.54
spare_solver_5        solver       solver       128.47, 38.34    2.75 x 0.54
spare_solver_6        solver       solver       139.64, 38.61    3.24 x 0.54
spare_solver_7        solver       solver       133.81, 50.22    3.13 x 0.54
spare_solver_8        solver       solver       128.52, 62.10    2.38 x 0.81
spare_solver_9        solver       solver       139.43, 62.10    2.70 x 0.81
spare_solver_10       solver       solver       104.60, 78.03    2.54 x 0.81
spare_solver_11       solver       solver       116.21, 78.57    2.92 x 0.54
spare_solver_12       solver       solver       102.06, 98.28    1.94 x 0.81
spare_solver_13       solver       solver       114.21, 91.80    2.43 x 0.81
spare_solver_14       solver       solver       113.72, 103.14   2.65 x 0.81
spare_solver_15       solver       solver       127.28, 78.30    3.13 x 1.08
spare_solver_16       solver       solver       139.43, 77.76    2.92 x 0.54
spare_solver_17       solver       solver       126.25, 97.47    3.24 x 0.81
spare_solver_18       solver       solver       137.97, 92.34    3.19 x 0.81
spare_solver_19       solver       solver       138.02, 103.95   2.59 x 0.54
spare_south_link0_0   south_link0  south_link0  8.05, 8.37       3.24 x 0.54
spare_south_link0_1   south_link0  south_link0  21.65, 8.37      3.46 x 0.54
spare_south_link0_2   south_link0  south_link0  7.67, 22.95      3.13 x 0.81
spare_south_link0_3   south_link0  south_link0  21.22, 23.22     3.08 x 0.81
spare_south_link0_4   south_link0  south_link0  34.51, 7.83      3.02 x 0.54
spare_south_link0_5   south_link0  south_link0  47.84, 7.83      3.02 x 0.54
spare_south_link0_6   south_link0  south_link0  33.70, 22.95     3.56 x 0.81
spare_south_link0_7   south_link0  south_link0  48.82, 23.22     2.00 x 0.81
spare_south_link1_0   south_link1  south_link1  61.18, 8.10      1.89 x 1.08
spare_south_link1_1   south_link1  south_link1  74.63, 8.64      2.65 x 0.54
spare_south_link1_2   south_link1  south_link1  61.34, 22.95     3.19 x 0.81
spare_south_link1_3   south_link1  south_link1  73.60, 23.49     3.62 x 0.54
spare_south_link1_4   south_link1  south_link1  87.32, 8.37      3.24 x 0.54
spare_south_link1_5   south_link1  south_link1  100.82, 8.64     2.65 x 0.54
spare_south_link1_6   south_link1  south_link1  87.86, 22.95     2.11 x 0.81
spare_south_link1_7   south_link1  south_link1  101.57, 22.68    2.75 x 0.81
spare_south_link2_0   south_link2  south_link2  113.67, 8.10     2.48 x 0.54
spare_south_link2_1   south_link2  south_link2  126.95, 8.10     2.38 x 0.81
spare_south_link2_2   south_link2  south_link2  114.21, 22.95    2.38 x 1.08
spare_south_link2_3   south_link2  south_link2  126.74, 23.22    3.24 x 0.54
spare_south_link2_4   south_link2  south_link2  140.56, 7.29     1.94 x 0.81
spare_south_link2_5   south_link2  south_link2  153.74, 7.29     2.86 x 0.81
spare_south_link2_6   south_link2  south_link2  140.29, 22.14    2.70 x 0.81
spare_south_link2_7   south_link2  south_link2  151.69, 21.60    1.67 x 1.89
====================  ===========  ===========  ===============  ===========
