.. spare groups of adelboden_fec3, written by scripts/spare_list.tcl (make spare-list) from
   6_final.def

Every group holds AOI22x1_ASAP7_75t_L, BUFx2_ASAP7_75t_L, DFFHQNx1_ASAP7_75t_L, INVx1_ASAP7_75t_L, NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L.

===========  ======  ============
Area         Groups  Cells in use
===========  ======  ============
north_link0  17      0
north_link1  21      0
north_link2  37      0
solver       20      0
south_link0  8       0
south_link1  9       0
south_link2  8       0
total        120     0
===========  ======  ============

====================  ===========  ===========  ===============  ===========  ======
Group                 Area         Fence        Lower left (um)  Size (um)    In use
====================  ===========  ===========  ===============  ===========  ======
spare_north_link0_0   north_link0  none         19.28, 35.10     2.92 x 0.54  0
spare_north_link0_1   north_link0  none         38.56, 35.64     2.54 x 0.81  0
spare_north_link0_2   north_link0  none         19.82, 44.82     2.65 x 0.81  0
spare_north_link0_3   north_link0  none         38.18, 44.82     3.13 x 0.81  0
spare_north_link0_4   north_link0  none         14.58, 58.86     3.35 x 0.81  0
spare_north_link0_5   north_link0  none         15.07, 81.54     2.86 x 0.81  0
spare_north_link0_6   north_link0  none         31.48, 59.67     2.43 x 0.81  0
spare_north_link0_7   north_link0  none         37.75, 88.56     3.51 x 1.08  0
spare_north_link0_8   north_link0  none         6.80, 98.55      3.40 x 0.27  0
spare_north_link0_9   north_link0  none         16.63, 98.82     2.05 x 0.54  0
spare_north_link0_10  north_link0  none         7.07, 113.94     2.48 x 0.54  0
spare_north_link0_11  north_link0  none         16.90, 114.48    2.11 x 0.81  0
spare_north_link0_12  north_link0  none         30.02, 97.74     1.94 x 0.81  0
spare_north_link0_13  north_link0  none         42.07, 97.47     3.02 x 0.54  0
spare_north_link0_14  north_link0  none         26.57, 113.40    2.59 x 1.35  0
spare_north_link0_15  north_link0  none         39.42, 109.08    2.75 x 0.81  0
spare_north_link0_16  north_link0  none         38.93, 117.99    3.24 x 0.54  0
spare_north_link1_0   north_link1  none         57.19, 36.18     3.40 x 0.81  0
spare_north_link1_1   north_link1  none         57.62, 45.09     3.83 x 0.54  0
spare_north_link1_2   north_link1  none         72.20, 41.04     3.13 x 0.81  0
spare_north_link1_3   north_link1  none         82.03, 39.96     3.35 x 0.54  0
spare_north_link1_4   north_link1  none         93.42, 38.61     3.08 x 1.35  0
spare_north_link1_5   north_link1  none         62.53, 60.21     1.62 x 0.81  0
spare_north_link1_6   north_link1  none         60.70, 82.62     3.35 x 0.54  0
spare_north_link1_7   north_link1  none         77.44, 71.28     2.70 x 0.54  0
spare_north_link1_8   north_link1  none         92.93, 71.28     3.40 x 0.81  0
spare_north_link1_9   north_link1  none         95.42, 69.93     2.38 x 0.54  0
spare_north_link1_10  north_link1  none         54.54, 96.93     3.08 x 0.54  0
spare_north_link1_11  north_link1  none         69.66, 96.93     2.75 x 0.54  0
spare_north_link1_12  north_link1  none         52.16, 112.05    2.43 x 0.81  0
spare_north_link1_13  north_link1  none         63.02, 109.89    3.02 x 0.81  0
spare_north_link1_14  north_link1  none         73.49, 112.59    3.08 x 0.81  0
spare_north_link1_15  north_link1  none         86.08, 96.39     2.32 x 0.54  0
spare_north_link1_16  north_link1  none         85.64, 107.19    3.08 x 0.54  0
spare_north_link1_17  north_link1  none         85.43, 117.18    2.48 x 0.54  0
spare_north_link1_18  north_link1  none         96.07, 109.08    2.92 x 0.81  0
spare_north_link1_19  north_link1  none         113.72, 112.86   3.08 x 0.54  0
spare_north_link1_20  north_link1  none         113.94, 119.61   2.97 x 0.81  0
spare_north_link2_0   north_link2  none         151.09, 39.69    3.62 x 0.54  0
spare_north_link2_1   north_link2  none         152.01, 57.24    2.81 x 0.54  0
spare_north_link2_2   north_link2  none         166.00, 52.65    2.54 x 0.54  0
spare_north_link2_3   north_link2  none         166.00, 61.29    2.92 x 0.54  0
spare_north_link2_4   north_link2  none         149.90, 78.30    2.43 x 0.54  0
spare_north_link2_5   north_link2  none         156.49, 79.38    3.94 x 0.81  0
spare_north_link2_6   north_link2  none         162.54, 79.11    3.35 x 0.54  0
spare_north_link2_7   north_link2  none         166.16, 82.35    2.43 x 1.08  0
spare_north_link2_8   north_link2  none         182.14, 81.27    2.54 x 0.81  0
spare_north_link2_9   north_link2  none         212.11, 63.18    2.54 x 1.08  0
spare_north_link2_10  north_link2  none         222.37, 62.10    2.43 x 1.08  0
spare_north_link2_11  north_link2  none         207.58, 88.56    2.86 x 0.81  0
spare_north_link2_12  north_link2  none         220.86, 83.16    1.89 x 0.81  0
spare_north_link2_13  north_link2  none         230.53, 59.13    3.29 x 0.54  0
spare_north_link2_14  north_link2  none         239.60, 60.21    3.35 x 0.54  0
spare_north_link2_15  north_link2  none         236.79, 71.82    2.75 x 1.08  0
spare_north_link2_16  north_link2  none         231.66, 83.43    2.75 x 0.81  0
spare_north_link2_17  north_link2  none         241.92, 83.43    2.81 x 0.81  0
spare_north_link2_18  north_link2  none         147.47, 103.14   2.38 x 0.81  0
spare_north_link2_19  north_link2  none         157.03, 101.79   2.70 x 0.81  0
spare_north_link2_20  north_link2  none         138.78, 117.45   2.86 x 0.81  0
spare_north_link2_21  north_link2  none         154.49, 117.18   2.05 x 1.08  0
spare_north_link2_22  north_link2  none         169.83, 97.74    2.48 x 0.54  0
spare_north_link2_23  north_link2  none         182.25, 98.01    2.75 x 0.81  0
spare_north_link2_24  north_link2  none         166.37, 113.40   2.92 x 0.54  0
spare_north_link2_25  north_link2  none         175.82, 112.86   3.02 x 0.54  0
spare_north_link2_26  north_link2  none         184.63, 113.40   2.70 x 0.81  0
spare_north_link2_27  north_link2  none         196.13, 98.01    2.65 x 0.81  0
spare_north_link2_28  north_link2  none         211.30, 98.55    2.70 x 0.54  0
spare_north_link2_29  north_link2  none         192.89, 113.40   3.40 x 0.54  0
spare_north_link2_30  north_link2  none         201.96, 112.32   3.56 x 0.27  0
spare_north_link2_31  north_link2  none         214.97, 113.13   3.02 x 1.08  0
spare_north_link2_32  north_link2  none         226.75, 98.01    2.38 x 0.54  0
spare_north_link2_33  north_link2  none         238.68, 98.28    3.83 x 1.35  0
spare_north_link2_34  north_link2  none         224.80, 113.40   2.43 x 0.81  0
spare_north_link2_35  north_link2  none         238.09, 108.54   2.65 x 0.81  0
spare_north_link2_36  north_link2  none         237.44, 118.26   4.91 x 0.54  0
spare_solver_0        solver       solver       104.98, 38.61    3.13 x 0.54  0
spare_solver_1        solver       solver       117.02, 37.80    3.08 x 0.81  0
spare_solver_2        solver       solver       111.29, 50.49    2.59 x 0.81  0
spare_solver_3        solver       solver       104.60, 61.83    2.38 x 0.81  0
spare_solver_4        solver       solver       116.86, 62.10    3.08 x 0.54  0
spare_solver_5        solver       solver       129.01, 37.26    3.02 x 1.35  0
spare_solver_6        solver       solver       140.40, 38.34    2.16 x 0.54  0
spare_solver_7        solver       solver       134.62, 50.49    2.16 x 0.54  0
spare_solver_8        solver       solver       128.09, 61.56    3.46 x 1.08  0
spare_solver_9        solver       solver       140.02, 61.83    2.70 x 0.54  0
spare_solver_10       solver       solver       104.54, 77.76    2.70 x 0.54  0
spare_solver_11       solver       solver       116.48, 77.76    2.32 x 0.81  0
spare_solver_12       solver       solver       102.44, 98.01    1.40 x 0.81  0
spare_solver_13       solver       solver       114.26, 91.53    3.24 x 0.54  0
spare_solver_14       solver       solver       114.43, 102.60   2.70 x 0.54  0
spare_solver_15       solver       solver       128.95, 77.76    2.65 x 0.54  0
spare_solver_16       solver       solver       139.70, 77.76    2.92 x 1.08  0
spare_solver_17       solver       solver       126.85, 97.47    1.78 x 0.81  0
spare_solver_18       solver       solver       138.13, 92.07    2.81 x 0.54  0
spare_solver_19       solver       solver       138.51, 103.95   2.97 x 0.81  0
spare_south_link0_0   south_link0  south_link0  7.94, 8.37       2.59 x 1.35  0
spare_south_link0_1   south_link0  south_link0  21.11, 8.37      2.86 x 0.81  0
spare_south_link0_2   south_link0  south_link0  7.67, 22.95      3.56 x 0.27  0
spare_south_link0_3   south_link0  south_link0  19.98, 23.22     3.62 x 0.54  0
spare_south_link0_4   south_link0  south_link0  33.91, 8.10      2.00 x 0.81  0
spare_south_link0_5   south_link0  south_link0  47.84, 8.10      2.43 x 0.81  0
spare_south_link0_6   south_link0  south_link0  34.99, 22.68     2.05 x 0.54  0
spare_south_link0_7   south_link0  south_link0  48.38, 22.95     2.11 x 0.54  0
spare_south_link1_0   south_link1  south_link1  61.29, 7.83      2.32 x 0.81  0
spare_south_link1_1   south_link1  south_link1  72.04, 8.10      3.08 x 0.81  0
spare_south_link1_2   south_link1  south_link1  59.72, 22.95     3.56 x 0.54  0
spare_south_link1_3   south_link1  south_link1  72.63, 22.68     3.13 x 0.81  0
spare_south_link1_4   south_link1  south_link1  85.54, 6.48      2.05 x 0.54  0
spare_south_link1_5   south_link1  south_link1  100.39, 6.21     2.70 x 0.81  0
spare_south_link1_6   south_link1  south_link1  82.78, 21.33     3.40 x 0.81  0
spare_south_link1_7   south_link1  south_link1  93.53, 21.33     1.57 x 0.81  0
spare_south_link1_8   south_link1  south_link1  103.25, 21.60    2.11 x 0.81  0
spare_south_link2_0   south_link2  south_link2  114.70, 7.56     2.16 x 1.08  0
spare_south_link2_1   south_link2  south_link2  127.60, 8.37     3.08 x 0.54  0
spare_south_link2_2   south_link2  south_link2  113.99, 22.41    3.40 x 0.27  0
spare_south_link2_3   south_link2  south_link2  126.85, 23.22    3.19 x 0.81  0
spare_south_link2_4   south_link2  south_link2  140.18, 7.56     2.54 x 0.81  0
spare_south_link2_5   south_link2  south_link2  153.58, 8.37     3.08 x 1.08  0
spare_south_link2_6   south_link2  south_link2  139.43, 22.41    2.27 x 0.81  0
spare_south_link2_7   south_link2  south_link2  151.42, 22.41    1.94 x 0.81  0
====================  ===========  ===========  ===============  ===========  ======
