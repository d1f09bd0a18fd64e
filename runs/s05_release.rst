s05: release 1.0
================

Release 1.0 is built from commit f7e661f, tagged ``v1.0``, whose design, constraints, flow and configuration
are those of s04 and whose runs/signoff.csv holds s04's figures. A clean clone of that commit, placed beside the
locked limits so that the lock check could compare them, used the build of s04 (the stages' inputs had the same
content, so nothing was rebuilt). ``make views`` wrote the hand-off views in 6 min 46 s, and
``signoff run signoff/adelboden_fec.toml --release -j 4`` then took 67 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1050 s
   PASS  bench        15 of 15 items passed, 2210 s
   PASS  drc          3 of 3 items passed, 2809 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 826 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_rx_latency_cycles=70 bench_codeword_cycles=264 synth_cells=50807 die_area_um2=21054
            core_area_um2=20393 cell_area_um2=8469.8 wire_length_um=3.024e+05 power_mw=44.056 period_ns=0.822
            setup_slack_ns=0.017145 hold_slack_ns=0.002669 timed_endpoints=47501 exceptions=7
            excepted_endpoints=8040 max_delays_ns=1.822 rx_latency_spread_cycles=0
   SIGNOFF PASS adelboden_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release with no check left unrun. Every figure equals s04's, so the record check
passed all 18 items. Not applicable, with the command's reasons: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt (no committed view is listed) and levels (no macro is a
hardened block). The DRC deck ran on 47 of the die's 231 windows. signoff/pending does not exist, so nothing is
open.

The views of the release (build/views) reproduce the sign-off's worst slacks from the views alone in OpenSTA,
within 0.4 ps:

.. code-block:: text

   mode   corner check   views_ps signoff_ps difference
   func   SS     setup       17.1       17.1       -0.0 pass
   func   SS     hold        18.4       18.4       -0.0 pass
   func   FF     setup      357.8      358.1       -0.2 pass
   func   FF     hold         8.0        8.0        0.0 pass
   shift  SS     setup      187.9      187.9        0.0 pass
   shift  SS     hold        18.4       18.4       -0.0 pass
   shift  FF     setup      588.4      588.4       -0.0 pass
   shift  FF     hold         3.1        2.7        0.4 pass

The reset and relock report in the views gives 80 rows with 0 failures on the RTL (5 s) and on the netlist of
the release database (19 s), with the same phases and a receive latency of 70 clk_f cycles in every row. The
clock report in the views, on the view SPEF, gives the same insertion, skew and crossing skew as s04's.

The project's own checks ran after the whole sign-off of s04 on the same build (runs/s04_signoff_record.rst)
and were not repeated for the release. ``make views-check-bad`` was not run on the release views; it was run on
the r14 views (runs/v01_views.rst).
