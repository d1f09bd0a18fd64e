s02: whole sign-off on r14
==========================

The whole sign-off ran on the r14 layout, built from commit 2f0efdd with `make finish`, and recorded its figures
in runs/signoff.csv:

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   figures: bench_rx_latency_cycles=70 bench_codeword_cycles=264 synth_cells=50807 power_mw=44.056
            period_ns=0.822 setup_slack_ns=0.017145 hold_slack_ns=0.001064 rx_latency_spread_cycles=0
   SIGNOFF PASS adelboden_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack per clock from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - check
     - clk_f
     - clk_h
     - clk_q
   * - setup, func, SS (ps)
     - 17.1
     - 86.8
     - 179.5
   * - hold, func, FF (ps)
     - 8.5
     - 8.0
     - 12.9
   * - hold, func, SS (ps)
     - 18.4
     - 22.9
     - 36.5

Shift mode at 4.0 ns: setup 187.9 ps at SS and hold 1.1 ps at FF. The worst setup path is
gen_link[1].u_codeword_lock.step_bit[1] to align_word[6], the hunt's alignment step. Before r14 the same layout
flow gave 43.0 ps on clk_f; the difference comes from the scan-input hold cells and the new reset bypass cells.

Static IR drop is 0.81% (5.7 mV) with each macro at 1.0 mW, fed over the 19 VDD and 19 VSS pin shapes on M6,
which the note of the ir check states. Power in the workload run is 44.1 mW at TT, of which the macros take
19.9 mW. The macro timing view is typical only, so figures on macro paths are estimates.

Hold buffers on the paths into the 1,248 macro inputs number 539 (`make macro-hold`), of the 4,161 hold buffers
that the flow reported for r12's layout.
