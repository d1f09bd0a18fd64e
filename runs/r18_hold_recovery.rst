r18: hold buffers recovered at their causes
===========================================

The classes of r17 were taken one at a time, each change judged at the clock tree and global-route stages and
then routed. Every run started from the same synthesized netlist and outline, with the flow at 8 threads.
E1 to E3 were working-tree runs, E4 is commit 6bef2e7 and E5 is commit 20d8c85; the whole sign-off s06 rebuilt
E5 from a clean checkout.

Changes
-------

E1, margins. The repairs after the tree and on the global routes aimed 3 ps above the constraints instead of
10 ps, and pad only the ends that miss that aim (the stock repair also padded ends that met it narrowly, which
r17 shows as 1,641 margin-only buffers). The 3 ps rests on the agreement of the flow's routed timing with
sign-off, 1.4 ps of hold on r14 (r15), and on the ECO, which repairs hold on the extracted routes. The -40 ps
minimum input delay on scan_in went: it covered the damage of detailed routing before there was an ECO, and
left the first scan inputs at 60 ps. The kit's hold buffers (HB1xp67 to HB4xp67, RVT and LVT) were freed for
hold repair alone, where BUFx2 and BUFx4 had been the only choice.

E2, scan chains. The chains were stitched again as sixteen chains of 566 or 567 flip-flops, the domains taken
in turn in strips from west to east, with a lock-up latch (DLLx1) where chains 9 and 15 pass from one clock tree
to the next. After the tree, flow/scan_order.tcl takes each segment leaf net by leaf net of the tree, from the
latest clock arrival to the earliest in 10 ps bands, nearest leaf first, and moves each latch's clock to the
leaf of the flip-flop that now launches into it (review row H1). A shift path thus runs from a later-clocked
flip-flop to an earlier-clocked one, which gives hold the difference, and avoids the opposite step, which takes
it away: in r17 every scan link that needed hold cells captured 4 to 35 ps later than it launched.

E3, RVT flip-flops. After the tree, 8,301 of the 9,057 scan flip-flops became RVT, where every path through
them keeps its clock's worst slack of release 1.0 with both ends swapped and 20 ps more (75, 145 and 240 ps
for clk_f, clk_h and clk_q). The RVT flip-flop launches about 8 ps later at FF, which spares hold cells, and
takes about 5% less energy an edge at TT.

E4, macro inputs. Their repair had aimed 20 ps above the constraints, because an early comparison had read
hold at the macro ports 15 ps shorter after extraction than in the estimates. That comparison was made while
the flow's routed reports had no wire parasitics (r15). On E3, per macro input pin, the extracted hold came out
within 4 ps below the estimate after the tree on 95% of the 696 pins (median 3.3 ps above), and up to 41 ps
below on a few pins whose hold cells later repairs resized. The extra went to 10 ps.

E5, ECO aim. With 3 ps before routing, the worst functional hold at FF fell from release 1.0's 8.0 ps to 3.2
ps, and 20 functional and 59 shift endpoints lay below 8 ps. The ECO's aim went to 9.5 ps, 8.0 ps and the 1.4
ps by which the router reads hold above sign-off. It added 52 cells and resized 30, with no router violation.

Results
-------

Hold buffers are the cells named by hold repair in the DEF of each stage; slack in ps from the flow's reports,
setup at SS and hold at FF, routed stages on the SPEF of their DEF.

.. list-table::
   :header-rows: 1

   * - run
     - after tree
     - after global route
     - final
     - setup clk_f / clk_h / clk_q
     - hold func / shift
   * - release 1.0 (r16)
     - 2,847
     - 3,705
     - 3,705
     - 16.6 / 86.3 / 181.8
     - 8.5 / 4.1
   * - E1 margins, hold cells
     - 1,116
     - not routed
     -
     -
     -
   * - E2 chains and order
     - 871
     - 947
     - 952
     - 22.4 / 73.6 / 304.9
     - 3.7 / 3.2
   * - E3 RVT flip-flops
     - 774
     - 821
     - 823
     - 28.5 / 96.1 / 285.6
     - 3.2 / 3.2
   * - E4 macro extra 10 ps
     - 759
     - 829
     - 832
     - 27.4 / 97.4 / 284.7
     - 3.2 / 3.2
   * - E5 ECO aim 9.5 ps
     - 759
     - 829
     - 881
     - 27.4 / 97.4 / 284.7
     - 9.6 / 9.6

