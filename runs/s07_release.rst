s07: release 1.1
================

Release 1.1 is built from commit 1dc9d7e, tagged ``v1.1``, whose design, constraints, flow and configuration
are those of s06 with one more planted fault (H1, the lock-up latches bypassed) and whose runs/signoff.csv
holds s06's figures. The clone of s06, beside the locked limits, was brought to that commit; the stages' inputs
had the same content, so nothing was rebuilt. ``make views`` wrote the hand-off views in 5 min 34 s, and
``signoff run signoff/adelboden_fec.toml --release -j 4`` then took 62 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 627 s
   PASS  bench        15 of 15 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 880 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_rx_latency_cycles=70 bench_codeword_cycles=264 synth_cells=50807 die_area_um2=21054
            core_area_um2=20393 cell_area_um2=8224.6 wire_length_um=2.8515e+05 power_mw=42.902 period_ns=0.822
            setup_slack_ns=0.03066 hold_slack_ns=0.009029 timed_endpoints=47505 exceptions=7
            excepted_endpoints=8040 max_delays_ns=1.822 rx_latency_spread_cycles=0
   SIGNOFF PASS adelboden_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals s06's, so the record check passed all 18 items. The goals hold the outline, cell area and
power bars. Not applicable, with the command's reasons: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), rebuilt (no committed view is listed) and levels (no macro is a hardened block). The
DRC deck ran on 47 of the die's 231 windows. signoff/pending does not exist, so nothing is open.

The views of the release (build/views) reproduce the sign-off's worst slacks from the views alone in OpenSTA,
within 0.1 ps:

.. code-block:: text

   mode   corner check   views_ps signoff_ps difference
   func   SS     setup       30.7       30.7        0.0 pass
   func   SS     hold        19.9       19.9        0.0 pass
   func   FF     setup      246.3      246.3       -0.0 pass
   func   FF     hold         9.6        9.6       -0.0 pass
   shift  SS     setup      254.4      254.4       -0.0 pass
   shift  SS     hold        19.9       19.9        0.0 pass
   shift  FF     setup      593.6      593.6        0.0 pass
   shift  FF     hold         9.0        9.0       -0.0 pass

   worst slack by capture clock on the views, ps
   func   SS     setup  clk_f 30.7, clk_h 96.8, clk_q 282.7, unclocked 766.5
   func   FF     hold   clk_f 9.7, clk_h 9.6, clk_q 16.0

The clock report on the view SPEF equals s06's (insertion at most 289.1 ps at SS, skew at most 29.6 ps, crossing
skew at most 41.4 ps), and the reset and relock report gives 80 rows with no failure on the RTL and on the
release netlist, with tables equal but for their titles.

Not run for this release: the DRC deck on the other 184 windows; the FEC-off, link disable and error events in
the relock report (h01).
