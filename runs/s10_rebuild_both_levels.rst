s10 and s11: both levels rebuilt from their commits and signed off
===================================================================

The runs of r21, r22 and s09 were made on working states whose commits were not kept. The work they led to is
committed as 98966e4 to ee2f4de, with the derivative's RTL in 9af7d39. A clean clone of ee2f4de was therefore
built to GDS at both link counts and taken through the whole sign-off, so that every figure of the derivative
rests on committed files. The clone sits outside the project's usual parent folder, so the sign-off's lock
check had nothing to compare there; ``signoff lock`` in the project checkout gives LOCK PASS.

Commands, in the clone::

   make signoff LEVEL=adelboden_fec3 SIGNOFF_ARGS="--record -j 4" FLOW_THREADS=8     # s10
   make finish LEVEL=adelboden_fec FLOW_THREADS=6
   signoff run signoff/adelboden_fec.toml -j 4                                        # s11
   make xstate scan-shift decode-test clock-checks clock-report vt-share ci-floorplan LEVEL=adelboden_fec
   make release-equivalence
   make hold-report worst-paths power-table LEVEL=adelboden_fec3
   make hold-report worst-paths power-table LEVEL=adelboden_fec

The derivative's flow took about 10 minutes and its sign-off 64 minutes. The two-link flow took about 10
minutes and its sign-off 42 minutes. Both ran side by side.

Derivative, s10
---------------

s10 gives ``SIGNOFF PASS adelboden_fec3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
record``, with 13 of 13 planted faults caught. The 16 figures that ``--record`` wrote equal those of s09 to the
last digit, and the flow's reports equal those of r22 p3, so the layout of the committed files is the one that
s09 signed off. The project's own checks pass on it: four-state reset test (630 data words on each link), scan
shift (14,252 bits over 16 chains of 889 or 890 flip-flops), decode test (42 of 42 slot phases on every link,
425,304 checks), clock checks, clock report, SLVT share and the floorplan check (15 of 15 items).

.. list-table::
   :header-rows: 1

   * - figure
     - s09 (working state)
     - s10 (ee2f4de)
   * - setup, func SS, clk_f / clk_h / clk_q (ps)
     - 24.0 / 87.3 / 259.1
     - 24.0 / 87.3 / 259.1
   * - setup, shift SS (ps)
     - 209.3
     - 209.3
   * - hold, func and shift FF (ps)
     - 9.6
     - 9.6
   * - cell area (um2), placed cells
     - 12,329.2, 81,666
     - 12,329.2, 81,666
   * - workload power at TT (mW)
     - 66.91
     - 66.91
   * - static IR drop
     - 1.22%
     - 1.22%
   * - hold buffers
     - 1,327
     - 1,327

Two-link block, s11
-------------------

The two-link netlist of ee2f4de has other cells than release 1.1's and the same registers. ``make
release-equivalence`` proves them equal register by register::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

s11 gives ``SIGNOFF PASS adelboden_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels``,
with the outline, cell area and power goals, 13 of 13 planted faults, and the record check (18 of 18) against
release 1.1's recorded figures. It was run without ``--record``, so ``runs/signoff.csv`` keeps release 1.1's
figures. The project's own checks pass on the layout (scan shift 16,543 bits, chains of 566 or 567).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (s06)
     - rebuilt from ee2f4de (s11)
   * - setup, func SS, clk_f / clk_h / clk_q (ps, ``make worst-paths``)
     - 30.7 / 96.8 / 282.7
     - 33.0 / 65.0 / 245.2
   * - setup, shift SS (ps)
     - 254.4
     - 163.9
   * - hold, func FF / shift FF (ps)
     - 9.6 / 9.0
     - 9.6 / 9.6
   * - insertion clk_f / clk_h / clk_q at SS (ps)
     - 283 / 285 / 289
     - 313 / 309 / 314
   * - worst crossing skew at SS (ps)
     - 41.4
     - 40.0
   * - cell area (um2), placed cells
     - 8,224.6, 55,194
     - 8,191.9, 54,690
   * - hold buffers
     - 881
     - 828
   * - workload power at TT (mW)
     - 42.90
     - 42.77
   * - static IR drop
     - 0.90%
     - 0.81%

Every target and goal is met, but the rebuilt block does not keep three of release 1.1's margins. Its worst
clk_h path (rx_symbol_gearbox to detranscoder of link 1) has 65.0 ps where 1.1 had 96.8, its worst clk_q path
(the block reset hold register into a PMA output register) 245.2 ps against 282.7, and its worst shift setup
path (rst_n into a transmit PMA register) 163.9 ps against 254.4. Its trees are about 25 ps longer at SS. The
netlists differ in their combinational cells only, so placement, tree and repair take other paths. A two-link
release 1.2 from these commits would have to recover those margins or state why they were spent.

Hold buffers of the derivative
------------------------------

The two-link rebuild and the derivative were classed by ``make hold-report`` on their final layouts. The
derivative has 1.6 times the buffers, and the two classes that hold nearly all of them grow with the macro and
port counts, which are 1.5 times those of two links:

=======================  ========================  ========================  =====
class                    two links (s11 layout)    three links (s10 layout)  ratio
=======================  ========================  ========================  =====
macro input              397 (33 per macro)        617 (34 per macro)        1.55
port                     330 (0.54 per port)       559 (0.61 per port)       1.69
crossing between clocks  55                        88                        1.60
scan (first and inner)   45                        62                        1.38
all                      828                       1,327                     1.60
=======================  ========================  ========================  =====

Of the derivative's buffers, 1,013 come from the clock tree stage, 69 from global routing and 245 from the ECO
stage (76 in the two-link rebuild). The ECO added 181 of them on ports, 133 of those margin-only. The macro
inputs end at a median 50.2 ps of hold with their hold cells (52.5 ps in the two-link rebuild, 58 ps in
release 1.1), against a need of about 14 ps, so the over-padding of the macro inputs is the same at both link
counts and no cause of its own was found at three links.

Not run or open
---------------

- The lock check of both sign-offs was not applicable in the clone; it passes in the project checkout.
- s11 was not recorded, and the two-link release stays release 1.1 from commit 1dc9d7e.
- CI (``.ci/run`` from a fresh clone of ee2f4de with an empty HOME) gave ``ci: 18 passed, 0 failed`` in 636 s.
  Its mutant draws and coverage equal the final draws of ``runs/b01_bench_links3.rst`` at both link counts.