E2 took the scan-input hold cells after the tree from 1,121 to 65 (a count by the scan inputs that each chain
of hold cells reaches). The sign-off checks slack, electrical, clocks, structure, crossings and equiv passed on
E3 (setup 30.4 ps, hold 3.3 ps), and its workload power was 42.91 mW against 44.06.

make hold-report on E5:

.. code-block:: text

   hold buffers 881, endpoints served 815, sinks reached through logic 147
     stage clock tree (4_cts): 759
     stage global route (5_1_grt): 70
     stage detailed route/fill (5_3_fillcell): 0
     stage ECO (final): 52

   slack without hold cells (ps); endpoints: distinct endpoints served by the row's buffers, so an endpoint
   served from two stages counts in both rows
   class                    stage  buffers  margin-only  endpoints    min  median   max  <-30  -30..-20  -20..-10  -10..0  0..3  >=3
   first scan input           cts       13            0         11  -22.3   -14.4  -4.1     0         2         7       2     0    0
   first scan input           grt        4            0          3   -9.2    -7.1  -4.2     0         0         0       3     0    0
   first scan input           eco        2            0          2  -16.7    -7.6   1.4     0         0         1       0     1    0
   first scan input           all       19            0         15  -22.3   -12.5   1.4     0         2         7       5     1    0
   inner scan link            cts       24            1         24  -23.5    -3.8   3.8     0         1         2      18     2    1
   inner scan link            grt        3            0          3   -6.2    -4.3  -1.6     0         0         0       3     0    0
   inner scan link            eco       16            5         16   -1.4     2.2   7.9     0         0         0       2     9    5
   inner scan link            all       43            6         43  -23.5    -1.6   7.9     0         1         2      23    11    6
   within one clock           eco        3            3          3    4.8     5.3   6.5     0         0         0       0     0    3
   crossing between clocks    cts        3            3          3   15.6    16.1  16.5     0         0         0       0     0    3
   crossing between clocks    eco       12           12         12    4.7     7.2   9.9     0         0         0       0     0   12
   crossing between clocks    all       15           15         15    4.7     7.5  16.5     0         0         0       0     0   15
   macro input                cts      436           38        425  -33.0   -13.8  18.6    13       131       111      76     2   92
   macro input                grt       63            2        224  -31.2    -3.5  34.4     4        71        16      31     2  100
   macro input                all      499           40        437  -33.0   -13.6  34.4    13       131       111      76     2  104
   port                       cts      283           14        283  -18.1   -10.1  13.0     0         0       144     111    14   14
   port                       eco       19           19         19    9.9    13.2  15.7     0         0         0       0     0   19
   port                       all      302           33        302  -18.1    -9.8  15.7     0         0       144     111    14   33
   all                        all      881           97        815  -33.0   -10.1  34.4    13       134       264     215    28  161

The remaining cells are needed: the macro inputs (437 endpoints, median -13.6 ps without their cells) and the
input ports (302, median -9.8 ps) launch from registers clocked well before the capture. The 97 margin-only
cells are mostly the ECO's, which lifts ends from 3 to 9.5 ps on purpose. The 43 scan links that still need
cells capture 6 to 44 ps later than they launch after the credit for the shared clock path: they are the steps
between bands and between leaves of one band, which the order cannot avoid.

A tree of small buffers
-----------------------

One run built the tree from BUFx4f, BUFx6f and BUFx8 alone (clock_tree_synthesis -buf_list) on E4. It made
596 clock buffers instead of 341, kept every clock within its limits (insertion at most 263 ps at SS, skew 27 ps,
crossing skew 33 ps) and left 485 hold buffers, but its workload power was 43.01 mW, with the clock network at
4.77 mW against 4.62 on E3. The stock tree was kept, since power is the figure that this release must not
exceed and the hold aim is met without it.

Not done
--------

Hold on the macro inputs met where the shared write data branches was not tried. The repair places the macro
hold cells itself; on E5 its 499 cells serve 437 macro input pins. The flow's routed timing was compared with
sign-off on E3 and s06 only through the worst slacks.
