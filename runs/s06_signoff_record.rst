s06: whole sign-off of release 1.1's layout
===========================================

A clean clone of commit 20d8c85 was built to GDS and signed off with ``make signoff SIGNOFF_ARGS="--record -j 4"``,
which runs the sign-off command and then the project's own checks. The clone sat beside the locked limits, so
the lock check ran too. The rebuilt layout has the same DEF and netlist checksums as r18 E5 in the working tree.
Synthesis took 50 s, the flow to GDS with the ECO 10 minutes on 8 threads, the sign-off 55 minutes and the own
checks 4; the whole command took 71 minutes. runs/signoff.csv was renewed from this run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  slack        42 of 42 items passed, 893 s
   PASS  clocks       16 of 16 items passed, 1623 s
   PASS  gatesim      24 of 24 items passed, 2224 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 798 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adelboden_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The structure check passes with the two lock-up latches listed under [[allow]]. The goals include the two new
ones, cell area at most 8,470 um2 (8,224.6) and workload power at most 44.06 mW (42.90). The own checks passed:
``XSTATE PASS``, the scan shift through all 16 chains (16,543 bits, no failure), ``DECODE PASS``, ``CLOCKS PASS``
for divider_start, divider_upset and disabled_gates, the clock report at SS and FF with no failure, an SLVT share
of 3.4% of 55,194 cells, and the floorplan check with 11 of 11 items.

Release 1.0 against 1.1
-----------------------

Release 1.0's figures come from s05 and its records (r17 for hold buffers, v01 for the clock report); 1.1's
from s06 and make hold-report, make worst-paths, make clock-report and make power-table on its layout (r18,
r19, r20). Slack in ps; worst setup per clock at SS and worst hold per mode at FF equal the sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers: first scan input, inner scan link, within one clock, crossing, macro input, port
     - 73, 1,251, 11, 704, 888, 778
     - 19, 43, 3, 15, 499, 302
   * - hold buffers, total
     - 3,705
     - 881
   * - placed cells
     - 58,280
     - 55,194
   * - cell area (um2, goal at most 8,470)
     - 8,469.8
     - 8,224.6
   * - workload power at TT (mW, goal at most 44.06)
     - 44.06
     - 42.90
   * - clock network, registers, combinational, macros (mW)
     - 4.68, 13.58, 5.93, 19.87
     - 4.62, 12.82, 5.60, 19.87
   * - leakage (mW)
     - 1.59
     - 1.59
   * - worst setup, func SS: clk_f, clk_h, clk_q
     - 17.1, 86.8, 179.5
     - 30.7, 96.8, 282.7
   * - worst hold, FF: func, shift
     - 8.0, 2.7
     - 9.6, 9.0
   * - worst setup, shift SS
     - 187.9
     - 254.4
   * - insertion, SS (max): clk_f, clk_h, clk_q
     - 318, 308, 314
     - 282.5, 284.7, 289.1
   * - insertion, FF (max): clk_f, clk_h, clk_q
     - 174, 170, 174
     - 162.8, 155.0, 159.1
   * - skew, SS: clk_f, clk_h, clk_q
     - 23.4, 21.0, 16.4
     - 16.1, 20.6, 15.7
   * - skew, FF: clk_f, clk_h, clk_q
     - 23.2, 14.1, 17.9
     - 29.6, 14.2, 16.3
   * - worst crossing skew, SS and FF
     - 40.9, 19.6
     - 41.4 (clk_q to clk_f), 20.3 (clk_f to clk_h)
   * - SLVT share
     - 1.8%
     - 3.4%
   * - static IR drop, worst rail
     - 0.81%
     - 0.90% (VSS, 6.3 mV)
   * - wire length (um)
     - 302,404
     - 285,147
   * - longest scan chain (flip-flops)
     - 643
     - 567
   * - flow to GDS, 8 threads; sign-off with -j 4
     - 7 min 55 s; 52 min
     - 10 min; 55 min

No margin of 1.0 was spent: every worst setup slack per clock at SS and the worst hold of each mode at FF is at
release 1.0's figure or better. The worst crossing skew at SS rose by 0.5 ps, the clk_f skew at FF by 6.4 ps, the
SLVT share by 1.6 points and the IR drop by 0.09 points, each far inside its limit (80 ps, 80 ps, 25%, 3%).

Not checked here: the flow's routed timing against sign-off path by path; only the worst slacks were compared
(30.7 against 30.66 ps setup, 9.6 against 9.62 ps functional hold).
