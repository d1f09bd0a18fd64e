r16: the post-route ECO stage
=============================

The flow now has an ECO stage between routing and finish (``make eco``, ``flow/eco.tcl``). It reads the routed
and filled database (5_3_fillcell) and the SPEF extracted from its DEF, times both modes at SS and FF in one
session, and repairs slew and capacitance, then setup, then hold, by sizing and buffer insertion. The fillers
come out first and go back afterwards, the changed nets are routed incrementally, and the stage fails on any
router violation. Its database is 5_4_eco, which becomes 5_route for finish. ``build/.../5_4_eco.rpt`` lists the
scene table before and after, the cells added, resized and removed, and the router violations. The stage is
redone when flow/eco.tcl, its tool binding or either SDC changes.

Hold repair aims 3 ps above the constraints. On r14 the router's timer, reading the same SPEF as sign-off,
gave at most 1.4 ps more hold than sign-off (shift mode at FF on pma_rx_data[148]), and 3 ps covers that twice.
Setup repair aims at 0 because the router read setup within 0.5 ps of sign-off on the clk_f paths that bind.
The repair pads only the ends that miss the margin. Without that, the router also padded ends that met it
narrowly and added 642 buffers and 285 resizes for the two ends that missed.

Run on the rebuilt r14 layout (commit 6653226), whose stages up to 5_3_fillcell have the same database
checksums as r14's rebuild without the ECO:

.. code-block:: text

   hold margin 3 ps, setup margin 0 ps

   before the ECO
   scene        setup_ps  failing    hold_ps  failing
   func_SS          16.6        0       18.4        0
   func_FF         359.8        0        5.7        0
   shift_SS        185.0        0       18.4        0
   shift_FF        585.0        0        2.5        0

   cells added 0, resized 1, removed 0
   router violations 0

   resized:
     input777 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R

input777 is the input buffer of pma_rx_data[148], the worst hold path of shift mode at FF. The stage took 25 s
on 8 threads, and the flow from floorplan to GDS took 7 minutes.

.. list-table:: worst slack in ps, before and after the ECO
   :header-rows: 1

   * - mode, corner, check
     - flow before
     - flow after
     - sign-off before (s03)
     - sign-off after
   * - func SS setup
     - 16.6
     - 16.6
     - 17.1
     - 17.1
   * - func SS hold
     - 18.4
     - 18.4
     - 18.4
     - 18.4
   * - func FF setup
     - 359.8
     - 359.8
     - 358.1
     - 358.1
   * - func FF hold
     - 5.7
     - 7.3
     - 8.0
     - 8.0
   * - shift SS setup
     - 185.0
     - 185.0
     - 187.9
     - 187.9
   * - shift SS hold
     - 16.2
     - 18.4
     - 18.1
     - 18.4
   * - shift FF setup
     - 585.0
     - 585.0
     - 588.4
     - 588.4
   * - shift FF hold
     - 2.5
     - 4.1
     - 1.1
     - 2.7

The flow's figures are those of its reports on 5_3_fillcell and 5_route, both on extracted SPEF. The sign-off
figures after the ECO come from ``signoff run --only slack,electrical,clocks`` on this layout, in which slack
(42 items) and electrical (13 items) passed. Shift-mode hold at FF is now bound by pma_rx_data[81] at 2.7 ps,
which the router reads above its 3 ps margin. No setup, slew or capacitance miss was left to repair, so those
parts of the stage did nothing on this layout.
