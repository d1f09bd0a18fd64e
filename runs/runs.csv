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
