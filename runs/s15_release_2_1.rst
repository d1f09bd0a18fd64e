s15 to s17 and v04: release 2.1 of the three-link block
=======================================================

Release 2.1 of ``adelboden_fec3`` changes four things against release 2.0 (s12): held registers behind clock
gates of their own (r26), tree cells placed in the fences of their loads after the tree, where a clock trunk was
built and set aside (r27), the macro input nets padded once for hold (r28) and 120 spare groups (r29). The ECO
keeps each functional clock within 3 ps of release 2.0's worst setup slack. RTL freeze of 2.1 is at commit
a95d9ac. The layout was built from an empty build folder of the level in the project checkout, where the lock
check applies, from the files of commit bd50de8; the later commits up to the release commit 587b7bb change run
records and documents only.

Commands, in the project checkout::

   make finish LEVEL=adelboden_fec3 FLOW_THREADS=8
   make finish LEVEL=adelboden_fec FLOW_THREADS=6
   make signoff LEVEL=adelboden_fec3 SIGNOFF_ARGS="--record -j 4"       # s15, then the project's own checks
   signoff run signoff/adelboden_fec.toml -j 3                          # s17, beside s15
   make hold-report worst-paths power-table clock-segments spare-list LEVEL=adelboden_fec3
   signoff run signoff/adelboden_fec3.toml --release -j 4 --out build/signoff_release/adelboden_fec3   # s16
   make views LEVEL=adelboden_fec3                                     # v04

The two flows took about 10 minutes side by side, s15 49 minutes and s17 42 minutes side by side.

Three links, s15
----------------

s15 gives ``SIGNOFF PASS adelboden_fec3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``.
The lock check passes (3 of 3 items, the locked testbench and vectors among them), the goals check 6 of 6 items
and the faults check 13 of 13 planted faults; the patch of C1 was brought up to date for the held-register
gates of the solver (r26) and is still caught. ``--record`` wrote the new figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - release 2.0 (s12)
     - release 2.1 (s15)
   * - die area (um2)
     - at most 30,852
     - 30,851.3
     - 30,851.3
   * - cell area (um2)
     - at most 12,330
     - 12,329.2
     - 12,217.6
   * - workload power at TT (mW)
     - at most 66.92
     - 66.91
     - 64.11
   * - setup, func SS, clk_f / clk_h / clk_q (ps)
     - 0, and s12 less 5 ps
     - 24.0 / 87.3 / 259.1
     - 40.4 / 83.8 / 256.2
   * - setup, shift SS (ps)
     - 0
     - 209.3
     - 246.5
   * - hold, func FF / shift FF (ps)
     - 0, and s12 less 5 ps
     - 9.6 / 9.6
     - 9.8 / 8.4
   * - static IR drop
     - 3%
     - 1.22%
     - 0.61% (4.2 mV)
   * - placed cells, hold buffers
     -
     - 81,666, 1,327
     - 80,032, 952
   * - bench, twelve runs (``rtl_simulation_s``)
     - 40 s
     - 22.4 s
     - 14.9 s
   * - mutants, all and control; lines and branches covered
     -
     - 100%, 85%; 98.2%, 96.9%
     - 100%, 90%; 98.8%, 96.5%

