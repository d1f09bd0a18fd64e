r32: the counter hold routed into release 2.1's layout
=====================================================

Run r32 is ``make finish LEVEL=adelboden_fec3_eco1`` in the project checkout, from the files of commit 453a176: release 2.1's
routed database was up to date (r30), the committed table equalled the mapping, the logic check passed (r31), and
the metal-only step (eco/layout.mk, runs/e01_eco_route_smoke.rst) routed the table at four threads in 129 s. The
flow's report and GDS steps and the routed timing followed; the whole target took 3 minutes.

Step report
-----------

From eco_report.txt beside the results::

    Router violations at the end of detailed routing: 0, and 0 between branch nets and their own old pins
    Rule check in 194 areas around the change: 0 on the patched layout, 0 on the base
    Cells: 175986, 0 differ in master or placement; fill and tap cells: 95936, 0 differ; pins identical

.. list-table::
   :header-rows: 1

   * - layer
     - shapes of 2.1
     - gone
     - new
     - nets
   * - M1
     - 3,414
     - 0
     - 0
     - 0
   * - V1
     - 288,506
     - 189
     - 255
     - 147
   * - M2
     - 365,038
     - 157
     - 315
     - 144
   * - V2
     - 342,088
     - 78
     - 298
     - 138
   * - M3
     - 291,352
     - 42
     - 473
     - 135
   * - V3
     - 108,008
     - 4
     - 593
     - 117
   * - M4
     - 97,998
     - 1
     - 316
     - 117
   * - V4, M5, V5, M6, V6, M7
     - 135,361
     - 0
     - 0
     - 0

So the masks that change are V1, M2, V2, M3, V3 and M4; M1 and everything from V4 up stay as in 2.1. New wire:
14.4 um on M2, 575.0 on M3 and 1,193.6 on M4, in 1,183 pieces; pruned: 26.1 um on M2, 5.1 on M3 and 0.6 on M4.
The longest branches are link 1's request bit 17 (48.3 um) and its read-status gate (46.4 um): near link 1's
registers the column's groups are few, so some of its cells stand 20 to 35 um away. The sign-off's frozen check
on this layout, run ahead of the whole sign-off (``--only frozen,goals``): 14 of 14 items pass, 0 changes on V4 to
M7, cells_added, cells_removed and cells_moved 0, nets_rerouted 147.

Timing
------

The flow's routed timing (parasitics extracted from the DEF, propagated clocks), against release 2.1's:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - release 2.1
     - release 2.2
   * - func SS setup, clk_f / clk_h / clk_q
     - 39.7 / 85.3 / 257.0
     - 39.7 / 61.4 / 257.0
   * - func FF hold, clk_f / clk_h / clk_q
     - 9.8 / 10.0 / 11.4
     - 9.8 / 9.8 / 11.4
   * - shift SS setup, FF hold
     - 1,584.2 / 9.8
     - 1,584.2 / 9.7

``make eco-paths`` times every moved pin and the new flip-flops' data pins. The worst setup at SS is 61.4 ps,
link 0's corrected event into corr_cw_count[0] through _082539_/B (148.4 ps in 2.1), then link 2's corrected event
(96.8 ps) and link 1's lock loss (114.3 ps). The worst hold at FF is 33.4 ps, at link 0's read-status gate. At
the hold flip-flops' data pins hold at FF is 58.2, 81.1 and 59.3 ps (links 0 to 2), after the 8 ps uncertainty
and far above the 9.8 ps that the post-route ECO keeps at every end, so no spare buffer was needed as delay; their
setup at SS is 289.7 ps at least.

Faults not covered by scan
--------------------------

``python3 eco/scan_cover.py`` on the final netlist::

    link  flip-flop                       cells   pins  faults registers
    0     spare_north_link0_9_dffhqn        208    900    1800        66
    1     spare_north_link1_20_dffhqn       185    856    1712        66
    2     spare_north_link2_34_dffhqn       195    866    1732        66
    total 5244 stuck-at faults, an upper bound

It stops when the table names no new flip-flop (tests/cases/eco_route_smoke.tsv).

Failed tries
------------

- The step refused the first table on link 0's corrected event, whose cut would take an M5 patch; the cut now
  keeps the wiring out to a tap near the pins that leave. Then it refused link 2's write status, whose wire passes
  over the moved D pin, and link 1's lock loss, which lands from M5 on both moved pins (r31).
- The router found no access point on spare_north_link1_21_aoi22/A1 (DRT-0073); that cell is left out of the
  mapping (eco/spares_avoided.txt).
- Three end-of-line violations against the held net _003839_ at _099844_'s pins were left after seven rounds, with
  two spare inverters in turn; link 1's corrected event now moves the flip-flop's output (r31).
- On the first clean layout the extracted SPEF left link 0's take net (_022941_) split: the timer warned that one
  load was not joined to its driver. The router writes a branch's paths in its own order, and the database reads a
  path that starts on no earlier point of its net as a separate piece. The splice now writes every branch step by
  step outward from the old wiring, and a check of every changed net's resistor graph in the SPEF finds them whole.
- With the spares taken in table order link 1's lock-loss gate stood 30 um from its counters and clk_h's setup at
  SS was 13.0 ps; with the event gates placed first it is 61.4 ps.
