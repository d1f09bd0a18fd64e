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
spare_north_link0_0   north_link0  none         18.95, 35.37     2.32 x 0.81  0
spare_north_link0_1   north_link0  none         37.21, 35.91     3.94 x 0.54  0
spare_north_link0_2   north_link0  none         17.98, 45.36     3.24 x 0.54  0
spare_north_link0_3   north_link0  none         39.20, 45.36     2.70 x 0.54  0
spare_north_link0_4   north_link0  none         14.96, 60.48     2.43 x 0.54  0
spare_north_link0_5   north_link0  none         14.53, 82.35     3.40 x 1.08  0
spare_north_link0_6   north_link0  none         30.78, 59.40     3.24 x 0.81  0
spare_north_link0_7   north_link0  none         37.64, 88.56     3.56 x 0.54  0
spare_north_link0_8   north_link0  none         6.97, 98.82      2.86 x 0.54  0
spare_north_link0_9   north_link0  none         16.63, 98.55     2.92 x 0.54  0
spare_north_link0_10  north_link0  none         6.91, 114.75     3.46 x 0.27  0
spare_north_link0_11  north_link0  none         16.96, 114.75    2.48 x 0.81  0
spare_north_link0_12  north_link0  none         29.59, 97.47     2.48 x 1.08  0
spare_north_link0_13  north_link0  none         42.28, 96.93     2.54 x 0.54  0
spare_north_link0_14  north_link0  none         24.95, 113.67    3.29 x 1.89  0
spare_north_link0_15  north_link0  none         38.88, 108.81    3.73 x 0.81  0
spare_north_link0_16  north_link0  none         38.29, 117.99    3.46 x 0.81  0
spare_north_link1_0   north_link1  none         57.19, 35.91     2.05 x 0.54  0
spare_north_link1_1   north_link1  none         57.24, 44.82     2.16 x 0.81  0
spare_north_link1_2   north_link1  none         72.36, 39.96     2.38 x 0.54  0
spare_north_link1_3   north_link1  none         81.86, 39.69     2.43 x 0.54  0
spare_north_link1_4   north_link1  none         93.15, 39.15     1.94 x 1.08  0
spare_north_link1_5   north_link1  none         61.45, 56.97     2.86 x 0.54  0
spare_north_link1_6   north_link1  none         53.78, 88.56     1.94 x 0.81  0
spare_north_link1_7   north_link1  none         63.18, 83.70     2.70 x 0.81  0
spare_north_link1_8   north_link1  none         78.46, 70.47     2.86 x 0.81  0
spare_north_link1_9   north_link1  none         93.37, 76.14     2.86 x 0.81  0
spare_north_link1_10  north_link1  none         94.55, 71.28     3.13 x 1.35  0
spare_north_link1_11  north_link1  none         53.57, 100.44    2.92 x 0.54  0
spare_north_link1_12  north_link1  none         52.49, 115.02    3.40 x 0.27  0
spare_north_link1_13  north_link1  none         68.09, 97.74     3.35 x 0.81  0
spare_north_link1_14  north_link1  none         69.50, 106.38    2.43 x 0.54  0
spare_north_link1_15  north_link1  none         70.47, 115.56    2.75 x 0.81  0
spare_north_link1_16  north_link1  none         87.43, 98.28     2.59 x 0.54  0
spare_north_link1_17  north_link1  none         86.89, 109.08    2.86 x 0.54  0
spare_north_link1_18  north_link1  none         86.35, 117.72    4.27 x 0.54  0
spare_north_link1_19  north_link1  none         98.66, 112.86    3.51 x 0.81  0
spare_north_link1_20  north_link1  none         110.00, 116.64   3.24 x 0.54  0
spare_north_link1_21  north_link1  none         122.36, 115.56   2.70 x 0.54  0
spare_north_link2_0   north_link2  none         152.23, 40.77    2.38 x 0.81  0
spare_north_link2_1   north_link2  none         152.98, 58.59    2.86 x 0.54  0
spare_north_link2_2   north_link2  none         165.83, 50.76    2.70 x 0.54  0
spare_north_link2_3   north_link2  none         165.67, 61.83    3.40 x 0.81  0
spare_north_link2_4   north_link2  none         149.96, 79.11    3.02 x 0.81  0
spare_north_link2_5   north_link2  none         156.22, 79.38    2.59 x 0.81  0
spare_north_link2_6   north_link2  none         163.57, 79.11    2.00 x 0.81  0
spare_north_link2_7   north_link2  none         181.01, 82.89    2.27 x 0.54  0
spare_north_link2_8   north_link2  none         197.10, 81.54    1.62 x 0.81  0
spare_north_link2_9   north_link2  none         212.54, 61.02    2.65 x 1.08  0
spare_north_link2_10  north_link2  none         221.08, 61.29    3.56 x 0.54  0
spare_north_link2_11  north_link2  none         212.71, 83.43    2.16 x 1.35  0
spare_north_link2_12  north_link2  none         220.32, 82.08    3.24 x 0.81  0
spare_north_link2_13  north_link2  none         229.72, 59.94    3.24 x 1.89  0
spare_north_link2_14  north_link2  none         241.11, 60.75    2.27 x 1.35  0
spare_north_link2_15  north_link2  none         236.03, 72.63    3.02 x 0.81  0
spare_north_link2_16  north_link2  none         230.58, 85.59    2.00 x 0.54  0
spare_north_link2_17  north_link2  none         242.57, 84.24    2.43 x 0.54  0
spare_north_link2_18  north_link2  none         145.85, 106.38   2.21 x 1.08  0
spare_north_link2_19  north_link2  none         140.94, 118.80   3.83 x 0.54  0
spare_north_link2_20  north_link2  none         156.65, 99.36    2.97 x 0.81  0
spare_north_link2_21  north_link2  none         155.74, 115.02   3.13 x 0.81  0
spare_north_link2_22  north_link2  none         169.24, 98.55    2.81 x 0.54  0
spare_north_link2_23  north_link2  none         181.98, 98.01    3.13 x 0.81  0
spare_north_link2_24  north_link2  none         166.48, 113.67   3.35 x 0.81  0
spare_north_link2_25  north_link2  none         180.47, 108.27   2.75 x 1.08  0
spare_north_link2_26  north_link2  none         181.17, 117.18   2.70 x 0.81  0
spare_north_link2_27  north_link2  none         194.24, 99.09    2.86 x 0.81  0
spare_north_link2_28  north_link2  none         194.18, 115.02   3.35 x 0.54  0
spare_north_link2_29  north_link2  none         210.49, 96.66    3.13 x 0.54  0
spare_north_link2_30  north_link2  none         209.52, 104.76   2.75 x 0.54  0
spare_north_link2_31  north_link2  none         214.00, 116.64   3.40 x 0.27  0
spare_north_link2_32  north_link2  none         226.04, 98.28    3.40 x 0.27  0
spare_north_link2_33  north_link2  none         240.41, 98.01    2.21 x 0.81  0
spare_north_link2_34  north_link2  none         223.61, 113.40   4.10 x 0.81  0
spare_north_link2_35  north_link2  none         237.82, 109.08   3.40 x 0.27  0
spare_north_link2_36  north_link2  none         237.44, 117.72   2.86 x 1.62  0
spare_solver_0        solver       solver       104.44, 38.07    2.92 x 0.81  0
spare_solver_1        solver       solver       116.21, 38.07    3.56 x 0.54  0
spare_solver_2        solver       solver       110.27, 49.68    2.86 x 0.54  0
spare_solver_3        solver       solver       103.79, 62.10    3.67 x 1.08  0
spare_solver_4        solver       solver       115.99, 61.56    2.65 x 0.81  0
spare_solver_5        solver       solver       128.03, 38.34    2.65 x 0.54  0
spare_solver_6        solver       solver       140.13, 38.34    3.08 x 0.81  0
spare_solver_7        solver       solver       134.35, 49.68    2.43 x 1.08  0
spare_solver_8        solver       solver       128.20, 61.83    3.02 x 0.81  0
spare_solver_9        solver       solver       139.97, 61.56    2.70 x 0.54  0
spare_solver_10       solver       solver       104.60, 77.22    2.65 x 1.08  0
spare_solver_11       solver       solver       116.75, 77.22    2.38 x 0.81  0
spare_solver_12       solver       solver       102.60, 97.47    2.27 x 0.54  0
spare_solver_13       solver       solver       114.37, 90.99    2.86 x 0.54  0
spare_solver_14       solver       solver       114.05, 101.79   2.75 x 0.54  0
spare_solver_15       solver       solver       128.57, 77.76    2.21 x 0.81  0
spare_solver_16       solver       solver       139.70, 77.49    3.51 x 0.54  0
spare_solver_17       solver       solver       126.41, 96.12    2.97 x 0.81  0
spare_solver_18       solver       solver       138.78, 91.53    2.59 x 0.54  0
spare_solver_19       solver       solver       138.24, 103.14   3.35 x 1.08  0
spare_south_link0_0   south_link0  south_link0  7.72, 8.10       3.29 x 0.54  0
spare_south_link0_1   south_link0  south_link0  21.44, 7.56      2.97 x 0.81  0
spare_south_link0_2   south_link0  south_link0  7.94, 22.68      2.81 x 0.54  0
spare_south_link0_3   south_link0  south_link0  21.71, 22.68     2.70 x 0.81  0
spare_south_link0_4   south_link0  south_link0  35.48, 8.10      2.97 x 0.54  0
spare_south_link0_5   south_link0  south_link0  48.01, 7.56      2.97 x 0.54  0
spare_south_link0_6   south_link0  south_link0  34.34, 22.68     3.24 x 0.54  0
spare_south_link0_7   south_link0  south_link0  47.68, 22.68     2.75 x 0.81  0
spare_south_link1_0   south_link1  south_link1  61.40, 8.10      2.97 x 0.54  0
spare_south_link1_1   south_link1  south_link1  73.87, 8.10      2.75 x 0.81  0
spare_south_link1_2   south_link1  south_link1  60.80, 23.22     3.24 x 1.08  0
spare_south_link1_3   south_link1  south_link1  75.38, 22.68     2.05 x 1.08  0
spare_south_link1_4   south_link1  south_link1  87.43, 8.10      3.40 x 0.27  0
spare_south_link1_5   south_link1  south_link1  100.82, 8.64     3.08 x 0.54  0
spare_south_link1_6   south_link1  south_link1  87.16, 22.95     2.70 x 0.54  0
spare_south_link1_7   south_link1  south_link1  100.44, 22.41    2.65 x 0.54  0
spare_south_link2_0   south_link2  south_link2  113.94, 8.10     3.46 x 1.35  0
spare_south_link2_1   south_link2  south_link2  126.85, 8.10     2.97 x 0.54  0
spare_south_link2_2   south_link2  south_link2  114.05, 22.68    2.59 x 0.81  0
spare_south_link2_3   south_link2  south_link2  126.79, 22.41    2.43 x 0.81  0
spare_south_link2_4   south_link2  south_link2  139.59, 7.56     3.73 x 1.35  0
spare_south_link2_5   south_link2  south_link2  153.79, 7.29     2.16 x 0.81  0
spare_south_link2_6   south_link2  south_link2  139.00, 22.41    3.46 x 0.54  0
spare_south_link2_7   south_link2  south_link2  151.42, 22.14    1.94 x 1.08  0
====================  ===========  ===========  ===============  ===========  ======
