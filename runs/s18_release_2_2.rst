s18: release 2.2 of adelboden_fec3, the counter hold as a metal revision
=======================================================================

Release 2.2 is release 2.1 with the counter hold register (address 0x06) added in the metal layers from V1 to M4
(Adelboden-FEC specification, section Metal revision). Its layout was built in the project checkout by ``make
finish LEVEL=adelboden_fec3_eco1``, which rebuilds release 2.1's routed database and routes the fix into it (r30,
r32); a clean clone of commit ab40d1e builds the same final DEF. Run s18 is ``signoff run
signoff/adelboden_fec3_eco1.toml --record -j 4`` on that layout at commit 9ab6e8e, whose design, bench, flow and
eco files are those of the release commit 530dabf::

    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       15 of 15 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS adelboden_fec3_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The lock check passes (2 of 2 items, the locked limits included and the project's copies equal to the lock).

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (s15)
     - release 2.2 (s18)
   * - setup, func SS, worst (clk_f) / clk_h (make worst-paths)
     - 40.4 / 83.8 ps
     - 40.4 / 61.6 ps
   * - hold, func FF / func SS
     - 9.8 / 20.7 ps
     - 9.8 / 20.7 ps
   * - setup shift SS, hold shift FF
     - 246.5 / 8.4 ps
     - 245.0 / 7.5 ps
   * - cell area, placed cells, hold buffers
     - 12,217.6 um2, 80,032, 952
     - 12,217.6 um2, 80,032, 952
   * - wire length, vias
     - 449,871 um, 759,848
     - 451,622 um, 760,807
   * - workload power at TT, clock network
     - 64.107 mW, 7.457 mW
     - 64.117 mW, 7.460 mW
   * - IR drop VDD / VSS
     - 0.61% / 0.58%
     - 0.61% / 0.58%
   * - clock skew, port skew, clock slew at TT
     - 42.6 ps, 21.6 ps, 26.9 ps
     - 42.0 ps, 21.1 ps, 26.9 ps
   * - registers, timed endpoints
     - 14,271, 74,563
     - 14,274, 74,569
   * - frozen: cells added, removed, moved; nets rerouted
     - 
     - 0, 0, 0; 147 (goal at most 147)

The worst clk_h path is now link 0's corrected event through the new gates into corr_cw_count[0] (61.6 ps, 148.4 ps
before the fix at that pin). The worst hold in shift mode moved from pma_rx_data[131] (8.4 ps) to fr_tx_valid[1]
into link 1's in_valid (7.5 ps). It meets the limit of 0 but lies 2.1 ps under the 9.6 ps aim; the clk_h leaf of
link 1's control register, which gained the hold flip-flop, is the likely cause and was not traced further.

Function
--------

On the patched RTL the bench passes its twelve released runs and the hold run (15 of 15 items), latency 86 in
every run, codeword period 264. Coverage 98.8% of lines and 96.5% of branches; the branches left are the four
saturation arms of the counters, as in release 2.1. Mutants: 30 of 30 over all modules, 17 of 20 in control logic.
The survivors are rtl/link_control.v:54 and rtl/rx_symbol_gearbox.v:66 (survivors of release 2.1, caught only by
``make clock-checks`` or argued unobservable) and rtl/tx_ingress.v:87, the reserve write index compare, which the
draw takes now that link_registers.v has changed; none lies in the new logic, and no better test was written for
the last one. The configuration vector of the patched copy differs from the released one in one response::

    31c31
    < 920000000006805c
    ---
    > 920000000006815c

The sign-off's gate-level runs cover the twelve design runs only, not the extra bench. The hold run was therefore run
by hand with the sign-off's own gate-level builds of the synthesized and the final netlist, from seeds 1 to 3 and
from all ones: BENCH PASS in all eight, 103 exact responses each.

Faults
------

