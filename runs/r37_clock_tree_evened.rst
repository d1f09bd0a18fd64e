r37: the clock tree evened out before the repairs, and new layouts of every level
==================================================================================

adelboden_fec3's layout of r36 had 12,346 um2 of cells against the three-link goal of 12,330. Its clock tree
stage added 358 um2 to the placed netlist, against 328 at adelboden_fec3_eco1, whose RTL differs by the counter
hold alone. The tree builder reported that its reserve for what cells, legalizing and routing add took up the
whole skew bound of 60 ps, so it built a plain balanced tree, which came out with 304.6 to 371.4 ps of latency
and 66.7 ps of skew by its own estimate.

By the estimate with which the evening step starts, the tree left 89.2 ps of skew on clk_f and between the
sinks of clk_f and clk_h, which data paths join, against the bound of 60 ps; at eco1 the same figure was 68.0 ps.
The hold repair after the tree paid for the difference on the crossings: 773 hold cells at adelboden_fec3
against 480 at eco1 in that stage, most of them on the transmit symbol gearbox's accumulators, the solver's
holding registers and the receive gearbox's windows (r36).

Fix
---

flow/cts_repair.tcl now evens out the builder's tree, with the router's command that tools/eco.mk names, before
anything else is done to it. Each round is kept only where the worst slack does not suffer. The change reaches
every level.

====================  ==============================================  ====================================
level                 rounds (skew between the joined clocks)         kept
====================  ==============================================  ====================================
adelboden_fec3        89.2 ps, round 1 72.4 ps, round 2 72.0 ps       round 1; round 2 undone
adelboden_fec3_eco1   68.0 ps, round 1 74.6 ps, round 2 64.2 ps       both
adelboden_fec3_25g    59.7 ps, round 1 67.9 ps                        none; the tree stays as built
adelboden_fec         45.9 ps, round 1 53.6 ps, round 2 53.0 ps       both (slack better, skew higher)
====================  ==============================================  ====================================

Trials on adelboden_fec3's placement database, judged by the cell area after the tree stage (the placed
netlist is 11,964.6 um2). The tool notes give each trial's options in the router's terms.

==========================================================  ================  ===================================
tree stage                                                  cell area (um2)   note
==========================================================  ================  ===================================
builder's tree, as in r36                                   12,322.6          hold cells 104 + 669 + macro 294
builder with a skew bound of 75 ps, as its report suggests  12,322.6          the same tree
builder that ignores the data paths                         12,312.4          latency 343.0 to 399.7 ps, 28 to
                                                                              38 ps later than the builder's
evening step judged by skew alone                           12,290.2          final layout 12,317.0
evening step judged by the worst slack (kept)               12,276.0          final layout 12,300.7
evening step judged by total slack, or with more rounds     12,276.0          the same tree
==========================================================  ================  ===================================

At eco1, the evening step judged by skew alone kept no round (12,276.5 against 12,276.9 um2), and the step as
kept gave 12,247.4.

Layouts
-------

