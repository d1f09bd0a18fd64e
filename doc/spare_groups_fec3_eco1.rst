.. spare groups of adelboden_fec3, written by scripts/spare_list.tcl (make spare-list) from
   6_final.def

Every group holds AOI22x1_ASAP7_75t_L, BUFx2_ASAP7_75t_L, DFFHQNx1_ASAP7_75t_L, INVx1_ASAP7_75t_L, NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L.

===========  ======  ============
Area         Groups  Cells in use
===========  ======  ============
north_link0  17      22
north_link1  22      23
north_link2  37      23
solver       20      0
south_link0  8       0
south_link1  8       0
south_link2  8       0
total        120     68
===========  ======  ============

====================  ===========  ===========  ===============  ===========  ======
Group                 Area         Fence        Lower left (um)  Size (um)    In use
====================  ===========  ===========  ===============  ===========  ======
spare_north_link0_0   north_link0  none         19.22, 34.56     1.89 x 0.81  0
spare_north_link0_1   north_link0  none         37.85, 35.64     2.75 x 0.81  0
spare_north_link0_2   north_link0  none         20.25, 45.36     2.97 x 0.54  0
spare_north_link0_3   north_link0  none         38.18, 44.82     3.19 x 0.54  0
spare_north_link0_4   north_link0  none         14.63, 59.40     2.70 x 0.54  0
spare_north_link0_5   north_link0  none         14.69, 82.08     3.13 x 0.81  2
spare_north_link0_6   north_link0  none         30.89, 61.29     3.13 x 0.54  0
spare_north_link0_7   north_link0  none         37.75, 89.37     3.24 x 0.54  0
spare_north_link0_8   north_link0  none         6.48, 98.82      3.08 x 1.35  2
spare_north_link0_9   north_link0  none         16.15, 98.82     3.13 x 0.54  6
spare_north_link0_10  north_link0  none         7.13, 114.21     2.70 x 0.81  0
spare_north_link0_11  north_link0  none         16.96, 115.02    2.97 x 0.54  4
spare_north_link0_12  north_link0  none         29.05, 98.01     2.92 x 0.54  5
spare_north_link0_13  north_link0  none         41.58, 97.47     3.02 x 0.81  0
spare_north_link0_14  north_link0  none         26.24, 113.40    2.92 x 0.54  3
spare_north_link0_15  north_link0  none         36.34, 109.08    5.29 x 0.81  0
spare_north_link0_16  north_link0  none         39.20, 118.26    2.32 x 1.35  0
spare_north_link1_0   north_link1  none         56.43, 35.91     2.75 x 0.54  0
spare_north_link1_1   north_link1  none         57.19, 44.55     2.86 x 0.54  0
spare_north_link1_2   north_link1  none         72.79, 39.69     3.02 x 0.54  0
spare_north_link1_3   north_link1  none         82.24, 39.42     2.92 x 0.81  0
spare_north_link1_4   north_link1  none         93.69, 38.07     2.32 x 0.54  0
spare_north_link1_5   north_link1  none         60.59, 54.81     3.51 x 0.81  0
spare_north_link1_6   north_link1  none         54.27, 88.83     3.62 x 0.81  0
spare_north_link1_7   north_link1  none         62.69, 82.08     3.46 x 0.27  0
spare_north_link1_8   north_link1  none         78.95, 71.28     3.24 x 0.81  0
spare_north_link1_9   north_link1  none         92.77, 73.17     4.00 x 0.27  0
spare_north_link1_10  north_link1  none         95.74, 70.20     1.67 x 0.81  0
spare_north_link1_11  north_link1  none         53.46, 100.44    2.75 x 0.54  0
spare_north_link1_12  north_link1  none         51.79, 114.48    2.92 x 0.54  0
spare_north_link1_13  north_link1  none         68.96, 96.93     2.27 x 0.81  0
spare_north_link1_14  north_link1  none         69.44, 106.11    2.86 x 0.54  0
spare_north_link1_15  north_link1  none         71.28, 115.02    2.81 x 0.81  0
spare_north_link1_16  north_link1  none         87.10, 98.01     3.51 x 0.81  1
spare_north_link1_17  north_link1  none         87.05, 108.00    2.97 x 0.81  3
spare_north_link1_18  north_link1  none         86.45, 117.99    4.64 x 0.81  4
spare_north_link1_19  north_link1  none         99.41, 111.78    3.94 x 0.54  5
spare_north_link1_20  north_link1  none         115.61, 111.78   3.08 x 0.54  6
spare_north_link1_21  north_link1  none         115.45, 118.80   4.97 x 1.62  4
spare_north_link2_0   north_link2  none         151.69, 39.42    3.02 x 1.08  0
spare_north_link2_1   north_link2  none         152.12, 57.51    2.27 x 0.81  0
spare_north_link2_2   north_link2  none         163.67, 51.03    2.48 x 0.54  0
spare_north_link2_3   north_link2  none         166.64, 61.02    2.65 x 0.81  0
spare_north_link2_4   north_link2  none         149.90, 78.03    3.24 x 0.54  0
spare_north_link2_5   north_link2  none         157.41, 79.11    3.08 x 0.54  0
spare_north_link2_6   north_link2  none         162.43, 78.57    3.73 x 1.08  0
spare_north_link2_7   north_link2  none         166.32, 81.81    2.21 x 0.54  0
spare_north_link2_8   north_link2  none         196.13, 80.73    3.13 x 1.08  0
spare_north_link2_9   north_link2  none         213.30, 61.29    3.46 x 0.81  0
spare_north_link2_10  north_link2  none         222.80, 62.37    2.54 x 0.54  0
spare_north_link2_11  north_link2  none         207.68, 88.56    2.21 x 0.81  0
spare_north_link2_12  north_link2  none         221.02, 83.16    2.65 x 0.81  0
spare_north_link2_13  north_link2  none         230.36, 59.40    3.08 x 0.54  0
spare_north_link2_14  north_link2  none         239.76, 60.48    2.27 x 1.08  0
spare_north_link2_15  north_link2  none         236.41, 72.36    2.75 x 1.08  0
spare_north_link2_16  north_link2  none         231.71, 83.43    2.11 x 1.89  0
spare_north_link2_17  north_link2  none         241.65, 84.24    2.38 x 0.54  0
spare_north_link2_18  north_link2  none         146.56, 103.68   2.11 x 0.54  0
spare_north_link2_19  north_link2  none         156.60, 102.06   2.92 x 0.54  0
spare_north_link2_20  north_link2  none         138.35, 116.64   2.16 x 1.35  0
spare_north_link2_21  north_link2  none         153.47, 117.18   3.08 x 0.81  0
spare_north_link2_22  north_link2  none         168.32, 97.74    1.62 x 0.81  0
spare_north_link2_23  north_link2  none         181.87, 98.55    2.59 x 0.54  0
spare_north_link2_24  north_link2  none         165.67, 113.94   2.70 x 0.54  0
spare_north_link2_25  north_link2  none         179.17, 108.54   3.29 x 0.54  0
spare_north_link2_26  north_link2  none         179.93, 117.45   3.35 x 0.54  0
spare_north_link2_27  north_link2  none         193.75, 100.17   2.92 x 0.54  0
spare_north_link2_28  north_link2  none         192.94, 115.02   3.78 x 0.81  0
spare_north_link2_29  north_link2  none         209.41, 95.85    2.59 x 1.62  0
spare_north_link2_30  north_link2  none         208.71, 106.11   2.86 x 0.54  3
spare_north_link2_31  north_link2  none         211.84, 116.37   2.92 x 0.81  5
spare_north_link2_32  north_link2  none         226.37, 98.01    2.27 x 0.81  1
spare_north_link2_33  north_link2  none         239.17, 98.28    2.70 x 0.54  0
spare_north_link2_34  north_link2  none         223.99, 112.59   2.65 x 0.81  6
spare_north_link2_35  north_link2  none         238.57, 108.54   2.43 x 0.54  4
spare_north_link2_36  north_link2  none         237.49, 117.72   3.19 x 0.81  4
spare_solver_0        solver       solver       104.81, 37.80    3.13 x 0.54  0
spare_solver_1        solver       solver       116.53, 38.34    2.54 x 0.81  0
spare_solver_2        solver       solver       110.38, 49.68    3.24 x 0.54  0
spare_solver_3        solver       solver       104.54, 61.56    2.70 x 0.54  0
spare_solver_4        solver       solver       116.26, 61.83    3.40 x 0.27  0
spare_solver_5        solver       solver       128.03, 38.07    3.13 x 0.81  0
spare_solver_6        solver       solver       139.00, 38.34    4.00 x 0.27  0
spare_solver_7        solver       solver       134.24, 49.95    2.43 x 0.81  0
spare_solver_8        solver       solver       127.98, 61.02    2.81 x 0.81  0
spare_solver_9        solver       solver       139.64, 62.10    2.92 x 0.54  0
spare_solver_10       solver       solver       104.33, 76.95    2.75 x 0.81  0
spare_solver_11       solver       solver       116.42, 77.49    2.65 x 0.81  0
spare_solver_12       solver       solver       102.60, 96.66    2.75 x 0.54  0
spare_solver_13       solver       solver       114.91, 90.72    3.02 x 0.81  0
spare_solver_14       solver       solver       114.48, 101.79   3.13 x 0.81  0
spare_solver_15       solver       solver       128.09, 76.95    3.02 x 0.54  0
spare_solver_16       solver       solver       139.48, 76.68    2.92 x 0.81  0
spare_solver_17       solver       solver       126.14, 96.39    3.73 x 0.27  0
spare_solver_18       solver       solver       138.35, 91.53    2.81 x 0.54  0
spare_solver_19       solver       solver       138.35, 102.33   2.32 x 0.54  0
spare_south_link0_0   south_link0  south_link0  7.99, 8.64       2.75 x 0.54  0
spare_south_link0_1   south_link0  south_link0  21.11, 8.64      2.75 x 0.81  0
spare_south_link0_2   south_link0  south_link0  8.42, 22.95      1.84 x 0.81  0
spare_south_link0_3   south_link0  south_link0  21.65, 22.95     2.65 x 0.54  0
spare_south_link0_4   south_link0  south_link0  35.69, 7.83      2.38 x 1.08  0
spare_south_link0_5   south_link0  south_link0  47.47, 8.64      3.89 x 0.27  0
spare_south_link0_6   south_link0  south_link0  34.56, 22.68     2.54 x 0.54  0
spare_south_link0_7   south_link0  south_link0  47.79, 22.68     2.48 x 0.81  0
spare_south_link1_0   south_link1  south_link1  61.34, 8.64      2.38 x 0.81  0
spare_south_link1_1   south_link1  south_link1  74.14, 8.10      2.97 x 0.54  0
spare_south_link1_2   south_link1  south_link1  60.91, 22.68     2.97 x 0.54  0
spare_south_link1_3   south_link1  south_link1  73.76, 22.95     3.29 x 0.54  0
spare_south_link1_4   south_link1  south_link1  87.75, 7.83      3.08 x 0.54  0
spare_south_link1_5   south_link1  south_link1  100.76, 8.37     2.54 x 0.81  0
spare_south_link1_6   south_link1  south_link1  87.86, 22.41     1.84 x 0.81  0
spare_south_link1_7   south_link1  south_link1  101.30, 22.68    2.70 x 1.08  0
spare_south_link2_0   south_link2  south_link2  113.99, 7.56     2.75 x 0.81  0
spare_south_link2_1   south_link2  south_link2  125.55, 7.83     4.75 x 0.81  0
spare_south_link2_2   south_link2  south_link2  114.32, 22.68    2.48 x 0.54  0
spare_south_link2_3   south_link2  south_link2  126.04, 22.68    2.54 x 0.81  0
spare_south_link2_4   south_link2  south_link2  140.35, 8.37     3.02 x 0.54  0
spare_south_link2_5   south_link2  south_link2  154.44, 7.56     3.08 x 0.81  0
spare_south_link2_6   south_link2  south_link2  139.27, 22.41    2.59 x 0.81  0
spare_south_link2_7   south_link2  south_link2  151.04, 22.14    2.32 x 0.81  0
====================  ===========  ===========  ===============  ===========  ======
