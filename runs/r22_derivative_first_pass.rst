r22: first full pass of the derivative and its clock trees
==========================================================

The derivative went from the p5 placement of r21 through scan, clock trees, routing, the ECO stage and GDS in
the flow at 8 threads (28 minutes), and the whole sign-off ran on it (s08). Two misses of that pass came from the
clk_f tree. The clock gates and the leaf clusters were changed for the derivative alone, and the layout was
built again twice from the floorplan (p2, p3). The whole sign-off of p3 is s09.

First full pass
---------------

Worst slack per clock in the flow's reports, setup at SS and hold at FF in functional mode and hold at FF in
shift mode, the routed stages on the parasitics extracted from their DEF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup clk_f / clk_h / clk_q
     - hold func
     - hold shift
   * - placement (ideal clocks)
     - -30.9 / 17.8 / 278.5
     - -8.6 (31 ends)
     - -8.6 (31 ends)
   * - clock tree
     - 32.2 / 54.1 / 172.3
     - -9.8 (186 ends)
     - -18.5 (259 ends)
   * - global route
     - 28.3 / 48.8 / 134.0
     - -22.5 (167 ends)
     - -32.6 (251 ends)
   * - detailed route and fill
     - 41.4 / 58.1 / 137.3
     - -14.8 (SS, 2 ends), -9.5 (54 ends)
     - -13.7 (102 ends)
   * - ECO
     - 41.4 / 58.1 / 137.3
     - 9.7
     - 9.7

The ECO added 186 cells and resized 106, with no router violation. The global route had 78 overflowing edges
(r21). 1,837 hold buffers were placed (1,328 after the tree, 323 on the global routes, 186 in the ECO), against
881 in the two-link release 1.1; the derivative's hold repair was not studied further.

The sign-off (s08, 95 minutes at 4 jobs) passed 26 checks, slack, electrical, power grid, IR drop, DRC, LVS,
equivalence, crossings, gate-level simulation, mutants, coverage and goals among them, and failed two::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.319 ps (at most 60), u_fec.gen_link[2].u_rx_pma_gearbox.window[130]$_DFFE_PP_/CLK; 106 of 14273 pins over
    ERROR faults       12 of 13 items passed
            error R2_weak_macro_clock_gate: the command fails without the fault

The R2 fault's command is the project's clock report, which failed on the clean copy as well::

    FAIL clock clk_f sinks 8974 min 297.2 max 361.0 skew 63.8 (limits 350 and 80)

The other project checks passed on this layout: the floorplan check (15 of 15), the scan shift through the 16
chains of 889 or 890 flip-flops, the four-state reset test (1,890 data words, no unknown control output), the
clock checks, and the reset and relock report with 100 rows on the RTL and on the final netlist and the latency
86 in every row. SLVT was 3.8% of 82,069 cells.

Clock trees
-----------

All 606 clk_f sinks later than 345 ps lay in link 2's south column (x 121 to 128 um, y 14 to 24 um), behind
link 2's clk_f gate, which the placer had put at the notch's inner corner between that column and link 2's
units above the notch. The tree builder balances the clk_f leaves against the divided trees, which start behind
the divider's gates, and every clock gate stood at the ICGx4 of the RTL, because the flow's dont-use list was
synthesis's, which keeps every clock gate out. The leaves drove up to 64 sinks, and in link 2's crowded south
column (the global route's tightest spot is at its west edge) they reached 147 ps of slew at SS, 71 ps at TT.

Tree trials on the same placement, each the flow's clock tree stage without the repairs that follow it:

.. list-table::
   :header-rows: 1

   * - trial
     - clock gates
     - leaves
     - tree latency clk_f (ps)
     - largest slew at a register (ps)
   * - p1, the first full pass
     - ICGx4 fixed
     - 64 sinks
     - 303.2 to 374.9
     - 146.8
   * - p2
     - ICGx4 and up
     - 64 sinks
     - 317.0 to 364.5
     - 156.1
   * - x1, p2 without skew on purpose
     - ICGx4 and up
     - 64 sinks
     - 317.0 to 364.5
     - 156.1
   * - x2, p2 with a sink slew limit of 70 ps (50 ps gave the same)
     - ICGx4 and up
     - 64 sinks
     - 306.1 to 352.5
     - 121.5
   * - x5, p3
     - ICGx4 and up
     - 32 sinks
     - 303.1 to 347.1
     - 102.4

The derivative's layout may now size the instantiated clock gates from ICGx4 up, so that a gate
on a macro clock pin stays ICGx4 or stronger as review row R2 asks, and its leaves drive at most 32 sinks. The tree then took the divider's gates and most link gates to ICGx8DC. The two-link block keeps both
settings of its release.

The project's clock report after routing, at SS and FF without derates:

.. list-table::
   :header-rows: 1

   * - layout
     - clk_f
     - clk_h
     - clk_q
     - worst crossing skew
   * - p1, SS
     - 297.2 to 361.0
     - 294.5 to 320.1
     - 297.2 to 324.1
     - 66.4 (clk_q to clk_f)
   * - p2, SS
     - 300.4 to 341.8
     - 297.9 to 328.3
     - 304.1 to 321.9
     - 41.1 (clk_f to clk_h)
   * - p3, SS
     - 288.0 to 333.7
     - 290.1 to 326.0
     - 304.6 to 321.2
     - 46.2 (clk_h to clk_f)
   * - p3, FF
     - 149.4 to 186.5
     - 160.9 to 186.1
     - 158.4 to 176.1
     - 33.6 (clk_h to clk_f)

p3 in the flow's reports after the ECO (245 cells added, 158 resized, no router violation): setup at SS 23.5,
87.5 and 259.4 ps on clk_f, clk_h and clk_q, hold at FF 9.6 ps in both modes. Its faster clock gates left less
hold to repair: 1,327 hold buffers (1,013 after the tree, 69 on the global routes, 245 in the ECO) against
1,837 in p1. The worst clk_f setup path now runs inside link 1's codeword buffer (write_address to
write_select, 24.0 ps), and the project's other checks pass on p3: the floorplan check (15 of 15, utilization
52.1%, south band 52.0% and solver region 53.9% of row area), the scan shift, the reset and relock report (100
rows on the RTL and on the final netlist, latency 86 in each), and 4.4% SLVT of 81,666 cells.

The whole sign-off of p3 (s09, 74 minutes at 4 jobs) passed with every planted fault::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       13 of 13 items passed
    SIGNOFF PASS adelboden_fec3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - s08 (p1)
     - s09 (p3)
   * - setup slack, SS (ps)
     - 42.4
     - 24.0
   * - hold slack, FF (ps)
     - 9.7
     - 9.6
   * - clock slew at the registers, TT (ps, at most 60)
     - 71.3
     - 50.7
   * - clk_f insertion at SS, project's clock report (ps, at most 350)
     - 361.0
     - 333.7
   * - cell area (um2)
     - 12,303
     - 12,329
   * - workload power at TT (mW)
     - 66.33
     - 66.91
   * - static IR drop
     - 0.99%
     - 1.22%
   * - verdict
     - FAIL (clocks, faults)
     - PASS

The derivative's RTL needed no change after the transport stages of r21, so its RTL freeze is at commit
9af7d39, which holds that RTL. The runs of this record were made on working states that were not kept in the
history. The committed files rebuild the p3 layout exactly, and its whole sign-off was repeated on them as s10
(runs/s10_rebuild_both_levels.rst), with the same figures.

Not studied in this pass: link 1's transmit chain east of the solver region (r21). The 1,327 hold buffers are
classed against the two-link block's in s10.
