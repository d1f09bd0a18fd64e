s03: whole sign-off with the final testbench
============================================

The whole sign-off ran again on the r14 layout with the testbench of commit cee6427, which adds the checks that
requests take no line slot and that an underrun inserts idle words in place. The RTL, constraints and layout are
those of s02, and every recorded figure is unchanged (runs/signoff.csv):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: bench_rx_latency_cycles=70 bench_codeword_cycles=264 synth_cells=50807 power_mw=44.056
            period_ns=0.822 setup_slack_ns=0.017145 hold_slack_ns=0.001064 rx_latency_spread_cycles=0
   SIGNOFF PASS adelboden_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