``make finish LEVEL=... FLOW_THREADS=3 SYNTH_THREADS=3`` for each level, side by side, about 12 minutes each.
Synthesis, floorplan and placement are those of r36 (the three-link levels' placed DEFs were rebuilt on this
machine with r36's final DEF digests, 0188b4f4 and 54c355f3).

===================  ==========  ======================  ======================  ==========================
level                final DEF   cell area (um2)         hold cells              clk_h to clk_f skew, SS
                                 r36 / r37               r36 / r37               r36 / r37
===================  ==========  ======================  ======================  ==========================
adelboden_fec3       6ab7554b    12,346 / 12,300.7       1,591 / 1,291           54.8 / 49.3 ps
adelboden_fec3_eco1  61e97915    12,296 / 12,310.4       1,283 / 1,119           41.8 / 39.3 ps
adelboden_fec3_25g   84d8c324    12,347 / 12,347.0       1,242 / 1,238           36.3 / 36.3 ps
adelboden_fec        59b6c199    8,358.4 / 8,370.6       836 / 739               37.7 / 48.6 ps
===================  ==========  ======================  ======================  ==========================

Cell area is the DEF's standard cells without fill, decap and taps, which equals the sign-off's figure; hold
cells count the kit's hold buffers in the final DEF; the skew is ``make clock-report``'s at SS. Every level stays
under its goal (12,330, 12,950 and 8,470 um2).

eco1 ends 14 um2 higher than in r36 although its tree stage ends 29.5 um2 lower: before the ECO its shift-mode
hold at FF missed at 61 ends by up to 7.1 ps, and the ECO added 690 cells and resized 1,146, 56.3 um2 from the
global routes to the final layout against 16.5 in r36.

The evened trees trade skew within a clock for slack: clk_f skew at SS is 68.8 ps at adelboden_fec3 (50.3 in
r36) and 66.0 ps at eco1 (52.7), inside the 80 ps limit, while the latest clk_f sink comes earlier, at 317.0 ps
(339.3) and 343.4 ps (348.0).

Sign-off
--------

Runs s30 (adelboden_fec3), s31 (adelboden_fec), s32 (adelboden_fec3_eco1) and s33 (adelboden_fec3_25g): ``make
signoff LEVEL=... SIGNOFF_ARGS="--record -j N"`` on the layouts above, with N from 4 to 8 and up to three runs
side by side. The first try of s30 stopped at ``fail pending/cell_area_um2: nothing fails under the pending row``;
the row was removed from signoff/pending and the run started again.

===========================  ==================  ==================  ==================  ==================
figure                       fec3_eco1 (s32)     fec3 (s30)          fec3_25g (s33)      fec (s31)
===========================  ==================  ==================  ==================  ==================
verdict                      PASS, 29 passed     PASS, 29 passed     PASS, 29 passed     PASS, 29 passed
setup, worst, func SS        38.8 ps             34.6 ps             35.1 ps             32.2 ps
setup, shift SS              230.6 ps            207.6 ps            252.7 ps            205.0 ps
hold FF, func / shift        10.8 / 10.8 ps      11.1 / 11.1 ps      11.0 / 11.0 ps      11.1 / 11.1 ps
cell area, goal              12,310 / 12,330     12,301 / 12,330     12,347 / 12,950     8,371 / 8,470
workload power at TT         64.42 mW            64.69 mW            66.40 mW            43.12 mW
static IR drop               0.62%               0.52%               0.67%               0.81%
mutants all / control        30/30, 17/20        30/30, 17/20        30/30, 17/20        28/30, 17/20
planted faults               14 of 14            13 of 13            15 of 15            13 of 13
===========================  ==================  ==================  ==================  ==================

The project's own checks of ``make signoff`` pass on all four (four-state test on RTL and final netlist, scan
shift, decode test, clock checks, clock report, SLVT share, floorplan check 17 of 17 and 14 of 14, reset and
relock report, and the hold run 8 of 8 at eco1 and 25G). The views of each level (v11 to v14) agree with the
sign-off's worst slacks within 0.1 ps, and ``make views-pins`` finds every three-link LEF's 964 pin blocks equal
to those of release 2.1's layout, rebuilt at ea6eef4 with r30's final DEF (9ee10f03).

The two-link draw of mutants leaves five survivors; rtl/clock_divider.v:55 of s28 is caught in this draw. The
three-link survivors are those of earlier releases.

``make hold-report LEVEL=adelboden_fec3``, which stopped on r36's layout, runs on this one: 1,217 hold buffers
serving 1,139 endpoints.

After the sign-off the hook takes the evening command from tools/eco.mk instead of naming it. In a clean clone
of that commit, ``make finish`` of every level gave the same final DEFs (6ab7554b, 61e97915, 84d8c324 and
59b6c199).

Not run: ``make signoff`` as one command over all levels (its parts were run level by level), and a --release
run.
