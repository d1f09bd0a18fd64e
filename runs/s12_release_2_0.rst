s12 to s14 and v03: release 2.0 of the three-link block
=======================================================

Release 2.0 is the three-link block ``adelboden_fec3``. Its layout is that of s10: the column floorplans of r25
and the trees of r24 were set aside, and no later commit changes an input of the flow. Both levels were built
again from scratch in the project checkout (``build`` emptied first), at the thread counts of s10 and s11, and
their final DEFs equal those of s10 and s11 line for line. The whole sign-off then ran in the checkout, where its
lock check applies.

Commands, in the project checkout. The flows and s12 and s14 ran on the files of commit e51f70e, and s13 on the
release commit 915b795, whose later commits change run records and the tools README only::

   make finish LEVEL=adelboden_fec3 FLOW_THREADS=8
   make finish LEVEL=adelboden_fec FLOW_THREADS=6
   make signoff LEVEL=adelboden_fec3 SIGNOFF_ARGS="--record -j 4"       # s12, then the project's own checks
   make signoff LEVEL=adelboden_fec SIGNOFF_ARGS="-j 4"                 # s14, then the project's own checks
   make hold-report worst-paths power-table clock-segments LEVEL=adelboden_fec3
   signoff run signoff/adelboden_fec3.toml --release -j 4 --out build/signoff_release/adelboden_fec3   # s13
   make views LEVEL=adelboden_fec3                                     # v03

Each flow took about 11 minutes, side by side. s12 took 65 minutes and s14 45 minutes, side by side.

Three links, s12
----------------

s12 gives ``SIGNOFF PASS adelboden_fec3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``.
The lock check passes (2 of 2 files), the goals check passes 6 of 6 items with the three goals that the lock now
holds, and the faults check catches 13 of 13 planted faults. ``--record`` wrote the 16 figures of s10 again to
the last digit, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - s10
     - s12
   * - die area (um2)
     - at most 30,852
     - 30,851.3
     - 30,851.3
   * - cell area (um2)
     - at most 12,330
     - 12,329.2
     - 12,329.2
   * - workload power at TT (mW)
     - at most 66.92
     - 66.91
     - 66.91
   * - setup, func SS, clk_f / clk_h / clk_q (ps)
     - 0
     - 24.0 / 87.3 / 259.1
     - 24.0 / 87.3 / 259.1
   * - setup, shift SS (ps)
     - 0
     - 209.3
     - 209.3
   * - hold, func and shift FF (ps)
     - 0
     - 9.6
     - 9.6
   * - static IR drop
     - 3%
     - 1.22%
     - 1.22%
   * - placed cells, hold buffers
     -
     - 81,666, 1,327
     - 81,666, 1,327
   * - bench, twelve runs (``rtl_simulation_s``)
     - 40 s
     - 24.9 s
     - 22.4 s
   * - mutants, all and control; lines and branches covered
     -
     - 100%, 85%; 98.2%, 96.9%
     - 100%, 85%; 98.2%, 96.9%

The bench's twelve runs took 22.4 s at a load average of about 9, with the table of sent words of b02; the same
runs took 24.9 s in s10 and 37.3 s in b01, whose machine was more heavily loaded. The
release layout needs no more hold buffers than s10, since it is the same layout: 1,327, of which 617 on macro
inputs (``make hold-report``).

The project's own checks pass on the layout:

::

    XSTATE 3 links, data words delivered by link: 630 630 630
    SCAN compared 14252 bits over 16 chains, 0 failures
    DECODE LINKS 3, 504 codewords, 49804 cycles, 5570 array clock pulses, 425304 checks, 0 failures
    CLOCKS PASS divider_start
    CLOCKS PASS divider_upset
    CLOCKS PASS disabled_gates
    clock report: 0 failures
    pass slvt_share 4.4% of 81666 cells, limit 25%
    floorplan check: 15 of 15 items pass

The clock report at SS and FF, from the clk_f pin without derates (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - clock or crossing
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
   * - clk_f
     - 288.0 to 333.7 / 45.7
     - 149.4 to 186.5 / 37.1
   * - clk_h
     - 290.1 to 326.0 / 35.9
     - 160.9 to 186.1 / 25.2
   * - clk_q
     - 304.6 to 321.2 / 16.6
     - 158.4 to 176.1 / 17.7
   * - crossing clk_f to clk_h, clk_h to clk_f
     - 32.5, 46.2
     - 14.7, 33.6
   * - crossing clk_f to clk_q, clk_q to clk_f
     - 36.2, 40.6
     - 26.4, 26.4
   * - crossing clk_h to clk_q (2 paths)
     - 36.2
     - 26.4

Release run, s13
----------------

``signoff run signoff/adelboden_fec3.toml --release`` on commit 915b795, in the project checkout with a clean
working tree, gives::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 639 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adelboden_fec3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is open, and ``signoff/pending`` does not exist. Its figures equal s12's. Commit 915b795 carries the tag
``v2.0``. The bench's twelve runs took 22.3 s.

Two links, s14
--------------

The two-link block built from the same commit gives ``SIGNOFF PASS adelboden_fec: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, with its outline, cell area and power goals of release 1.1, 13 of 13 planted
faults and the record check against release 1.1's figures (18 of 18 within its 2%). It was not recorded, because
the two-link release stays 1.1. Its figures are those of s11: setup 33.0 / 65.0 / 245.2 ps at SS on clk_f /
clk_h / clk_q and 163.9 ps in shift mode, hold 9.6 ps at FF, 8,191.9 um2 of cells, 42.77 mW and 0.81% of IR drop.
The causes of its smaller clk_h, clk_q and shift margins against release 1.1 are read in r23. Its own checks
pass: four-state reset test (640 data words a link), scan shift (16,543 bits over 16 chains), decode test, clock
checks, clock report (clk_f 297.4 to 313.3 ps at SS), SLVT 2.6% and the floorplan check (13 of 13 items).

Hand-off views, v03
-------------------

``make views LEVEL=adelboden_fec3`` on the release layout writes the GDS, LEF, netlist, SPEF, Liberty at SS and
FF, the SDC of both modes, the clock report at SS and FF with the crossing skew per clock pair, and the reset and
relock report. The views alone reproduce the sign-off's worst slack of every mode and corner to 0.0 ps::

    mode   corner check   views_ps signoff_ps difference
    func   SS     setup       24.0       24.0        0.0 pass
    func   FF     hold         9.6        9.6       -0.0 pass
    shift  SS     setup      209.3      209.3        0.0 pass
    shift  FF     hold         9.6        9.6       -0.0 pass
    view timing: 0 failures, tolerance 2.0 ps

The reset and relock report gives 100 rows on the RTL and on the final netlist (20 rst_n, 20 rst_link_n of each
link and 20 relocks, 16 codewords after each), with the divider phases unchanged and a receive latency of 86
clk_f cycles in every row::

    RELOCK 20 rst_n, 20 rst_link_n of each link and 20 relocks, 16 codewords after each
    RELOCK 100 rows, 0 failures
    RELOCK PASS

The Liberty, LEF, netlist, SDC and clock reports equal those of v02, apart from the paths and dates in their
headers, so the integration notes keep v02's figures.
