r15: the flow's timing against sign-off
=======================================

Up to r14 the flow's timing reports of the routed stages disagreed with sign-off by more than the margins
that closure rested on. On the r14 layout the flow read clk_f setup at SS 30 ps better than sign-off did, and
hold at SS and FF 18 to 28 ps worse. Repair was steered by those reports.

Cause
-----

The routed stages were timed after ``extract_parasitics`` without the option that hands the result to the
router's timer, so the timer kept no wire parasitics at all. Every net counted as a bare pin load. That also
explains the early clock arrival of r12's records (170 to 212 ps of insertion at SS against 264 to 288 ps in
the clock report). Two lesser causes were found on the way:

- The router's own extraction, once handed over, reads 5.7 to 9.7% more wire capacitance than sign-off's on
  the same DEF and rules file (SPEF totals of 59,127 nets, 44.7 pF in sign-off against 47.3 to 49.1 pF), which
  left slack up to 12 ps from sign-off's.
- The fast-corner reports read the kit's newer SIMPLE_RVT_FF library beside the one that synthesis and
  sign-off use, because the library list was a file pattern.

The clock wire setting (``set_wire_rc -clock -layer M5``) was examined too. The router's estimates ignore it:
the placed tree of r14 timed with M5 values, with the platform's clock values and with values measured on the
routed clock nets (55.6 ohm and 0.127 fF a micron) gave the same arrival at every sink, and a full rebuild
without it gave a clock tree database with the same checksum. It was removed.

Fix
---

Each routed stage (5_3_fillcell, 5_route, 6_final) is now written as DEF and extracted by OpenROAD's extractor
with the platform's rules and via resistances (``flow/extract.tcl``), which gives a SPEF equal to sign-off's in
every net's resistance and capacitance. The router's timer reads that SPEF (``flow/stage_timing.tcl``), in
both modes at both corners, with the libraries named by version. Estimates of the earlier stages are
unchanged.

Agreement on r14
----------------

Worst slack per clock in ps on the r14 layout: the flow's report as it was, sign-off (run s03), and the flow's
report after the fix.

.. list-table::
   :header-rows: 1

   * - mode, corner, check, clock
     - flow before
     - sign-off
     - flow after
   * - func SS setup clk_f
     - 47.0
     - 17.1
     - 16.6
   * - func SS setup clk_h
     - 133.4
     - 86.8
     - 86.3
   * - func SS setup clk_q
     - 279.3
     - 179.5
     - 181.8
   * - func SS hold clk_f
     - -10.1
     - 18.4
     - 18.4
   * - func SS hold clk_h
     - 22.1
     - 22.9
     - 22.9
   * - func SS hold clk_q
     - 8.7
     - 36.5
     - 26.8
   * - func FF setup clk_f
     - 390.5
     - 372.3
     - 367.7
   * - func FF setup clk_h
     - 426.9
     - 404.5
     - 404.4
   * - func FF setup clk_q
     - 407.5
     - 358.1
     - 359.8
   * - func FF hold clk_f
     - -7.9
     - 8.5
     - 8.5
   * - func FF hold clk_h
     - 6.3
     - 8.0
     - 8.0
   * - func FF hold clk_q
     - -4.8
     - 12.9
     - 5.7
   * - shift SS setup, all paths
     - not timed
     - 187.9
     - 185.0
   * - shift SS hold
     - not timed
     - 18.1
     - 16.2
   * - shift FF setup, all paths
     - not timed
     - 588.4
     - 585.0
   * - shift FF hold
     - not timed
     - 1.1
     - 2.5

Every figure now lies within 5 ps of sign-off's except clk_q hold in functional mode. Those worst paths run
from a pma_rx_data port to its first register, whose input delay counts from a reference pin on the clk_q
tree. Sign-off's timer credits the clock path that the reference pin and the capture register share (23.5 ps of
clock reconvergence pessimism on pma_rx_data[148] at SS, for 50.1 ps of slack), and the router's timer gives
no such credit on a port path (26.8 ps). The router's reading is the more pessimistic one, so repair driven by
it over-fixes these ports and never leaves a miss. In shift mode the same port path reads 1.4 ps more hold in
the router than in sign-off, the largest optimistic difference seen. The ECO stage aims 3 ps of hold above
the constraints for that reason.

Clock report
------------

``make clock-report`` now reads the SPEF of the flow's extraction. On the rebuilt r14 layout it gives, without
derates, clk_f insertion from 294.8 to 318.2 ps with 23.4 ps of skew at SS, clk_h 287.2 to 308.2 ps (21.0),
clk_q 298.0 to 314.4 ps (16.4), and at most 40.9 ps of launch-to-capture skew on a crossing. Sign-off's
``clock_latency_ns`` of 0.301 and ``clock_skew_ns`` of 0.031 are read at the port registers with the 5%
derates: its clocks items give mean arrivals at the port registers of 296.6 (clk_f), 287.2 (clk_h) and
301.1 ps (clk_q) at SS, each inside the report's range for that clock. The report covers every sink without
derates, which is what the specification's insertion and skew limits are read against, so the two sets of
figures measure different things and agree where they overlap.

At the tree stage the router's placement estimates put clk_f's mean sink arrival at 324.8 ps at SS, against
305.9 ps once routed and extracted. The tree-stage repair therefore sees clocks about 19 ps late, which is
within the tree builder's skew bound and needs no correction.

Not checked
-----------

The agreement was measured on one layout (r14 and its rebuild). The typical corner, which sign-off also
times, is not in the flow's reports.