All 15 faults were caught: R1, R5, R6, S1, S2, S3 and S6 by the bench on the patched copy, R7 planted in the RTL
patch of the revision (tests/cases/fault_R7_request_overrun_eco1.patch) by the config run, R2 by the clock report,
S4 and G1 by the reset crossing, C1 by the decode test, H1 by the floorplan check on the base's placement, and the
revision's own two::

    K6_enable_on_tie pass caught by equiv:registers: 16 of 14314 registers' next states differ from the synthesised netlist
    K6_base_cell_moved pass caught by frozen:placement: 1 changes: _118383_ (was 20.25 96.39 R180, is 20.412 96.39 R180)

Own checks
----------

On the same layout (``make xstate xstate-netlist scan-shift decode-test clock-checks clock-report vt-share
floorplan-check`` and the reports):

- four-state reset test on the patched RTL and on the final netlist: XSTATE PASS, 1,890 data words, 0 failures
  each.
- scan shift: 14,252 bits over 16 chains of 889 or 890, 0 failures, chains unchanged.
- decode test at three links: 42 of 42 slot phases per link, Verilator and the four-state simulator.
- clock checks: divider start and upsets, disabled gates, pass.
- clock report at SS: clk_f 287.7 to 326.4, clk_h 282.2 to 322.4 (4,858 sinks, three more than 2.1), clk_q 298.9 to
  326.3 ps; crossings at most 48.5 ps. At FF: 148.3 to 182.2, 158.8 to 182.1, 153.7 to 182.2 ps.
- SLVT share 3.8% of 80,032 cells; floorplan check 16 of 16 on the base's placement.
- reset and relock report: 100 rows, 0 failures, latency 86, on the RTL and the final netlist.
- hold buffers 952, as in 2.1; worst paths as in the table above; spare list: 68 cells in use in 18 groups
  (6.81 um2), 103.42 um2 of spares left (doc/spare_groups_fec3_eco1.rst).

Failed tries
------------

The first s18 was stopped after 20 minutes: the project's own checks, started beside it, ran the floorplan check
through ``ci-floorplan``, whose placement step, taken for the revision's level, emptied the revision's results
folder. A revision now builds no stage of its own but its finish (commit 9ab6e8e); the finish was repeated and gave
the same DEF digest (c144d1a8), and s18 ran again from the start.

Views (v05)
-----------

``make views LEVEL=adelboden_fec3_eco1`` on the s18 layout, with s18's report as the reference, wrote GDS, LEF,
SS and FF Liberty, netlist, SPEF, the SDC of both modes, the clock report per clock pair at SS and FF and the reset
and relock report (100 rows, 0 failures, on the RTL and the final netlist) in 4 minutes. The LEF keeps v04's 964
pins, every pin block identical; only the obstructions of the changed layers differ. Timed on the views alone::

    func   SS     setup       40.4       40.4       -0.0 pass
    func   FF     hold         9.8        9.8       -0.0 pass
    shift  SS     hold        17.5       18.2       -0.7 pass
    shift  FF     hold         7.9        7.5        0.3 pass
    view timing: 0 failures, tolerance 2.0 ps

At 20 ps input slew and 5 fF the fr_* arcs of the excerpt pins move by at most 0.5 ps against v04's, and the arcs of
pma_*, the resets, scan_en, test_mode and clk_q_out are unchanged.

Release run (s19) and release 2.1 from the same commit (s20)
------------------------------------------------------------

s19 is ``signoff run signoff/adelboden_fec3_eco1.toml --release -j 4`` at the release commit 530dabf (tag v2.2),
beside s20::

    PASS  faults       15 of 15 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS adelboden_fec3_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is open and there is no signoff/pending. s20 is the whole sign-off of adelboden_fec3, release 2.1's
configuration, from the same commit and the same base database, not recorded: its figures equal s15's
(record 18 of 18), with its goals and its 13 faults::

    PASS  goals        6 of 6 items passed
    PASS  faults       13 of 13 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS adelboden_fec3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

After the tag, ``eco/spef_nets.py`` joined the revision's finish: it checks that every changed net reaches all its
pins through the resistors of the extracted SPEF (145 nets with a load on the s18 layout, 0 split). It fails on a
damaged SPEF with half of the resistors of link 0's take net left out (``net _022941_: 5 of 6 pins have no
resistive path to the first``).
