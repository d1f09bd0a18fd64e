s04: whole sign-off of the rebuilt layout with its ECO
======================================================

A clean clone of commit ca1898b was built to GDS (``make finish``, 7 min 55 s on 8 threads) and signed off with
``make signoff SIGNOFF_ARGS="--record -j 4"``, which runs the sign-off command and then the project's own
checks. The flow reproduced r16 exactly: the clock tree, routed and filled databases have the same checksums,
and the ECO stage resized the same port buffer (input777 of pma_rx_data[148]). The sign-off ran with the twelve
planted faults and the outline goal for the first time, and wrote its figures to runs/signoff.csv, which was
committed as f7e661f. The whole command took 62 minutes, of which the sign-off took 52.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 670 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=21054 ... setup_slack_ns=0.017145 hold_slack_ns=0.002669 ... rx_latency_spread_cycles=0
   SIGNOFF PASS adelboden_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The own checks that followed all passed: ``XSTATE PASS``, the scan shift through all 16 chains, ``DECODE PASS``,
``CLOCKS PASS`` for divider_start, divider_upset and disabled_gates, the clock report at SS and FF with no
failure, an SLVT share of 1.8% of 58,280 cells, and the floorplan check with 11 of 11 items.

.. list-table:: figures against s03 (r14 layout without the ECO)
   :header-rows: 1

   * - figure
     - s03
     - s04
   * - setup slack, func SS (ps)
     - 17.1
     - 17.1
   * - hold slack, func FF (ps)
     - 8.0
     - 8.0
   * - hold slack, shift FF (ps)
     - 1.1
     - 2.7
   * - hold slack, shift SS (ps)
     - 18.1
     - 18.4
   * - IR drop
     - 0.81%
     - 0.81%
   * - power at TT, workload (mW)
     - 44.06
     - 44.06
   * - die area (um2, goal at most 21,054)
     - 21,053.5
     - 21,053.5
   * - coverage, lines and branches
     - 98.2%, 96.6%
     - 98.2%, 96.6%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Not run or not applicable: the lock check found no locked files beside this clone, which lay outside the
project's working folder (the lock was compared in the release run s05 and by ``signoff lock`` in the working
tree); the kit has no antenna rules; the configuration freezes nothing and lists no rebuilt view; there is no
hardened block below this level. The DRC deck ran on 47 of the die's 231 windows, as the sign-off samples them,
and found no violation beyond the 16,869 markers in rules that stock blocks break too.

The two mutants that the clock checks catch (rtl/clock_divider.v:55 and rtl/link_control.v:77) still survive the
sign-off's own draw, since the sign-off bench sees only the ports (runs/mutants.rst). Of the planted faults, R2
is caught only by the project's clock report: the sign-off clocks and electrical checks pass the damaged copy
(doc/design_review.rst).
