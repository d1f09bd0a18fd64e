s21: release 3.0, the 25G speed grade adelboden_fec3_25g
=========================================================

Release 3.0 is the three-link block at clk_f 775.8 ps with the function of release 2.2, new base layers and the
outline and pin positions of release 2.1 (Adelboden-FEC specification, section 25G speed grade). Its layout is run
g2 of r34, built by ``make finish LEVEL=adelboden_fec3_25g FLOW_THREADS=8`` (final DEF sha256 0832d6c3...). At
the release commit ``make finish`` finds every stage up to date, so the layout is that of the commit's files.
Run s21 is ``make signoff LEVEL=adelboden_fec3_25g SIGNOFF_ARGS="--record -j 4"`` at commit 8a81323, which runs
the whole sign-off with the record and then the project's own checks::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       15 of 15 items passed
    SIGNOFF PASS adelboden_fec3_25g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check had no row of this level before and is not applicable in s21, which writes its figures into
runs/signoff.csv. The lock check passes (3 of 3 items, with the grade's locked limits included). Run s22 is ``signoff run
signoff/adelboden_fec3_25g.toml --release -j 4`` on commit 4fb21bb, which adds the record and the
documents to 8a81323, on the layout rebuilt there by ``make finish LEVEL=adelboden_fec3_25g`` from an empty build
folder (final DEF 0832d6c3..., as in s21): SIGNOFF PASS adelboden_fec3_25g, 30 passed (lock 3 of 3, record 18 of 18, goals 6 of 6, faults 15 of 15, mutants 2 of 2 with a fourth survivor, the patched link_registers.v:126), nothing open; tag v3.0 at 4fb21bb (row s22 of runs/runs.csv).

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (s18), 822 ps
     - release 3.0 (s21), 775.8 ps
   * - setup, func SS: clk_f / clk_h / clk_q (make worst-paths)
     - 40.4 / 61.6 / 256.2 ps
     - 41.8 / 52.4 / 219.7 ps
   * - hold, func FF / shift FF
     - 9.8 / 7.5 ps
     - 9.8 / 9.6 ps
   * - setup, shift SS
     - 245.0 ps
     - 192.6 ps
   * - clk_f insertion at SS (make clock-report), skew
     - 287.7 to 326.4 ps, 38.7 ps
     - 239.9 to 273.6 ps, 33.8 ps
   * - clk_h, clk_q insertion at SS
     - 281.6 to 322.4 ps, 298.9 to 326.3 ps
     - 238.6 to 280.7 ps, 252.9 to 267.7 ps
   * - worst crossing skew at SS, clock slew at TT
     - 48.5 ps, 26.9 ps
     - 46.5 ps, 43.0 ps
   * - cell area, synthesized and placed cells
     - 12,217.6 um2, 72,130, 80,032
     - 12,312.2 um2, 73,394, 81,368
   * - SLVT share (make vt-share)
     - 3.8%
     - 4.2% (LVT 13.0%, the clock tree among them)
   * - workload power at TT: total, clock, registers, logic, macros
     - 64.12, 7.46, 18.56, 8.30, 29.79 mW
     - 66.17, 7.29, 19.58, 8.91, 30.38 mW
   * - leakage, workload energy
     - 2.40 mW, 340.7 nJ
     - 2.41 mW, 331.1 nJ
   * - IR drop
     - 0.61%
     - 0.67% (4.7 mV)
   * - wire length, vias
     - 451,622 um, 760,807
     - 452,971 um, 766,801
   * - receive latency, codeword period, spread
     - 86, 264, 0
     - 86, 264, 0

Power stays 4.7 mW under the goal of 70.91 mW and the cell area 638 um2 under 12,950 um2. The LVT clock tree adds
no visible leakage (2.41 against 2.40 mW): the clock network's power falls with its shorter wires and
smaller buffers, while registers and logic rise with the clock.

Hold buffers by class (make hold-report), against release 2.1's 952:

======================  =========  ========
class                   2.1 (s15)  3.0
======================  =========  ========
first scan input        13         14
inner scan link         81         50
within one clock        40         21
crossing between clocks 48         57
macro input             308        355
port                    462        483
all                     952        980
======================  =========  ========

The macro inputs keep a median of 28.6 ps of FF hold with their cells (30.9 ps in 2.1); every other endpoint
keeps at least 9.6 ps at FF in both modes, the project's aim.

Worst paths at SS (make worst-paths)::

    func  setup clk_f     41.8  16 stages  u_fec.gen_link[0].u_codeword_lock.base_slip[1] -> ...align_word[2]
    func  setup clk_h     52.4  10 stages  u_fec.gen_link[0].u_rx_symbol_gearbox.gb_word[35] (clk_f) -> detranscoder
    func  setup clk_q    219.7  11 stages  u_fec.u_clock_divider.block_rst_hold (clk_f) -> tx_pma_gearbox
    shift hold  clk_f      9.6   2 stages  fr_tx_data[179] -> u_fec.gen_link[2].u_tx_ingress.in_data[5..]

The worst clk_f path is still the codeword lock's slip path of r33, now with 41.8 ps.

Own checks
----------

On the same layout (make signoff runs the first group after the sign-off): the four-state reset test on the RTL
and on the final netlist (XSTATE PASS, 1,890 data words), the scan shift through the 16 chains (14,249 bits, chains
of 889 and 890, 0 failures), the decode unit test over the 42 slot phases in Verilator and the four-state
simulator (504 codewords, 425,304 checks, 0 failures), the clock checks (divider_start, divider_upset,
disabled_gates), the clock report at SS and FF (0 failures), the SLVT share, the floorplan check (17 of 17,
pins 962 of 962 at their table positions), the clock segments at SS and FF, the hold-buffer report, the worst
paths, power by group (the groups add up to the sign-off's figures within 0.001 mW), the spare list (120 groups,
none in use, doc/spare_groups_fec3_25g.rst), the reset and relock report on the RTL and the final netlist (100
rows, 0 failures, latency 86), and ``make hold-run`` on the synthesized and final netlists (4 of 4 each, r35).

Releases 2.1 and 2.2 from the same commit
-----------------------------------------

A clean clone of commit 8a81323 (``make finish LEVEL=adelboden_fec3_eco1 FLOW_THREADS=8``, then ``make synth``)
gave the digests of before the job:

=======================================  ==================  ==========================================
file                                     sha256              equal to
=======================================  ==================  ==========================================
release 2.1 final DEF                    9ee10f03...ccf20    r30
release 2.2 final DEF                    c144d1a8...c3128    s18
release 2.1 synthesized netlist          fc96ddf4...fdf8d5   the build of release 2.2's commit
release 2.2 synthesized netlist          b713aef1...29a2f8   the build of release 2.2's commit
two-link synthesized netlist             1d588f24...944e24f  the build of release 2.2's commit
=======================================  ==================  ==========================================

Run s23 is ``signoff run signoff/adelboden_fec3_eco1.toml --release -j 4`` in the project checkout at 8a81323 on
release 2.2's layout, not recorded: SIGNOFF PASS adelboden_fec3_eco1, 31 passed (lock, frozen, goals, record against s18 and 15 faults among them), not applicable antenna, rebuilt and levels. Later commits up to the tag change records and documents only.

Views (v06)
-----------

``make views LEVEL=adelboden_fec3_25g`` wrote GDS, LEF, SS and FF Liberty, netlist, SPEF, the SDC of both modes,
the clock report per clock pair at SS and FF and the reset and relock report into build/adelboden_fec3_25g/views
in 4 minutes. ``make views-pins`` finds the LEF's 964 pin blocks equal to v04's, line for line, and fails on a
copy with clk_h_out moved by four tracks. Timed on the views alone, both modes reproduce s21's worst slacks
within 0.6 ps (shift hold at FF 9.1 against 9.6 ps, every other figure within 0.1 ps).

The same clean clone then ran ``make finish LEVEL=adelboden_fec3_25g FLOW_THREADS=8`` from an empty build folder:
its synthesized netlist (sha256 fcf5e78a...) and final DEF (0832d6c3...) equal those of the project checkout
that s21 signed off.
