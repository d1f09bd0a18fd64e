r12: the routed block
=====================

r12 is r11 with the functional-mode scan port delays back on the ideal clk_f edge. It is the layout of record:
the die is 205.2 x 102.6 um, and placement starts at 51.7% of the L-shaped core. The south band holds each link's
PMA gearboxes, codeword lock, syndromes and RS encoder in a column 25.4 um high, and the band and the rest of the
core came out at 52.0% and 54.9% of their row area after placement.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - clk_f
     - clk_h
     - clk_q
   * - placed, slow, ideal clocks
     - 0.4
     - 106.2
     - 296.6
   * - after the tree, slow
     - 36.2
     - 62.6
     - 149.6
   * - global route, slow
     - 25.0
     - 65.3
     - 149.8
   * - routed, slow, the flow's extraction
     - 75.2
     - 88.3
     - 267.6
   * - sign-off, func, slow
     - 43.0
     - 80.7
     - 157.6
   * - hold, routed, fast, the flow's extraction
     - 1.6
     - 2.5
     - -3.3 (one endpoint)
   * - hold, sign-off, func, fast
     - 7.4
     - 9.2
     - 10.3

Sign-off passed its timing and electrical groups on this layout, in both modes (shift mode: 311.6 ps of setup and
7.4 ps of hold slack). Global routing ended without overflow, with two gcell edges one track over the adjusted
capacity, and detailed routing left no violation.

The project's clock report, read on the final DEF and SPEF without derates, passed at both corners:

.. list-table::
   :header-rows: 1

   * - SS (FF), ps
     - insertion
     - skew
     - launch to capture, worst crossing
   * - clk_f
     - 264 to 288 (137 to 161)
     - 23.5 (24.5)
     - clk_f to clk_h 46.5 (30.5)
   * - clk_h
     - 256 to 276 (138 to 151)
     - 19.6 (12.9)
     - clk_h to clk_f 36.6 (22.2)
   * - clk_q
     - 271 to 284 (143 to 154)
     - 12.5 (11.0)
     - clk_q to clk_f 37.1 (22.4)

The flow's own timer puts the same tree 60 to 90 ps earlier (170 to 212 ps at SS), so insertion is judged by the
report. The macro clock pins arrive inside the span of their buffers' registers in both views.

The block has 58,324 standard cells besides 3,350 taps and the fill, with 4,161 hold buffers. 2.8% of the cells
are SLVT, 24.5% LVT and the rest RVT.

The 16 scan chains hold 552 or 553 flip-flops on clk_f (10 chains), 642 or 643 on clk_h (5) and 320 on clk_q (1).
Chains 1, 3, 5, 7, 9, 12 and 14 have odd length, so their scan outputs are inverted.

The scan shift test of the final netlist read the chain table and compared 16,543 bits over the 16 chains with no
failure. With chain 0 marked inverted in a copy of the table it failed at once, as it should.

A rebuild from a clean build folder (``make clean finish``) gave the same slacks, cell counts and chains.

Not checked here: the whole sign-off (routing, DRC, LVS, power, IR drop, clocks and the rest) and the project's
clock and crossing-skew report.
