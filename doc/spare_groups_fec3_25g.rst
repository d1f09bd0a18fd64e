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
spare_north_link0_0   north_link0  none         17.98, 35.10     2.75 x 0.54  0
spare_north_link0_1   north_link0  none         37.21, 35.10     3.40 x 0.54  0
spare_north_link0_2   north_link0  none         17.98, 44.28     2.27 x 0.81  0
spare_north_link0_3   north_link0  none         37.85, 44.28     2.27 x 0.81  0
spare_north_link0_4   north_link0  none         14.36, 57.78     3.02 x 0.81  0
spare_north_link0_5   north_link0  none         14.90, 79.92     2.32 x 1.35  0
spare_north_link0_6   north_link0  none         30.89, 58.59     3.13 x 0.81  0
spare_north_link0_7   north_link0  none         30.73, 81.00     3.13 x 1.08  0
spare_north_link0_8   north_link0  none         6.53, 98.01      3.56 x 0.81  0
spare_north_link0_9   north_link0  none         17.12, 97.74     2.75 x 0.54  0
spare_north_link0_10  north_link0  none         7.78, 114.21     2.43 x 0.81  0
spare_north_link0_11  north_link0  none         16.85, 114.75    2.32 x 0.54  0
spare_north_link0_12  north_link0  none         28.24, 97.47     1.73 x 0.81  0
spare_north_link0_13  north_link0  none         41.69, 96.93     3.08 x 0.54  0
spare_north_link0_14  north_link0  none         26.35, 113.13    2.92 x 1.08  0
spare_north_link0_15  north_link0  none         38.39, 108.54    3.19 x 0.54  0
spare_north_link0_16  north_link0  none         39.37, 117.72    2.81 x 1.08  0
spare_north_link1_0   north_link1  none         56.38, 35.91     3.40 x 0.27  0
spare_north_link1_1   north_link1  none         56.59, 44.55     2.92 x 1.08  0
spare_north_link1_2   north_link1  none         73.01, 39.96     2.92 x 0.54  0
spare_north_link1_3   north_link1  none         82.46, 39.42     2.97 x 0.81  0
spare_north_link1_4   north_link1  none         93.26, 38.61     1.78 x 1.08  0
spare_north_link1_5   north_link1  none         60.97, 55.62     2.75 x 0.81  0
spare_north_link1_6   north_link1  none         52.87, 88.83     3.29 x 0.81  0
spare_north_link1_7   north_link1  none         63.07, 83.16     2.75 x 1.08  0
spare_north_link1_8   north_link1  none         79.11, 70.74     2.70 x 0.81  0
spare_north_link1_9   north_link1  none         93.26, 76.41     3.08 x 0.54  0
spare_north_link1_10  north_link1  none         95.53, 71.28     1.89 x 1.08  0
spare_north_link1_11  north_link1  none         53.46, 99.90     2.16 x 1.08  0
spare_north_link1_12  north_link1  none         52.60, 115.02    2.81 x 0.54  0
spare_north_link1_13  north_link1  none         68.47, 97.74     2.00 x 1.08  0
spare_north_link1_14  north_link1  none         68.74, 106.38    3.94 x 0.81  0
spare_north_link1_15  north_link1  none         69.77, 116.10    4.37 x 0.54  0
spare_north_link1_16  north_link1  none         87.16, 98.55     2.81 x 0.81  0
spare_north_link1_17  north_link1  none         86.56, 108.27    2.27 x 0.81  0
spare_north_link1_18  north_link1  none         85.43, 117.45    3.56 x 0.81  0
spare_north_link1_19  north_link1  none         98.93, 112.86    3.13 x 0.54  0
spare_north_link1_20  north_link1  none         117.56, 112.32   1.94 x 1.08  0
spare_north_link1_21  north_link1  none         116.53, 119.07   2.92 x 1.08  0
spare_north_link2_0   north_link2  none         151.52, 39.42    3.13 x 1.08  0
spare_north_link2_1   north_link2  none         151.85, 57.78    3.08 x 0.54  0
spare_north_link2_2   north_link2  none         166.32, 53.46    2.27 x 0.81  0
spare_north_link2_3   north_link2  none         166.00, 61.56    3.08 x 0.54  0
spare_north_link2_4   north_link2  none         149.85, 77.76    2.43 x 0.54  0
spare_north_link2_5   north_link2  none         156.98, 79.38    2.65 x 0.54  0
spare_north_link2_6   north_link2  none         163.57, 78.84    2.65 x 0.81  0
spare_north_link2_7   north_link2  none         165.83, 81.00    2.92 x 0.81  0
spare_north_link2_8   north_link2  none         196.99, 81.00    1.67 x 1.08  0
spare_north_link2_9   north_link2  none         212.27, 61.83    3.02 x 1.08  0
spare_north_link2_10  north_link2  none         220.48, 62.10    2.92 x 0.81  0
spare_north_link2_11  north_link2  none         207.85, 88.56    2.21 x 1.08  0
spare_north_link2_12  north_link2  none         220.16, 82.35    3.29 x 0.81  0
spare_north_link2_13  north_link2  none         229.61, 60.48    2.11 x 0.81  0
spare_north_link2_14  north_link2  none         239.60, 62.37    3.24 x 0.54  0
spare_north_link2_15  north_link2  none         236.09, 72.90    3.13 x 0.54  0
spare_north_link2_16  north_link2  none         229.66, 85.05    2.59 x 0.54  0
spare_north_link2_17  north_link2  none         241.22, 84.51    4.43 x 0.54  0
spare_north_link2_18  north_link2  none         143.15, 108.00   1.40 x 1.35  0
spare_north_link2_19  north_link2  none         142.13, 118.80   2.11 x 0.54  0
spare_north_link2_20  north_link2  none         156.06, 100.17   3.67 x 0.54  0
spare_north_link2_21  north_link2  none         156.87, 114.75   2.43 x 1.35  0
spare_north_link2_22  north_link2  none         169.61, 97.74    2.86 x 1.62  0
spare_north_link2_23  north_link2  none         182.84, 97.47    4.00 x 1.08  0
spare_north_link2_24  north_link2  none         166.97, 113.13   2.65 x 0.81  0
spare_north_link2_25  north_link2  none         180.74, 108.54   2.75 x 0.81  0
spare_north_link2_26  north_link2  none         180.79, 117.99   3.24 x 0.54  0
spare_north_link2_27  north_link2  none         197.59, 97.74    2.65 x 0.54  0
spare_north_link2_28  north_link2  none         212.44, 96.66    3.46 x 1.08  0
spare_north_link2_29  north_link2  none         193.27, 112.59   2.43 x 1.08  0
spare_north_link2_30  north_link2  none         203.80, 112.32   2.16 x 0.54  0
spare_north_link2_31  north_link2  none         216.49, 112.86   3.08 x 0.54  0
spare_north_link2_32  north_link2  none         227.39, 98.28    2.75 x 0.54  0
spare_north_link2_33  north_link2  none         240.62, 97.74    2.43 x 0.81  0
spare_north_link2_34  north_link2  none         224.64, 113.40   2.59 x 0.54  0
spare_north_link2_35  north_link2  none         238.41, 108.54   1.89 x 0.81  0
spare_north_link2_36  north_link2  none         237.60, 117.99   2.86 x 0.54  0
spare_solver_0        solver       solver       104.71, 38.88    3.08 x 0.81  0
spare_solver_1        solver       solver       116.69, 37.53    2.38 x 1.08  0
spare_solver_2        solver       solver       111.19, 49.68    2.59 x 0.54  0
spare_solver_3        solver       solver       104.76, 61.83    2.97 x 0.81  0
spare_solver_4        solver       solver       116.05, 62.10    3.56 x 0.81  0
spare_solver_5        solver       solver       127.76, 37.80    2.27 x 1.08  0
spare_solver_6        solver       solver       139.91, 38.07    3.24 x 1.08  0
spare_solver_7        solver       solver       134.24, 49.95    2.16 x 0.81  0
spare_solver_8        solver       solver       128.20, 61.56    2.48 x 1.08  0
spare_solver_9        solver       solver       139.97, 61.83    2.21 x 0.54  0
spare_solver_10       solver       solver       103.95, 77.49    3.89 x 0.54  0
spare_solver_11       solver       solver       117.29, 77.76    2.75 x 0.54  0
spare_solver_12       solver       solver       103.19, 97.47    2.65 x 0.54  0
spare_solver_13       solver       solver       114.05, 90.99    3.46 x 0.54  0
spare_solver_14       solver       solver       114.59, 102.33   2.27 x 0.81  0
spare_solver_15       solver       solver       128.68, 78.03    3.35 x 0.54  0
spare_solver_16       solver       solver       140.56, 77.22    1.73 x 1.08  0
spare_solver_17       solver       solver       126.74, 96.66    2.86 x 0.81  0
spare_solver_18       solver       solver       137.97, 90.72    2.48 x 1.35  0
spare_solver_19       solver       solver       138.73, 102.87   2.75 x 0.81  0
spare_south_link0_0   south_link0  south_link0  7.99, 7.83       2.81 x 0.81  0
spare_south_link0_1   south_link0  south_link0  20.68, 8.10      2.75 x 0.81  0
spare_south_link0_2   south_link0  south_link0  9.07, 22.68      2.38 x 1.08  0
spare_south_link0_3   south_link0  south_link0  20.84, 22.68     3.02 x 0.81  0
spare_south_link0_4   south_link0  south_link0  34.78, 8.10      2.59 x 0.81  0
spare_south_link0_5   south_link0  south_link0  47.74, 7.83      3.19 x 0.81  0
spare_south_link0_6   south_link0  south_link0  34.56, 22.95     2.05 x 0.81  0
spare_south_link0_7   south_link0  south_link0  47.47, 23.22     3.40 x 0.27  0
spare_south_link1_0   south_link1  south_link1  60.97, 8.10      3.24 x 0.81  0
spare_south_link1_1   south_link1  south_link1  74.20, 8.37      2.65 x 0.54  0
spare_south_link1_2   south_link1  south_link1  61.02, 22.95     3.24 x 0.81  0
spare_south_link1_3   south_link1  south_link1  74.68, 22.68     2.92 x 1.08  0
spare_south_link1_4   south_link1  south_link1  87.26, 7.83      2.86 x 0.81  0
spare_south_link1_5   south_link1  south_link1  100.17, 8.10     2.75 x 0.81  0
spare_south_link1_6   south_link1  south_link1  87.86, 22.41     2.48 x 0.81  0
spare_south_link1_7   south_link1  south_link1  101.52, 22.68    3.40 x 0.54  0
spare_south_link2_0   south_link2  south_link2  113.67, 7.56     3.78 x 0.81  0
spare_south_link2_1   south_link2  south_link2  127.76, 8.64     2.38 x 0.54  0
spare_south_link2_2   south_link2  south_link2  113.99, 22.95    3.40 x 0.27  0
spare_south_link2_3   south_link2  south_link2  125.93, 22.95    3.62 x 0.81  0
spare_south_link2_4   south_link2  south_link2  140.13, 7.56     2.27 x 1.08  0
spare_south_link2_5   south_link2  south_link2  153.41, 7.56     2.43 x 0.81  0
spare_south_link2_6   south_link2  south_link2  139.70, 22.41    2.86 x 0.81  0
spare_south_link2_7   south_link2  south_link2  151.52, 22.14    1.78 x 1.35  0
====================  ===========  ===========  ===============  ===========  ======
