s01: first whole sign-off run
=============================

The whole sign-off ran on the r12 layout (RTL of commit 074fa49). It failed four checks out of 29:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail reset/rst_n: rst_n reaches u_clock_divider.u_gate_h.u_icg.ENA, which is no flip-flop, ...
         rst_n to u_clock_divider.block_rst_hold: stage 1 of 2 (u_clock_divider.block_rst_hold) must feed
         one flip-flop of its own clock and nothing else, and feeds ... 3991 more
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed2, seed3: BENCH FAIL clk_q_out rose 3 clk_f cycles after
         the previous rise (clk_f cycle 3)
   FAIL  sdc          18 of 20 items passed
         fail input_delay/func: scan_in[0], ... [-0.2658, -0.06577] ns against the mean clock arrival at SS
   FAIL  record       (runs/signoff.csv did not exist yet)

Causes and fixes:

- crossings: synthesis merged the reset synchronizer's test-mode bypass (a multiplexer between the pin and the
  synchronized request) into the divider's clear logic, so in functional mode the pin still reached the divider
  gates and the release register structurally. The bypass is now its own cells (an AO22 and two inverters) in
  rtl/reset_sync.v, and case analysis on test_mode blocks the pin there.
- gatesim: from a random start the divider's clear history was random, so a clear of one cycle could follow a
  clk_q pulse and let the next one come 3 cycles later. The divider now suppresses a clk_h pulse within 2 and a
  clk_q pulse within 4 clk_f cycles of the last one (rtl/clock_divider.v). In normal operation the guard never
  acts, since the clears last 4 cycles.
- sdc: the functional-mode scan port delays stood on the ideal clk_f edge (r12), which the port budget check
  reads against the mean clock arrival. They now count from the mean arrival like every other port, and the
  flow's repair aims 40 ps above its hold margin on the scan inputs, where r11 had lost up to 34 ps between
  global and detailed routing.
- record: written by the next whole run with --record.

The equivalence reference also held an x where the PMA gearbox's slip select can pass the end of its window for
slips the lock never makes; the window now has zeros above it (rtl/rx_pma_gearbox.v).
