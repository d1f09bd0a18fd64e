r29: spare cells for metal fixes
================================

Run r29 builds the three-link block from commit 4a176b5, which is release 2.0's RTL and flow with spare groups
placed after global placement by flow/spare_cells.tcl. Every group holds a NAND2x1, a NOR2x1, an INVx1, a BUFx2,
an AOI22x1, an OAI22x1 and a plain DFFHQNx1, with every input on a TIELOx1 of its own. The count is one group
for every 100 um2 of placed cells, so that any unit holds the seven groups that a fix of a 7-bit counter or of
seven enabled register bits takes (Adelboden-FEC specification, section Spare cells). ``make place`` and ``make
finish`` ran with ``LEVEL=adelboden_fec3 FLOW_THREADS=3``. The placement log gives the share of each area::

    spare groups, south_link0: 8 for 833 um2 of cells
    spare groups, south_link1: 8 for 838 um2 of cells
    spare groups, south_link2: 8 for 834 um2 of cells
    spare groups, solver: 20 for 1973 um2 of cells
    spare groups, north_link0: 17 for 1647 um2 of cells
    spare groups, north_link1: 22 for 2150 um2 of cells
    spare groups, north_link2: 37 for 3631 um2 of cells
    spare groups: 120 with 960 cells, 110.2 um2

The repair after placement leaves the 120 tie nets as they are, because every load on them is dont_touch, and
notes each as a constant output with many pins.

Faults found on the way
-----------------------

The first placement failed the new spares item of the floorplan check::

    FAIL spares: 120 groups of tie+nand2+nor2+inv+buf+aoi22+oai22+dffhqn, 960 cells, 110.2 um2, 1 faults spare_north_link0_6 spreads over 12.26 um

