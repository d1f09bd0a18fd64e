run,commit,stage reached,WNS clk_f ps,WNS clk_h ps,WNS clk_q ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,cells
r01,eab9231,place (ideal clocks),12.1,118.8,324.5,0,16.1,,,9168,57390 with taps and macros
r02,eab9231+,cts (39 max-slew misses),18.7,64.7,267.4,0,7.6,,,,2982 hold buffers
r03,eab9231+,cts (global route stopped: macro pins off track),18.7,64.7,267.4,0,7.6,,,,
r04,eab9231+,route,48.4,96.2,212.2,0,-5.8,0 (7 edges over adjusted capacity),38,9785,
r05,eab9231+,finish,70.4,149.7,235.1,0,2.3,0 (4 edges over adjusted capacity),0,9816,58321 (3940 hold buffers)
r05 sign-off,eab9231+,slack and electrical pass,40.2,95.8,199.3,0,6.0,,,,
r06,eab9231+,finish,58.1,132.0,224.3,0,-15.3,0 (157 edges over adjusted capacity),0,9796,
r07,eab9231+,finish,77.3,112.8,220.7,0,-6.7,0 (29 edges over adjusted capacity),0,9895,
r08,eab9231+,finish,40.2,103.4,237.3,0,1.7,0 (8 edges over adjusted capacity),0,10238,64264 (9788 hold buffers)
r08 sign-off,eab9231+,slack and electrical fail (shift hold on scan_en; scan_en port buffer),27.9,63.7,114.9,0,-50.5,,,,
r09,eab9231+,finish,51.6,140.4,252.9,0,-3.2,0 (3 edges over adjusted capacity),0,9795,58450 (3916 hold buffers)
r09 sign-off,eab9231+,slack and electrical pass,35.4,84.0,110.0,0,7.0,,,,
r10,eab9231+,global route (stopped: outline 55.4% at the floorplan),,,,,,0 (1 edge over adjusted capacity),,,2961 hold buffers at the tree
r11,eab9231+,finish,66.0,134.1,281.2,0,-34.1,0 (13 edges over adjusted capacity),0,9822,
r12,eab9231+,finish,75.2,88.3,267.6,0,-3.3,0 (2 edges over adjusted capacity),0,9820,58324 (4161 hold buffers)
r12 sign-off,eab9231+,slack and electrical pass,43.0,80.7,157.6,0,7.4,,,,
r13,eab9231+,finish (clean rebuild of r12),75.2,88.3,267.6,0,-3.3,0 (2 edges over adjusted capacity),0,9820,58324 (4161 hold buffers)
r13 sign-off,eab9231+,slack and electrical pass,43.0,80.7,157.6,0,7.4,,,,
r14,2f0efdd,finish,47.0,133.4,279.3,0,-10.1 (flow view; sign-off +1.1),0,0,8470,58280
r14 sign-off,2f0efdd,full sign-off PASS,17.1,86.8,179.5,0,1.1 (shift FF; func FF 8.0),,0,8470,58280
r15,6653226,5_3_fillcell (rebuild of r14; routed stages timed on the SPEF of their DEF),16.6,86.3,181.8,0,2.5 (shift FF; sign-off 1.1),0,0,8470,58280
r16,6653226,eco and finish (1 buffer resized),16.6,86.3,181.8,0,4.1 (shift FF),0,0,8470,58280
r16 sign-off,6653226,slack and electrical pass,17.1,86.8,179.5,0,2.7 (shift FF),,,8470,58280
s04,ca1898b,whole sign-off PASS of the clean rebuild with the ECO (recorded),17.1,86.8,179.5,0,2.7 (shift FF; func FF 8.0),0,0,8470,58280
s05,f7e661f,release 1.0: signoff --release PASS (views written; 30 checks passed),17.1,86.8,179.5,0,2.7 (shift FF; func FF 8.0),0,0,8470,58280
r17,f7e661f,hold buffer classes of release 1.0 (make hold-report),17.1,86.8,179.5,0,8.0 (func FF; 3705 hold buffers),,,8470,58280
r18 E1,working tree,cts (hold margin 3 ps; kit hold cells; no scan_in extra),,,,,,,,1116 hold buffers after the tree
r18 E2,working tree,finish (16 chains of 566-567 with lock-up latches; order by leaf arrival),22.4,73.6,304.9,0,3.2 (shift FF),0,0,,952 hold buffers
r18 E3,working tree,finish (8301 RVT flip-flops); sign-off slack electrical clocks structure crossings equiv pass,28.5,96.1,285.6,0,3.2 (FF),0,0,8224,55136 (823 hold buffers; 42.91 mW)
r18 E4,6bef2e7,finish (macro hold extra 20 -> 10 ps),27.4,97.4,284.7,0,3.2 (FF),0,0,,832 hold buffers
r18 tree,6bef2e7+,finish (tree of BUFx4f to BUFx8 alone; set aside),34.1,92.1,310.1,0,3.1 (FF),0,0,,485 hold buffers; 43.01 mW
r18 E5,20d8c85,finish (ECO hold aim 9.5 ps; 52 cells added),27.4,97.4,284.7,0,9.6 (FF),0,0,,881 hold buffers
s06,20d8c85,whole sign-off PASS of the clean rebuild (recorded; 12 faults; goals with cell area and power),30.7,96.8,282.7,0,9.0 (shift FF; func FF 9.6),0,0,8225,55194
s07,1dc9d7e,release 1.1: signoff --release PASS (views written; 30 checks passed; 13 faults),30.7,96.8,282.7,0,9.0 (shift FF; func FF 9.6),0,0,8225,55194
r21 p1,working state,place adelboden_fec3 (release RTL; solver region over link 1's stacks),-126.7,63.9,288.6,-14446.5,34.7,,,11698 (synthesis),72004 synthesized
r21 p2,working state,place adelboden_fec3 (solver region east of the stacks of links 0 and 1),-92.3,55.0,308.8,-3309.6,34.2,,,,
r21 p3,working state,place adelboden_fec3 (transport stages for LINKS > 2; result stage in the solver region),-52.0,14.9,295.8,-1015.7,32.9,,,12034 (synthesis),73748 synthesized
r21 p4,working state,place adelboden_fec3 (result stage outside the solver region),-44.3,12.3,284.6,-482.9,34.3,,,,
r21 p5,working state,place adelboden_fec3 (synthesis counts the 5% late derate),-30.9,17.8,278.5,-129.2,34.4,,,12044 (synthesis),73807 synthesized
r22 p1,working state,finish adelboden_fec3 (first full pass; ICGx4 fixed; leaves of 64 sinks),41.4,58.1,137.3,0,9.7 (FF),78 edges (global route),0,,1837 hold buffers
s08,working state,whole sign-off of r22 p1: FAIL clocks (TT clock slew 71.3 ps against 60) and faults (R2's clock report fails clean: clk_f 361.0 ps against 350),42.4,,,0,9.7,,0 (DRC and LVS pass),12303,73789 synthesized
r22 p2,working state,finish adelboden_fec3 (clock gates sized from ICGx4 up),35.9,68.5,194.5,0,9.5 (FF),,0,,clk_f insertion 300.4 to 341.8 ps at SS
r22 p3,working state,finish adelboden_fec3 (leaves of at most 32 sinks),23.5,87.5,259.4,0,9.6 (FF),,0,,clk_f insertion 288.0 to 333.7 ps at SS
f2,working state,finish adelboden_fec (two-link block rebuilt from the derivative's commit; netlist equal to release 1.1's),32.2,63.9,246.3,0,9.5 (FF),,0,,sign-off slack electrical and clocks pass
s09,working state,whole sign-off PASS of r22 p3 (recorded; 13 faults; 29 checks passed),24.0,87.3,259.1,0,9.6 (FF func and shift),,0 (DRC and LVS pass),12329,81666 placed
s10,ee2f4de,whole sign-off PASS of adelboden_fec3 rebuilt in a clean clone (recorded; 13 faults; 28 checks passed; every recorded figure equal to s09's),24.0,87.3,259.1,0,9.6 (FF func and shift),,0 (DRC and LVS pass),12329,81666 placed
s11,ee2f4de,whole sign-off PASS of adelboden_fec rebuilt in the same clone (not recorded; 13 faults; 29 checks passed; netlist equal to release 1.1's),33.0,65.0,245.2,0,9.6 (FF func and shift),,0 (DRC and LVS pass),8192,54690 placed
v02,1b2fc39,views of adelboden_fec3 on the s10 layout (first try failed on the views' fixed names),24.0,87.3,259.1,0,9.6 (FF),,,,views within 0.05 ps of s10
r23,ee2f4de,reading of the two-link block's worst paths against release 1.1 rebuilt from 1dc9d7e at 4 threads (sign-off slack group only),30.7 and 33.0,96.8 and 65.0,282.7 and 245.2,0,9.0 and 9.6 (FF),,,,netlist of ee2f4de's solver text: 50312 against 50807 synthesized cells
r24,ee2f4de,reading of the derivative's clock tree on the s10 layout (make clock-segments),24.0,87.3,259.1,0,9.6 (FF),,,,clk_f insertion 288.0 to 333.7 ps at SS; 6 to 8 cells from the pin to every sink
r24 W,working state,tree stage of adelboden_fec3 with clock wires at M5's resistance,,,,,,,,,same tree as s10 (650 buffers; latency 303.1 to 347.1 ps at the tree stage)
r24 S,working state,tree stage of adelboden_fec3 with -max_skew 30,,,,,,,,,739 tree buffers; latency 348.4 to 381.9 ps at the tree stage; set aside
r25 A,working state,floorplan of adelboden_fec3 with the plan's link columns (densities 0.76 0.65 0.35): detailed placement fails DPL-0036,,,,,,,,,
r25 B,working state,columns of equal density around the solver's region: global placement fails GPL-0301,,,,,,,,,
r25 B2,working state,place adelboden_fec3 (columns of 0.54 released before the tree),-572.9,-278.4,38.4,-136996.4,34.9,,,,link 1 transmit gearbox to RS encoder 172 um median
r25 C,b5e0f2c + runs/r25_columns.patch,finish adelboden_fec3 (solver's region at the foot of link 1's column),29.0,91.4,177.0,0,9.6 (FF),43 edges,0,12434,clk_f insertion 319.3 to 397.2 ps at SS (FAIL 350); 2200 hold buffers; set aside
b02,e4e4315,the bench's twelve runs before and after the table of sent words (sign-off bench check at both link counts),,,,,,,,,three links 18.0 to 23.4 s before and 21.1 to 22.7 s after at loads up to 5; outputs identical
b03,e94257d,hunt test at every level on the RTL (make hunt-test hunt-test-bad): every link locks on the candidate and codeword that the interface gives and at the predicted clk_f cycle; the copy whose order wraps late fails at every level,,,,,,,,,Verilator 45 to 67 s and the four-state simulator 5 to 7 s a level
s12,e51f70e,whole sign-off PASS of adelboden_fec3 rebuilt from an empty build in the project checkout (recorded; lock and the three goals; 13 faults; 29 checks passed; figures equal to s10's),24.0,87.3,259.1,0,9.6 (FF func and shift),,0 (DRC and LVS pass),12329,81666 placed
s13,915b795,release run of adelboden_fec3: SIGNOFF PASS with 30 checks passed and nothing open (record 18 of 18; goals; 13 faults),24.0,87.3,259.1,0,9.6 (FF func and shift),,0 (DRC and LVS pass),12329,81666 placed
s14,e51f70e,whole sign-off PASS of adelboden_fec from the same build (not recorded; 30 checks passed; goals of release 1.1; 13 faults; record within 2% of 1.1's),33.0,65.0,245.2,0,9.6 (FF func and shift),,0 (DRC and LVS pass),8192,54690 placed
v03,e51f70e,views of release 2.0 (adelboden_fec3) on the s12 layout; equal to v02's,24.0,87.3,259.1,0,9.6 (FF),,,,views within 0.05 ps of s12; relock 100 rows latency 86
r26,8c417a0,finish adelboden_fec3 (held-register gates for LINKS > 2; the flow's timing and the project's clock report),47.0,93.3,256.3,0,9.6 (FF),,0 router violations,12181,79567 placed; clk_f insertion 293.0 to 345.7 ps at SS; 71956 synthesized
r28,fde8b20,finish from release 2.0's placed database (macro input nets padded once at the tree stage only; 535 macro-input hold buffers at a median 52.1 ps; flow's timing on the extracted SPEF),51.5,82.2,224.0,0,9.5 (FF shift),,0 router violations,12324,1288 hold buffers
r28,17239ff,finish from release 2.0's placed database and sign-off slack and electrical PASS (macro input nets padded once at the tree and global route; 479 macro-input hold buffers at a median 34.1 ps),53.3,81.8,218.2,0,9.8 (FF func and shift),,0 router violations,12318,1227 hold buffers
r29,4a176b5,finish adelboden_fec3 with 120 spare groups (sign-off slack and electrical PASS; cell area 91.2 um2 over its goal; not signed off),33.5,65.0,219.8,0,9.6 (FF func and shift),,0 router violations,12421,82830 placed with 960 spare cells
r27 1,working state,tree stage of adelboden_fec3 with a clock trunk (taps at the thirds; gates beside them),,,,,,,,,clk_f 199.6 to 487.1 ps and clk_h 363.4 to 478.6 ps at the tree stage (SS); set aside
r27 2,working state,tree stage with the trunk (taps half way; divider roots; trunk nets as clock nets),,,,,,,,,clk_f 147.3 to 380.3 ps and clk_h 289.2 to 444.5 ps at the tree stage; set aside
r27 3,working state,tree stage with the trunk (gate copies by sixth of the die; balanced; make clock-trunk-trial),,,,,,,,,clk_f 295.3 to 359.0 / clk_h 331.0 to 400.0 / clk_q 325.3 to 357.0 ps after balancing with 143 delay cells; 898 tree cells; set aside
r27 3F,working state,cts adelboden_fec3 with try 3 in the flow (delay cells shared at the taps),26.8,17.1,135.4,0,0.7 (FF func),,,,clk_f to 418.7 and clk_h to 419.6 ps at the tree stage; 1443 hold buffers at the tree stage against 1013; set aside
r27 4,working state,tree stage with the trunk (taps at their loads; balanced),,,,,,,,,clk_f 310.5 to 396.0 / clk_h 367.6 to 457.8 ps after balancing; set aside
r27 5,8c417a0,finish adelboden_fec3 with the held-register gates and the tree builder's own tree (5 threads),47.0,93.3,256.3,0,9.6 (FF),,0 router violations,12181,clk_f 293.0 to 345.7 / clk_h 297.9 to 338.4 / clk_q 303.6 to 328.5 ps at SS; tree cells on the solver fence's edge
r27 6,working state,tree stage with every gate output but the held-register gates' given to the builder (-clk_nets),0.8,0.2,132.6,0,-4.9 (FF func),,,,registers of clk_f 335.7 ps and of clk_h 277.5 ps apart at the tree stage; set aside
r27 7,working state,finish adelboden_fec3 with tree cells moved into their fences and the macro clock gates driving their pins as ICGx8DC,43.9,103.6,220.2,0,9.6 (FF),,0 router violations,,clk_f 285.3 to 324.1 / clk_h 277.7 to 347.4 ps at SS; 148 ps of slew on a macro clock pin; set aside
r27 8,working state,finish adelboden_fec3 with tree cells moved into their fences (kept) and the ECO's setup targets,39.7,82.2,253.8,0,9.5 (FF),,0 router violations,12217,clk_f 287.7 to 326.4 / clk_h 281.6 to 322.3 / clk_q 298.9 to 326.3 ps at SS
s15,bd50de8,whole sign-off PASS of adelboden_fec3 release 2.1 rebuilt from an empty build in the project checkout (--record; 29 checks passed; lock 3 of 3; goals 6 of 6; 13 faults); own checks pass,40.4,83.8,256.2,0,9.8 (FF func) 8.4 (FF shift),,0 (DRC and LVS pass),12218,80032 placed; 952 hold buffers; 64.11 mW; clk_f 287.7 to 326.4 ps at SS
s17,bd50de8,whole sign-off PASS of adelboden_fec from the same commit (not recorded; 30 checks passed; goals of release 1.1; 13 faults; record 18 of 18 within 2% of 1.1's),26.6,,,0,10.0 (FF func and shift),,0 (DRC and LVS pass),8356,55901 placed; 43.01 mW
v04,bd50de8,views of release 2.1 (adelboden_fec3) on the s15 layout,40.4,83.8,256.2,0,9.8 (FF func) 8.1 (FF shift),,,,views within 0.3 ps of s15
s16,587b7bb,release run of adelboden_fec3 release 2.1: SIGNOFF PASS with 30 checks passed and nothing open (record 18 of 18; goals; 13 faults),40.4,83.8,256.2,0,9.8 (FF func) 8.4 (FF shift),,0 (DRC and LVS pass),12218,80032 placed
e01,3a6a1d7,metal-only step on release 2.1's layout with smoke (7 rows) buffer (3) and chain (119) tables: no router violation; V4 and up; cells and fill unchanged; sign-off routing check passes,,,,,,,0 router violations,,97 nets changed by the chain table
r30,ab40d1e,release 2.1's routed database rebuilt from tag v2.1 and from this job's commit in clean clones: one DEF digest (9ee10f03) with the project checkout's,39.7,85.3,257.0,0,9.8 (FF),,0 router violations,12218,80032 placed
r31,b0aedd0,counter hold mapped onto 2.1's nets and spares: 258 table rows; 68 spare cells in 18 groups; logic check against the patched RTL passes and fails on damaged tables; 147 nets counted before the run,,,,,,,,,
r32,453a176,make finish LEVEL=adelboden_fec3_eco1: metal fix routed on M2 to M4 with V4 to M7 and every cell unchanged; 147 nets changed; masks V1 to M4,39.7,61.4,257.0,0,9.8 (FF func) 9.7 (FF shift),,0 router violations; 0 in 194 rule-check areas,12218,80032 placed; 68 spare cells in use
s18,9ab6e8e,whole sign-off PASS of adelboden_fec3_eco1 release 2.2 in the project checkout (--record; 30 checks passed; lock 2 of 2; goals 10 of 10 with cells added/removed/moved 0 and nets_rerouted 147; frozen 14 of 14; 15 faults); own checks pass,40.4,61.6,256.2,0,9.8 (FF func) 7.5 (FF shift),,0 (DRC and LVS pass),12218,80032 placed; 952 hold buffers; 64.12 mW; IR 0.61%
v05,530dabf,views of release 2.2 (adelboden_fec3_eco1) on the s18 layout: LEF pins identical to v04; views within 0.7 ps of s18,40.4,61.6,256.2,0,9.8 (FF func) 7.9 (FF shift),,,,views within 0.7 ps of s18
s19,530dabf,release run of adelboden_fec3_eco1 release 2.2: SIGNOFF PASS with 31 checks passed and nothing open (record 18 of 18; goals 10 of 10; frozen; 15 faults); tag v2.2,40.4,61.6,256.2,0,9.8 (FF func) 7.5 (FF shift),,0 (DRC and LVS pass),12218,80032 placed
s20,530dabf,whole sign-off PASS of adelboden_fec3 release 2.1 from the release 2.2 commit (not recorded; 30 checks passed; record 18 of 18 against s15; goals 6 of 6; 13 faults),40.4,83.8,256.2,0,9.8 (FF func) 8.4 (FF shift),,0 (DRC and LVS pass),12218,80032 placed
r33,b25c71e,release 2.1's routed database timed with the 25G constraints (make wall): 6 clk_f endpoints fail (codeword lock slip and Chien/Forney power stage); clk_h and clk_q internal paths listed for the first time,-6.5,39.1,210.8,-24.6,9.8 (FF),,,12218,80032 placed
r34,86d5d96,first layouts of adelboden_fec3_25g at 775.8 ps: g1 (RVT clock tree) clk_f insertion 362.9 ps fails 350; g2 (LVT clock tree) 273.6 ps with 33.8 ps skew,37.1,47.9,223.6,0,9.8 (FF func) 9.8 (FF shift),0,,,81368 placed; 980 hold buffers; SLVT 4.2%
r35,dcf0223,"function of adelboden_fec3_25g: bench 15 of 15 at 775.8 ps with the grade bench (at 1 ps precision the workload run failed); coverage 98.78% lines, 96.51% branches; mutants 30 of 30 and 17 of 20, three survivors argued, the reserve one proved; hold run 16 of 16 on 2.2 and 25G synthesized and final, fails on 2.1 final",,,,,,,,,
s21,8a81323,whole sign-off PASS of adelboden_fec3_25g release 3.0 in the project checkout (--record; 29 checks passed; lock 3 of 3; goals 6 of 6; 15 faults with P1 pin moved and L5 period 822); own checks pass; a clean clone rebuilds the same 25G DEF and 2.1 and 2.2 DEFs and netlists,41.8,52.4,219.7,0,9.8 (FF func) 9.6 (FF shift),0,0 (DRC and LVS pass),12312,81368 placed; 980 hold buffers; 66.17 mW; IR 0.67%
s23,8a81323,release run of adelboden_fec3_eco1 release 2.2 from the release 3.0 files: SIGNOFF PASS with 31 checks passed and nothing open (record against s18; not recorded),40.4,61.6,256.2,0,9.8 (FF func) 7.5 (FF shift),,0 (DRC and LVS pass),12218,80032 placed
v06,8a81323,views of release 3.0 (adelboden_fec3_25g) on the s21 layout: LEF pin blocks equal to v04's (make views-pins); views within 0.6 ps of s21,41.8,52.4,219.7,0,9.8 (FF func) 9.1 (FF shift),,,,views within 0.6 ps of s21
s22,4fb21bb,release run of adelboden_fec3_25g release 3.0 on the layout rebuilt from 4fb21bb (final DEF 0832d6c3 as in s21): SIGNOFF PASS with 30 checks passed and nothing open (record 18 of 18; goals 6 of 6; 15 faults); tag v3.0,41.8,52.4,219.7,0,9.8 (FF func) 9.6 (FF shift),0,0 (DRC and LVS pass),12312,81368 placed
r36,b431fd9,"layouts of every level with the receive verdict from the register length (make finish, 4 threads a level): adelboden_fec3_eco1 12,296 um2 of cells, adelboden_fec3 12,346 (over its goal of 12,330), adelboden_fec3_25g 12,347, adelboden_fec 8,358; spare groups kept inside their columns; ECO hold aim 11.0 ps",,,,,,,,12296 (eco1) 12346 (fec3) 12347 (25G) 8358 (two links),
s24,22b87fb,"whole sign-off of adelboden_fec3_eco1 with the verdict flag found in the solver: every check passed but the goals (cell area 12,344 against 12,330); layout replaced",35.3,,,0,9.6 (FF func),,0 (DRC and LVS pass),12344,
s25,ea6eef4,"release 2.2 metal revision rebuilt at its commit (same final DEFs as r30 and s18) with the frozen check excepting only the three hold flip-flops: SIGNOFF PASS with 30 passed, frozen 14 of 14, faults 15 of 15, record 18 of 18 (lock not applicable outside the project folder)",40.4,61.6,256.2,0,9.8 (FF func) 7.5 (FF shift),,0 (DRC and LVS pass),12218,80032 placed
s26,b431fd9,"whole sign-off of adelboden_fec3_eco1 (--record): SIGNOFF PASS, 29 passed, faults 14 of 14, goals 6 of 6; own checks and hold run 8 of 8 pass",49.4,85.2,220.7,0,11.0 (FF func) 10.4 (FF shift),0,0 (DRC and LVS pass),12296,80584 placed
s27,b431fd9,"whole sign-off of adelboden_fec3_25g (--record): SIGNOFF PASS, 29 passed, faults 15 of 15, goals 6 of 6; own checks and hold run 8 of 8 pass",35.1,56.9,220.4,0,11.0 (FF func) 11.0 (FF shift),0,0 (DRC and LVS pass),12347,81530 placed
s29,b431fd9,"whole sign-off of adelboden_fec3 (--record): SIGNOFF OPEN, 28 passed, goals open on cell area 12,346 against 12,330 (signoff/pending); own checks pass",30.9,79.4,253.3,0,11.1 (FF func) 11.1 (FF shift),0,0 (DRC and LVS pass),12346,81592 placed
s28,b431fd9,"whole sign-off of adelboden_fec (--record): SIGNOFF PASS, 29 passed, faults 13 of 13, goals 6 of 6, mutants 27 of 30 and 17 of 20 with six survivors; own checks pass",28.2,88.5,201.5,0,11.4 (FF func) 11.4 (FF shift),0,0 (DRC and LVS pass),8358,56101 placed
v07,b431fd9,views of adelboden_fec3_eco1 on the s26 layout: LEF pin blocks equal to release 2.1's (make views-pins); views within 0.3 ps of s26,49.4,85.2,220.7,0,11.0 (FF func) 10.7 (FF shift),,,,
v08,b431fd9,views of adelboden_fec3_25g on the s27 layout: LEF pin blocks equal to release 2.1's; views within 0.1 ps of s27,35.1,56.9,220.4,0,11.0 (FF func) 11.0 (FF shift),,,,
v09,b431fd9,views of adelboden_fec3 on the s29 layout: LEF pin blocks equal to release 2.1's; views within 0.1 ps of s29,30.9,79.4,253.3,0,11.1 (FF func) 11.1 (FF shift),,,,
v10,b431fd9,views of adelboden_fec on the s28 layout; views within 0.1 ps of s28,28.2,88.5,201.5,0,11.4 (FF func) 11.4 (FF shift),,,,
r37,202674f,"layouts of every level with the clock tree evened out after the tree builder (make finish, 3 threads a level): adelboden_fec3 12,300.7 um2 of cells (12,346 in r36, goal 12,330), adelboden_fec3_eco1 12,310.4, adelboden_fec3_25g 12,347.0, adelboden_fec 8,370.6; hold cells 1,291, 1,119, 1,238 and 739",,,,,,,,12301 (fec3) 12310 (eco1) 12347 (25G) 8371 (two links),
s30,202674f,"whole sign-off of adelboden_fec3 (--record): SIGNOFF PASS, 29 passed, faults 13 of 13, goals 6 of 6, mutants 30 of 30 and 17 of 20; own checks pass",34.6,98.6,254.7,0,11.1 (FF func) 11.1 (FF shift),0,0 (DRC and LVS pass),12301,81179 placed
s31,202674f,"whole sign-off of adelboden_fec (--record): SIGNOFF PASS, 29 passed, faults 13 of 13, goals 6 of 6, mutants 28 of 30 and 17 of 20 with five survivors; own checks pass",32.2,60.4,210.7,0,11.1 (FF func) 11.1 (FF shift),0,0 (DRC and LVS pass),8371,56194 placed
s32,202674f,"whole sign-off of adelboden_fec3_eco1 (--record): SIGNOFF PASS, 29 passed, faults 14 of 14, goals 6 of 6; own checks and hold run 8 of 8 pass",38.8,88.2,274.5,0,10.8 (FF func) 10.8 (FF shift),0,0 (DRC and LVS pass),12310,81030 placed
s33,202674f,"whole sign-off of adelboden_fec3_25g (--record): SIGNOFF PASS, 29 passed, faults 15 of 15, goals 6 of 6; own checks and hold run 8 of 8 pass",35.1,56.9,220.3,0,11.0 (FF func) 11.0 (FF shift),0,0 (DRC and LVS pass),12347,81526 placed
v11,202674f,views of adelboden_fec3 on the s30 layout: LEF pin blocks equal to release 2.1's (make views-pins); views equal to s30's worst slacks within 0.1 ps,34.6,98.6,254.7,0,11.1 (FF func) 11.1 (FF shift),,,,
v12,202674f,views of adelboden_fec on the s31 layout; views equal to s31's worst slacks within 0.1 ps,32.2,60.4,210.7,0,11.1 (FF func) 11.1 (FF shift),,,,
v13,202674f,views of adelboden_fec3_eco1 on the s32 layout: LEF pin blocks equal to release 2.1's; views equal to s32's worst slacks within 0.1 ps,38.8,88.2,274.5,0,10.8 (FF func) 10.8 (FF shift),,,,
v14,202674f,views of adelboden_fec3_25g on the s33 layout: LEF pin blocks equal to release 2.1's; views equal to s33's worst slacks within 0.1 ps,35.1,56.9,220.3,0,11.0 (FF func) 11.0 (FF shift),,,,
