.. spare groups of adelboden_fec3, written by scripts/spare_list.tcl (make spare-list) from
   6_final.def

Every group holds AOI22x1_ASAP7_75t_L, BUFx2_ASAP7_75t_L, DFFHQNx1_ASAP7_75t_L, INVx1_ASAP7_75t_L, NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L.

===========  ======  ============
Area         Groups  Cells in use
===========  ======  ============
north_link0  17      0
north_link1  22      0
north_link2  37      0
solver       20      0
south_link0  8       0
south_link1  8       0
south_link2  8       0
total        120     0
===========  ======  ============

====================  ===========  ===========  ===============  ===========  ======
Group                 Area         Fence        Lower left (um)  Size (um)    In use
====================  ===========  ===========  ===============  ===========  ======
spare_north_link0_0   north_link0  none         18.58, 35.10     2.43 x 1.08  0
spare_north_link0_1   north_link0  none         38.07, 35.64     2.48 x 0.54  0
spare_north_link0_2   north_link0  none         18.09, 44.55     3.13 x 0.54  0
spare_north_link0_3   north_link0  none         36.72, 44.28     3.94 x 0.81  0
spare_north_link0_4   north_link0  none         15.23, 58.32     1.62 x 0.81  0
spare_north_link0_5   north_link0  none         14.90, 81.81     2.38 x 0.54  0
spare_north_link0_6   north_link0  none         30.62, 59.67     3.40 x 0.54  0
spare_north_link0_7   north_link0  none         30.51, 81.00     3.35 x 1.08  0
spare_north_link0_8   north_link0  none         6.86, 98.01      3.13 x 0.54  0
spare_north_link0_9   north_link0  none         16.79, 97.74     2.21 x 0.81  0
spare_north_link0_10  north_link0  none         6.53, 114.21     2.27 x 1.08  0
spare_north_link0_11  north_link0  none         17.01, 114.48    2.38 x 0.54  0
spare_north_link0_12  north_link0  none         30.08, 98.01     2.59 x 0.54  0
spare_north_link0_13  north_link0  none         42.23, 97.20     2.16 x 0.54  0
spare_north_link0_14  north_link0  none         26.78, 113.67    2.65 x 0.81  0
spare_north_link0_15  north_link0  none         38.50, 108.54    3.78 x 1.35  0
spare_north_link0_16  north_link0  none         38.88, 117.99    3.19 x 0.81  0
spare_north_link1_0   north_link1  none         58.10, 36.18     3.56 x 0.54  0
spare_north_link1_1   north_link1  none         57.73, 44.55     2.54 x 0.54  0
spare_north_link1_2   north_link1  none         72.68, 39.42     2.21 x 0.81  0
spare_north_link1_3   north_link1  none         82.35, 39.69     2.97 x 0.54  0
spare_north_link1_4   north_link1  none         93.58, 37.80     2.00 x 0.81  0
spare_north_link1_5   north_link1  none         60.59, 55.08     3.46 x 0.81  0
spare_north_link1_6   north_link1  none         53.78, 88.56     3.40 x 0.27  0
spare_north_link1_7   north_link1  none         62.48, 82.35     3.40 x 0.27  0
spare_north_link1_8   north_link1  none         78.62, 71.01     2.86 x 1.08  0
spare_north_link1_9   north_link1  none         93.26, 73.98     2.75 x 0.81  0
spare_north_link1_10  north_link1  none         95.47, 70.74     2.00 x 0.81  0
spare_north_link1_11  north_link1  none         53.62, 100.44    2.54 x 0.81  0
spare_north_link1_12  north_link1  none         52.76, 115.02    1.78 x 1.08  0
spare_north_link1_13  north_link1  none         67.77, 96.66     2.92 x 1.08  0
spare_north_link1_14  north_link1  none         68.58, 106.11    2.70 x 0.54  0
spare_north_link1_15  north_link1  none         70.47, 115.29    2.81 x 0.81  0
spare_north_link1_16  north_link1  none         86.29, 97.47     3.19 x 0.54  0
spare_north_link1_17  north_link1  none         86.56, 107.73    2.54 x 1.08  0
spare_north_link1_18  north_link1  none         86.29, 116.91    3.29 x 1.08  0
spare_north_link1_19  north_link1  none         97.52, 110.97    3.13 x 0.54  0
spare_north_link1_20  north_link1  none         116.53, 113.13   1.94 x 0.81  0
spare_north_link1_21  north_link1  none         116.10, 119.34   2.65 x 1.35  0
spare_north_link2_0   north_link2  none         151.20, 39.42    3.62 x 0.81  0
spare_north_link2_1   north_link2  none         151.42, 57.24    3.40 x 0.54  0
spare_north_link2_2   north_link2  none         166.16, 53.46    2.86 x 0.54  0
spare_north_link2_3   north_link2  none         166.32, 60.75    2.75 x 0.54  0
spare_north_link2_4   north_link2  none         150.23, 78.57    2.27 x 0.81  0
spare_north_link2_5   north_link2  none         156.87, 77.76    2.70 x 1.35  0
spare_north_link2_6   north_link2  none         162.32, 78.84    3.40 x 0.27  0
spare_north_link2_7   north_link2  none         165.67, 81.27    3.40 x 0.54  0
spare_north_link2_8   north_link2  none         196.34, 82.08    2.43 x 0.81  0
spare_north_link2_9   north_link2  none         212.87, 61.02    1.78 x 1.08  0
spare_north_link2_10  north_link2  none         221.02, 62.37    3.08 x 0.54  0
spare_north_link2_11  north_link2  none         212.38, 83.43    2.38 x 1.08  0
spare_north_link2_12  north_link2  none         220.97, 82.35    3.13 x 0.81  0
spare_north_link2_13  north_link2  none         232.04, 62.10    2.32 x 0.54  0
spare_north_link2_14  north_link2  none         241.97, 60.75    2.65 x 0.81  0
spare_north_link2_15  north_link2  none         236.79, 72.36    2.48 x 0.54  0
spare_north_link2_16  north_link2  none         230.74, 83.70    2.54 x 1.08  0
spare_north_link2_17  north_link2  none         242.41, 83.97    2.16 x 0.81  0
spare_north_link2_18  north_link2  none         148.34, 103.41   1.67 x 0.81  0
spare_north_link2_19  north_link2  none         158.11, 101.52   2.65 x 0.81  0
spare_north_link2_20  north_link2  none         139.48, 117.45   2.27 x 1.08  0
spare_north_link2_21  north_link2  none         154.28, 117.99   3.08 x 0.54  0
spare_north_link2_22  north_link2  none         169.83, 97.74    2.38 x 0.81  0
spare_north_link2_23  north_link2  none         182.74, 97.74    2.92 x 1.08  0
spare_north_link2_24  north_link2  none         167.29, 113.40   1.62 x 0.81  0
spare_north_link2_25  north_link2  none         180.63, 108.54   3.40 x 1.62  0
spare_north_link2_26  north_link2  none         180.74, 117.72   2.65 x 0.81  0
spare_north_link2_27  north_link2  none         196.94, 97.20    2.59 x 0.54  0
spare_north_link2_28  north_link2  none         212.71, 97.74    2.92 x 0.54  0
spare_north_link2_29  north_link2  none         193.21, 112.59   3.13 x 0.81  0
spare_north_link2_30  north_link2  none         201.74, 112.32   2.54 x 0.54  0
spare_north_link2_31  north_link2  none         216.11, 112.32   2.21 x 0.81  0
spare_north_link2_32  north_link2  none         226.48, 97.74    2.65 x 0.81  0
spare_north_link2_33  north_link2  none         240.41, 97.74    2.70 x 0.81  0
spare_north_link2_34  north_link2  none         223.99, 113.13   3.19 x 0.54  0
spare_north_link2_35  north_link2  none         237.49, 109.35   3.08 x 0.54  0
spare_north_link2_36  north_link2  none         237.22, 117.99   2.97 x 0.54  0
spare_solver_0        solver       solver       105.03, 38.07    3.02 x 0.81  0
spare_solver_1        solver       solver       116.26, 38.34    2.81 x 1.08  0
spare_solver_2        solver       solver       110.11, 49.95    3.29 x 0.54  0
spare_solver_3        solver       solver       104.11, 62.10    3.56 x 0.81  0
spare_solver_4        solver       solver       116.64, 61.83    2.54 x 0.54  0
spare_solver_5        solver       solver       128.20, 38.07    2.21 x 0.54  0
spare_solver_6        solver       solver       139.27, 38.07    4.10 x 0.54  0
spare_solver_7        solver       solver       133.43, 50.22    3.73 x 0.27  0
spare_solver_8        solver       solver       127.93, 61.83    3.29 x 0.54  0
spare_solver_9        solver       solver       139.91, 61.83    2.70 x 0.54  0
spare_solver_10       solver       solver       104.76, 77.49    3.56 x 0.81  0
spare_solver_11       solver       solver       116.21, 77.76    3.40 x 0.81  0
spare_solver_12       solver       solver       102.17, 98.01    3.02 x 0.81  0
spare_solver_13       solver       solver       114.43, 91.80    2.43 x 0.81  0
spare_solver_14       solver       solver       113.99, 103.14   2.92 x 0.54  0
spare_solver_15       solver       solver       127.98, 77.49    3.73 x 0.81  0
spare_solver_16       solver       solver       139.54, 77.49    2.65 x 0.81  0
spare_solver_17       solver       solver       126.31, 97.47    2.92 x 0.54  0
spare_solver_18       solver       solver       138.13, 91.80    2.54 x 0.54  0
spare_solver_19       solver       solver       137.59, 103.68   4.75 x 0.54  0
spare_south_link0_0   south_link0  south_link0  7.18, 8.37       3.40 x 0.81  0
spare_south_link0_1   south_link0  south_link0  21.65, 7.83      2.65 x 1.08  0
spare_south_link0_2   south_link0  south_link0  7.56, 22.41      2.70 x 1.35  0
spare_south_link0_3   south_link0  south_link0  21.06, 22.95     2.81 x 0.81  0
spare_south_link0_4   south_link0  south_link0  34.61, 8.37      2.21 x 0.81  0
spare_south_link0_5   south_link0  south_link0  48.28, 8.37      1.94 x 0.81  0
spare_south_link0_6   south_link0  south_link0  34.61, 22.95     3.02 x 0.54  0
spare_south_link0_7   south_link0  south_link0  47.41, 22.68     3.62 x 1.35  0
spare_south_link1_0   south_link1  south_link1  61.24, 7.83      2.75 x 0.54  0
spare_south_link1_1   south_link1  south_link1  74.79, 8.10      2.48 x 1.08  0
spare_south_link1_2   south_link1  south_link1  60.59, 22.41     2.65 x 0.81  0
spare_south_link1_3   south_link1  south_link1  74.47, 22.68     3.40 x 1.08  0
spare_south_link1_4   south_link1  south_link1  87.80, 8.37      2.70 x 0.54  0
spare_south_link1_5   south_link1  south_link1  101.30, 8.10     2.00 x 0.81  0
spare_south_link1_6   south_link1  south_link1  86.67, 22.95     3.08 x 0.81  0
spare_south_link1_7   south_link1  south_link1  101.41, 22.41    2.92 x 0.54  0
spare_south_link2_0   south_link2  south_link2  114.43, 8.37     1.94 x 0.54  0
spare_south_link2_1   south_link2  south_link2  127.39, 8.10     2.81 x 0.54  0
spare_south_link2_2   south_link2  south_link2  114.26, 23.22    2.86 x 0.81  0
spare_south_link2_3   south_link2  south_link2  127.28, 22.95    3.24 x 0.54  0
spare_south_link2_4   south_link2  south_link2  140.13, 7.56     2.92 x 0.54  0
spare_south_link2_5   south_link2  south_link2  154.66, 7.83     2.16 x 1.08  0
spare_south_link2_6   south_link2  south_link2  139.10, 22.41    2.81 x 1.08  0
spare_south_link2_7   south_link2  south_link2  152.28, 21.87    1.08 x 1.62  0
====================  ===========  ===========  ===============  ===========  ======