Global placement leaves cells on top of the macros, and the cell nearest the centre of that part of link 0's
column stood on the east stack of link 0. The legalizer put seven cells of the group west of the stack and the
flip-flop east of it. The script now takes the nearest cell whose row from the group's site is free, which
means on a row (rows stop at the macros' halos) and, outside the fences, clear of every region. The widest group
then spans 3.5 um.

On the first finished layout ``make worst-paths`` stopped, because the timer had no parasitics for any of the
2,040 pins of the 120 tie nets, although the extracted SPEF holds those nets::

    Error: worst_paths.tcl, 99 worst paths: 2040 connected nets have no parasitics in .../6_final_extracted.spef

Each tie net carried the name of its tie cell. Under a name of its own (spare_<area>_<index>_low) the report
runs, and the second build gave the same spare sites, stage slacks and ECO counts as the first. How the common name
stopped the annotation was not traced further.

Stages
------

Release 2.0 is the build of s12 (commit e51f70e). The stage figures are the flow's own timing reports, worst
slack in ps of func mode at SS per clock, and the worst hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0, clk_f / clk_h / clk_q
     - r29, clk_f / clk_h / clk_q
     - worst hold at FF in either mode, release 2.0 / r29
   * - placement, ideal clocks
     - -56.9 / 63.7 / 305.9
     - -56.2 / 63.5 / 305.2
     - -8.9 / -8.7
   * - clock tree
     - 19.4 / 57.6 / 215.2
     - 21.0 / 53.4 / 210.0
     - -8.8 / -4.1
   * - global route
     - 11.9 / 76.4 / 226.2
     - 19.0 / 67.8 / 213.9
     - -11.3 / -3.3
   * - routed and filled, before the ECO
     - 23.5 / 87.5 / 259.4
     - 33.1 / 65.4 / 222.0
     - -10.5 / -5.7
   * - final
     - 23.5 / 87.5 / 259.4
     - 33.1 / 65.4 / 222.0
     - 9.6 / 9.6

The sign-off's slack and electrical checks (``signoff run --only slack,electrical``, folder build/so_slack2) pass
on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (s12)
     - r29
   * - setup, func, SS (worst, clk_f)
     - 24.0 ps
     - 33.5 ps
   * - setup, func, SS, clk_h and clk_q (``make worst-paths``)
     - 87.3 and 259.1 ps
     - 65.0 and 219.8 ps
   * - hold, func and shift, FF
     - 9.6 ps
     - 9.6 ps
   * - hold, func, SS
     - 17.2 ps
     - 28.8 ps
   * - setup, shift, SS
     - 209.3 ps
     - 207.2 ps
   * - cell area (goal 12,330 um2)
     - 12,329.2 um2
     - 12,421.2 um2
   * - placed cells
     - 81,666
     - 82,830
   * - clock tree sinks of clk_f
     - 14,311
     - 14,311
   * - hold buffers
     - 1,327
     - 1,404
   * - router violations after the ECO
     - 0
     - 0

The worst clk_h and clk_q paths are those of release 2.0, the divider's block_rst_hold to a link's
link_registers and tx_pma_gearbox. Their data paths are within 13 ps of release 2.0's, and the loss is skew.
The launch latency of block_rst_hold rose from 312.5 to 325.4 ps and the capture latency fell from 266.4 to
254.4 ps, because the legalizer's moves round the spares gave the tree builder another placement. clk_f gains
9.5 ps on another path of link 1's codeword buffer.

The spares add 110.2 um2, and the rest of the layout takes 18.2 um2 less than release 2.0, so the cell area is
91.2 um2 over its goal. The specification gives how the count follows the area that the RTL's clock gating
frees.

Checks
------

- Floorplan check on the placed design: 16 of 16 items pass, ``pass spares: 120 groups of
  tie+nand2+nor2+inv+buf+aoi22+oai22+dffhqn, 960 cells, 110.2 um2, 0 faults``. The region item counts 4,696,
  4,784 and 4,713 cells in the south band columns without the spares.
- The damaged copy tests/cases/bad_floorplan_spare_outside.tcl (a spare flip-flop taken out of south_link1 and
  moved 10 um above the band) fails the item, and the turned macro still fails orientation
  (``make ci-floorplan-bad``)::

    FAIL spares: 120 groups of tie+nand2+nor2+inv+buf+aoi22+oai22+dffhqn, 960 cells, 110.2 um2, 3 faults spare_south_link1_7_dffhqn is in no group, not in south_link1; spare_south_link1_7_dffhqn stands in solver, not within south_link1; spare_south_link1_7 spreads over 20.15 um

- The placed check passes 8 of 8 items in both modes, with no unconstrained endpoint.
- The early sign-off on the placed DEF (build/so_early2) gives SIGNOFF PARTIAL with placement, exceptions,
  constrained and sdc passed and the lock not applicable in this working tree, and 74,428 timed endpoints, as
  many as s12's.
- Equivalence of the placed netlist with the RTL: EQUIVALENT, exit 0.
- The clock tree stage finds 14,311 sinks on clk_f, as in release 2.0. ``make clock-report`` passes at SS and
  FF: clk_f 283.3 to 323.2 ps at SS (release 2.0 334 ps) with 39.9 ps of skew, clk_h and clk_q up to 313.0 and
  315.8 ps, and 45.4 ps of crossing skew at worst.
- ``make scan-shift`` on the final netlist: 14,252 bits over 16 chains, 0 failures, SCAN PASS.
- The spares item also passes on the final DEF. All 960 spare cells are there, unsized, every input on its
  tie net and no output connected. The legalization after the tree and the ECO moved 181 of them by up to
  2.16 um, all inside their fences or columns. The other items of that run do not apply to a routed DEF.
- ``make spare-list LEVEL=adelboden_fec3`` lists the 120 groups of the final DEF in doc/spare_groups_fec3.rst.
  On release 2.0's final DEF, which has no spares, the list stops with an error.
- The spare script stops the flow on a mix with a scan flip-flop (SDFHx1), on a master that the kit lacks
  (MUX2x1, the 2-to-1 multiplexer that it does not have) and on a count below the number of areas, each seen
  on the global placement database.

The two-link block takes the same setting, and its groups come to one for every 67 um2 of its 8,015 um2 of
placed cells in four areas (12, 13, 53 and 42 groups). It was synthesized and placed once. Its floorplan check
passes 14 of 14 items and fails the damaged copy on the spares item, its placed check passes in both modes
with no unconstrained endpoint, and its placed netlist is equivalent to the RTL. Its later stages were not run.

The spares item reads the DEF, which carries no dont_touch marks, so it cannot tell whether the logic cells
are dont_touch. That rests on the spare script and on the final layout, in which no spare was sized or removed.
A group's fence is judged, but a group outside the fences is held to its link's column only, not to the part of
the column it was placed for.

Not run: the whole sign-off, which would fail the cell-area goal, the bench, mutants and coverage (no RTL
change), the hold-buffer report, the workload power and ``make ci`` as a whole. The clock tree stage is being changed in parallel (a trunk and a balancing step), so the
tree's sinks and the spares' positions are to be checked again on the merged flow.

On the release layout
---------------------

The release 2.1 layout (s15) keeps the 120 groups (960 cells, 110.2 um^2) with the held-register gates of r26,
which free 148.25 um^2, so its cell area is 12,217.6 um^2 against the goal of 12,330 um^2. The floorplan check
passes 16 of 16 items, the spares item among them, the scan shift passes over the 16 chains of 889 or 890
flip-flops, and ``make power-table`` puts the spares at 0.8 uW of leakage. ``make spare-list`` wrote
doc/spare_groups_fec3.rst from that layout's final DEF. The clock tree of the release flow (r27) left every spare
flip-flop off the tree.