Every worst slack of s12 is kept within 5 ps or improved: clk_h loses 3.5 ps and clk_q 2.9 ps, both on the reset
broadcast from the divider (``make worst-paths``), which the ECO's targets hold. The worst hold in shift mode at
FF is 8.4 ps, 1.2 ps under s12's 9.6 ps, at the input port pma_rx_data[131] into link 1's receive gearbox. The
sign-off times the shift-mode input ports from one reference register (link 1's syndrome term[0]), the ECO from
the constraints' own, and the ECO's timer read 9.8 ps there. This endpoint misses the aim of keeping every
endpoint other than the macro inputs at 9.6 ps or more at FF; it is listed as open.

The north and south pins keep their edges, layers, order by link and counts, but 900 of the 964 pins of the LEF
stand at other positions than in release 2.0 (v02), because the flow's pin placer sets them after global
placement, which the new netlist changes. clk_h_out, clk_q_out, the 39 notch face pins and the supply straps are
unchanged. The chip's wiring to the fr_* and pma_* pins must follow the LEF of v04; freezing the pin positions of
release 2.0 in the floorplan is open.

The project's own checks pass on the layout::

    XSTATE 3 links, data words delivered by link: 630 630 630
    SCAN compared 14252 bits over 16 chains, 0 failures
    DECODE LINKS 3, 504 codewords, 49804 cycles, 5570 array clock pulses, 425304 checks, 0 failures
    CLOCKS PASS divider_start
    CLOCKS PASS divider_upset
    CLOCKS PASS disabled_gates
    clock report: 0 failures
    pass slvt_share 3.8% of 80032 cells, limit 25%
    floorplan check: 16 of 16 items pass

Clocks
~~~~~~

From the clk_f pin without derates (``make clock-report clock-segments``; r27 compares the trees):

.. list-table::
   :header-rows: 1

   * - clock or crossing
     - SS insertion / skew (ps), 2.0
     - SS insertion / skew (ps), 2.1
     - FF insertion / skew (ps), 2.1
   * - clk_f
     - 288.0 to 333.7 / 45.7
     - 287.7 to 326.4 / 38.7
     - 148.3 to 182.2 / 33.9
   * - clk_h
     - 290.1 to 326.0 / 35.9
     - 281.6 to 322.3 / 40.8
     - 158.5 to 182.1 / 23.5
   * - clk_q
     - 304.6 to 321.2 / 16.6
     - 298.9 to 326.3 / 27.4
     - 153.7 to 182.2 / 28.5
   * - worst crossing skew
     - 46.2
     - 48.5 (clk_f to clk_h)
     - 25.4 (clk_h to clk_f)

The sign-off's clock slew is 26.9 ps. The chip's clock unit gains 7.3 ps of clk_f margin (23.6 ps under the
350 ps limit); the trunk's aim of about 300 ps is missed (r27).

Hold buffers
~~~~~~~~~~~~

``make hold-report`` on the layout, against s12 (macro input figures at FF rest on the macro's typical-only view
and are estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - s12
     - s15
   * - hold buffers (tree stage / global route / ECO)
     - 1,327 (1,013 / 69 / 245)
     - 952 (665 / 45 / 242)
   * - macro-input hold buffers, median FF hold with them
     - 617, 50.2 ps
     - 308, 30.9 ps
   * - lowest FF hold with hold cells at the other endpoints that have them (ports in func mode)
     - 11.5 ps
     - 10.4 ps

Power by group
~~~~~~~~~~~~~~

``make power-table`` splits the workload power at TT (scripts/power_table.py now puts the spare cells in a group
of their own, since their flip-flops take their clock pin from a tie net). Against s12, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - s12
     - s15
     - change
   * - clock tree buffers
     - 7.948 (650 cells)
     - 7.272 (737 cells)
     - -0.676
   * - clock gates (divider and enable)
     - 0.074 (48)
     - 0.181 (105)
     - +0.107
   * - clk_f registers, free-running
     - 2.699 (1,822)
     - 1.422 (952)
     - -1.278, the solver's holding and result-stage registers now behind gates
   * - clk_f registers behind a gate
     - 12.918 (7,152)
     - 12.295 (8,022)
     - -0.623, the syndrome values and lock registers behind gates of their own
   * - clk_h and clk_q registers
     - 4.883
     - 4.843
     - -0.040
   * - hold buffers
     - 0.191 (1,327)
     - 0.101 (952)
     - -0.090
   * - setup repair buffers, port buffers, other logic
     - 8.399
     - 8.194
     - -0.205
   * - spare cells
     -
     - 0.001 (960)
     - +0.001
   * - macros (Liberty and modeled)
     - 29.794
     - 29.793
     - 0
   * - total
     - 66.910
     - 64.107
     - -2.803 (4.2%)

The held-register gates save 2.5 mW in the registers and the clock tree. Activity comes from the workload run
without cell delays, and the macros from their typical-only view, so these figures are estimates.

Release run, s16
----------------

``signoff run signoff/adelboden_fec3.toml --release`` on commit 587b7bb, in the project checkout with a clean
working tree, gives::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 484 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adelboden_fec3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is open, and ``signoff/pending`` does not exist. Its figures equal s15's. Commit 587b7bb carries the tag
``v2.1``. s16 took 50 minutes.

Two links, s17
--------------

The two-link block built from the same commit gives ``SIGNOFF PASS adelboden_fec: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, with its outline, cell area and power goals of release 1.1, 13 of 13 planted
faults and the record check against release 1.1's figures (18 of 18 within its 2%). It was not recorded, because
the two-link release stays 1.1. Its netlist is that of release 2.0 byte for byte (50,312 cells), and ``make
release-equivalence`` proves it equal to 1.1's register by register (r26). Its layout takes the flow's changes
of 2.1 (spare groups, macro input padding, tree cells in their fences, hold aim of 9.8 ps): 8,355.8 um2 of cells
(goal 8,470), 43.01 mW (goal 44.06), setup 26.6 ps and hold 10.0 ps in both modes at FF, 0.88% of IR drop. The
flow's own timing of its final stage gives 25.9 / 33.0 / 189.0 ps of setup at SS on clk_f / clk_h / clk_q,
against 30.7 / 96.8 / 282.7 ps in release 1.1 and 33.0 / 65.0 / 245.2 ps from release 2.0's commit (s14); the
ECO's setup targets apply to the three-link block only, and the two-link block's margins were not read path by
path. The project's own checks were not run on it.

Hand-off views, v04
-------------------

``make views LEVEL=adelboden_fec3`` on the release layout writes the GDS, LEF, netlist, SPEF, Liberty at SS and
FF, the SDC of both modes, the clock report at SS and FF with the crossing skew per clock pair, and the reset and
relock report. The views alone reproduce the sign-off's worst slacks within 0.3 ps::

    mode   corner check   views_ps signoff_ps difference
    func   SS     setup       40.4       40.4       -0.0 pass
    func   SS     hold        20.7       20.7       -0.0 pass
    func   FF     setup      235.1      235.1       -0.0 pass
    func   FF     hold         9.8        9.8        0.0 pass
    shift  SS     setup      246.5      246.5       -0.0 pass
    shift  SS     hold        17.5       17.7       -0.2 pass
    shift  FF     setup      590.1      590.1       -0.0 pass
    shift  FF     hold         8.1        8.4       -0.3 pass
    view timing: 0 failures, tolerance 2.0 ps

The shift-mode hold differs because the view SDC references the input ports to the constraints' register and the
sign-off to its own. The reset and relock report gives 100 rows on the RTL and on the final netlist, with the
divider phases unchanged and a receive latency of 86 clk_f cycles in every row (RELOCK PASS). The LEF's north and
south pins stand at new positions (section Three links, s15), so the integration notes were rewritten from v04.
