r23: the two-link block's margins after the derivative's commits
================================================================

Release 1.1 of adelboden_fec was built from commit 1dc9d7e. The same level rebuilt from ee2f4de (s11) passes the
whole sign-off but keeps less setup margin at SS on clk_h, clk_q and in shift mode. Every one of the three losses
goes back to one input change. The derivative's text in ``rtl/bm_solver.v`` makes synthesis write a different
two-link gate netlist, although that netlist is equivalent to release 1.1's register by register. On that netlist
the CTS-stage repair leaves one clk_h chain at RVT, and the placer puts the root gates of link 0's reset tree
about 25 um further north. The repair also buffers link 1's reset fan-out as a chain of small cells. None of the
flow's own changes between the two commits alters the two-link layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - threads
   * - rebuilt from 1dc9d7e at 4 threads
     - ``make finish`` in a clean clone of 1dc9d7e, then ``signoff run signoff/adelboden_fec.toml --only slack -j 4``,
       ``make worst-paths`` and ``make clock-report``
     - 4 (synthesis at the makefile's 8)
   * - s11
     - the ee2f4de layout of runs/s10_rebuild_both_levels.rst, with its sign-off and report files, used as they were
     - 6
   * - cross build
     - ``make finish`` in a clone of 1dc9d7e with ``rtl/bm_solver.v`` and ``rtl/codeword_buffer.v`` taken from ee2f4de
     - 4
   * - synthesis variants
     - synthesis of 1dc9d7e with ee2f4de's ``constraints/func.sdc``, with ee2f4de's RTL, with only its
       ``bm_solver.v`` and with only its ``codeword_buffer.v``
     - 4

The rebuild from 1dc9d7e reproduces release 1.1. Its sign-off slack group gives setup 30.66 ps and hold
9.029 ps, which are the figures in runs/signoff.csv. ``make worst-paths`` on it prints, row for row, the table of
runs/r20_worst_paths.rst. Release 1.1 (s06) was built at 8 threads, so the flow gives the same figures at 4 and 8
threads. Each path was timed on the final DEF with the extracted SPEF in OpenSTA, with sign-off's libraries, the
SDC's derates and propagated clocks. The reports also give the place of every cell. The worst paths and slacks
equal the sign-off's own reports of both layouts to 0.1 ps.

The input that changed
----------------------

The changes from 1dc9d7e to ee2f4de under flow, constraints, tools, the makefiles and rtl were checked in turn:

* ``flow/macros.tcl`` now sources ``flow/regions.tcl`` before the macros are placed, and ``flow/hierarchy.tcl``
  looks up names below an optional ``u_fec`` prefix.
* ``constraints/func.sdc`` finds the divider gates with a leading ``*``.
* ``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl`` and ``flow/netlist_area.py`` take that prefix too.
* The tree's ``-sink_clustering_size 32``, the clock gate sizes in ``LAYOUT_DONT_USE`` and the synthesis estimate
  with derate all apply to adelboden_fec3 only.
* ``rtl/bm_solver.v`` and ``rtl/codeword_buffer.v`` gain the three-link transport stages inside generate blocks.
  The two-link branch has the same logic as release 1.1's text.

Synthesis at 4 threads settles which of these reaches the netlist:

.. list-table::
   :header-rows: 1

   * - RTL
     - constraints
     - standard cells
     - netlist
   * - 1dc9d7e
     - 1dc9d7e
     - 50,807
     - equal to the rebuild from 1dc9d7e (synthesized at 8 threads)
   * - 1dc9d7e
     - ee2f4de
     - 50,807
     - equal to the rebuild from 1dc9d7e
   * - 1dc9d7e, ``bm_solver.v`` of ee2f4de
     - 1dc9d7e
     - 50,312
     - equal to s11's
   * - 1dc9d7e, ``codeword_buffer.v`` of ee2f4de
     - 1dc9d7e
     - 50,807
     - equal to the rebuild from 1dc9d7e
   * - ee2f4de
     - ee2f4de
     - 50,312
     - equal to s11's

Both netlists have 9,092 flip-flops and 12 macros. Their combinational cells differ across the whole block, not
only in the solver, and the LVT share is 34.0% against 36.2%. The cross build keeps 1dc9d7e's flow,
constraints and settings and takes the two RTL files of ee2f4de, and its final DEF equals s11's byte for byte.
The region script's new order, the name lookups, the derivative's settings and the thread count (4 against 6)
therefore leave the two-link layout as it was. The region figures follow the netlist alone. The south band holds
4,744 and 4,616 cells up to y = 25.38 um in the rebuild from 1dc9d7e, and 4,585 and 4,587 cells up to 25.11 um
in s11 and the cross build.

clk_h
-----

Release 1.1's worst clk_h path runs from ``u_clock_divider.block_rst_hold`` (clk_f) to
``gen_link[1].u_link_registers.corr_sym_count[13]`` (96.8 ps). In s11 the same pair has 107.5 ps. s11's worst
runs from ``gen_link[1].u_rx_symbol_gearbox.gb_word[1]`` (clk_f) to ``gen_link[1].u_detranscoder.dt_payload[9]``
(65.0 ps), and the same pair has 185.2 ps in the rebuild from 1dc9d7e. The pair loses 120.2 ps between the
layouts.

The placement of this pair is the same in both layouts. Both registers and the ten cells between them sit in
link 1's detranscoder area (x 189 to 200 um, y 52 to 74 um), with 38 um of data wire in the rebuild from 1dc9d7e
and 32 um in s11. The cells are the same too: one inverter, six AO32, an AO331, an AO33 and an AO21. Their
threshold voltage differs. In the rebuild from 1dc9d7e the chain is one SLVT inverter, eight LVT cells and one RVT
cell, and the capture flip-flop is LVT. In s11 all ten cells and the capture flip-flop are RVT. The ten cells take
542.3 ps against 418.2 ps. After placement eight of the ten s11 cells were still SLVT or LVT. The clock tree stage
(``flow/cts_repair.tcl``) first swapped ``dt_payload[9]`` to RVT under the rule of 145 ps of slack for clk_h,
and its ``repair_timing`` then set all ten cells to RVT. In the rebuild from 1dc9d7e the same stage left eight of
them at LVT. The repair's log gives counts only, so why it chose RVT for this chain cannot be read from it.

The tree costs the pair 4.6 ps more. The launch arrives 36.8 ps later and the capture 24.1 ps later, and 8.1 ps
come back as reconvergence credit through the new root buffer.

clk_q
-----

Both worst clk_q paths start at ``block_rst_hold`` and end on link 0's ``u_tx_pma_gearbox.pma_tx_data``
registers: bit 21 in release 1.1 (282.7 ps) and bit 27 in s11 (245.2 ps). Bit 21 has 298.7 ps in s11, and bit 27
has 309.2 ps in the rebuild from 1dc9d7e. The path is the head of link 0's reset tree, whose root gates reach
about 2,000 registers of link 0 (y 1 to 101 um) and the solver.

The cause is the placement of that tree's root gates. In the rebuild from 1dc9d7e an OR3x2 at (112.0, 26.3)
feeds two large inverters in series at (87.1, 26.3) and (41.4, 26.3). The signal runs west along y = 26 um and drops
into the PMA registers at y = 2 to 8 um, with 118 to 119 um of wire. s11's netlist splits the reset at an OR3x2
into two OA21x2 gates, one of them for link 0's error counters and receive egress at y 65 to 100 um. That OR3x2 is
placed 21 um north of the divider at (128.8, 49.0). The OA21x2 for the rest of link 0 and the solver sits at
(63.8, 50.9), and its OR2x6 at (36.8, 50.9). From there a buffer and two inverters come back down to
y = 26 um. The path has 196 um of wire in 9 cells against 118 um in 11. Data delay is 412.8 ps against
380.1 ps (356.1 ps for bit 27 in the rebuild from 1dc9d7e).

The tree adds about 30 ps to launch and to capture alike, and it gives 5.8 ps less reconvergence credit
(14.4 against 20.2 ps). Of the 37.5 ps lost between the worst paths, 32.7 ps are data delay and 6.1 ps are
clock. The capture flip-flop's setup time gives 1.2 ps back.

Shift mode
----------

Shift mode's worst path is a reset path under the 1,000 ps bound that ``constraints/shift.sdc`` puts on
``rst_n``, with clock latency ignored. In release 1.1 it ends on ``gen_link[0].u_link_registers.corr_sym_count[0]``
(254.4 ps, 274.4 ps in s11). It passes an OR4x2 at the reset block and then makes a 157 um jump to link 0's error
counter at (34, 92). In s11 the worst ends on ``gen_link[1].u_tx_pma_gearbox.staged[42]`` (163.9 ps). The same
pair has 440.2 ps in the rebuild from 1dc9d7e.

The cause is the repair's buffering and sizing of link 1's reset fan-out. The clock tree has no part in it, and the
placement hardly differs. Both paths leave the reset block at (131, 30), rise to y = 55 to 61 um and come back to
the register at y = 3 to 5 um, with 121 um of wire in s11 against 119 um. After the reset bypass gate, s11 takes
677 ps in 12 cells, against 402 ps in 8. s11's netlist starts the fan-out with a NAND2x1, which drives 13.3 fF
at 178 ps of slew (87 ps). Four repeaters follow in series (an INVx5 and three BUFx3), each driving 9 to 19 pins
(170 ps in all). Then come an RVT AND2x2 that drives 15 pins (94 ps) and two RVT INVx2 with 10 and 7 loads
(134 ps). The placement stage's repair put the repeaters in as an INVx4, a BUFx6f and two BUFx3. The clock tree
stage's repair cut the BUFx6f to a BUFx3, took one BUFx3 from SLVT to LVT and the AND2x2 from SLVT to RVT. The
repairs of the placement and tree stages time the functional constraints only, and those do not hold the shift
bound on ``rst_n``.

The clock tree
--------------

In s11 the tree has one more stage at its root, which all three clocks pass. In the rebuild from 1dc9d7e the clk_f
port drives the clk_h divider gate, a BUFx24 leaf and a BUFx3 branch directly. In s11 it drives a BUFx10 root buffer at
(120.6, 30.2), which then drives the divider gate and two branches. Insertion at SS (``make clock-report``)
becomes 313.3, 308.6 and 314.2 ps against 282.5, 284.7 and 289.1 ps for clk_f, clk_h and clk_q. Skews stay
at 16 to 21 ps. Because launch and capture both move, the tree's share of the losses is small (4.6 ps on clk_h,
6.1 ps on clk_q, none in shift mode).

Before and after
----------------

Slack in ps at SS, sign-off's worst per group. The "same pair" rows time the other layout's worst path.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 = 1dc9d7e (rebuilt from 1dc9d7e at 4 threads)
     - ee2f4de (s11)
   * - setup clk_f
     - 30.7
     - 33.0
   * - setup clk_h, worst
     - 96.8 (block_rst_hold to link 1 corr_sym_count[13])
     - 65.0 (link 1 gb_word[1] to dt_payload[9])
   * - clk_h, gb_word[1] to dt_payload[9]
     - 185.2
     - 65.0
   * - clk_h pair, launch and capture latency, credit, data delay
     - 290.0, 241.8, 0.0, 525.0
     - 326.8, 265.9, 8.1, 637.5
   * - setup clk_q, worst
     - 282.7 (to link 0 pma_tx_data[21])
     - 245.2 (to link 0 pma_tx_data[27])
   * - clk_q worst, launch and capture latency, credit, data delay, wire
     - 293.6, 244.5, 20.2, 380.1, 118 um
     - 324.4, 275.0, 14.4, 412.8, 196 um
   * - setup shift, worst
     - 254.4 (rst_n to link 0 corr_sym_count[0])
     - 163.9 (rst_n to link 1 staged[42])
   * - shift, rst_n to staged[42], data delay and wire
     - 527.5, 119 um
     - 803.0, 121 um
   * - insertion at SS, clk_f, clk_h, clk_q
     - 282.5, 284.7, 289.1
     - 313.3, 308.6, 314.2
   * - synthesized standard cells, LVT share
     - 50,807, 36.2%
     - 50,312, 34.0%

The cross build (1dc9d7e with ee2f4de's two RTL files) gives s11's figures, because its DEF is s11's.

Report excerpts
---------------

The clk_h pair, last cells before the capture register (OpenSTA, fanout, cap, slew, delay, arrival):

.. code-block:: text

   rebuilt from 1dc9d7e at 4 threads
        2    1.1   23.1   52.9 1559.2 v _086442_/Y (AO32x1_ASAP7_75t_R)   @ 200.0,63.6
        1    1.4   21.9   50.6 1609.9 v _093235_/Y (AO33x2_ASAP7_75t_L)   @ 199.6,64.9
        1    0.6   13.5   26.8 1637.0 v _093236_/Y (AO21x1_ASAP7_75t_L)   @ 199.5,72.8
                                185.2   slack (MET)
   s11
        2    1.3   25.5   55.4 1682.7 v _076978_/Y (AO32x1_ASAP7_75t_R)   @ 199.3,66.0
        1    1.2   24.5   67.8 1750.6 v _094240_/Y (AO33x2_ASAP7_75t_R)   @ 199.3,68.2
        1    0.6   15.6   36.6 1787.5 v _094241_/Y (AO21x1_ASAP7_75t_R)   @ 199.5,74.1
                                 65.0   slack (MET)

The clk_q path in s11, leaving the divider northwards:

.. code-block:: text

        4    4.7   19.9   10.9 2878.7 v rebuffer4034/Y (INVx4_ASAP7_75t_SL)   @ 128.8,28.2
        2   10.7   55.4   53.0 2933.4 v _066790_/Y (OR3x2_ASAP7_75t_SL)   @ 128.8,49.0
        2    7.0   33.4   37.1 2976.9 v _083061_/Y (OA21x2_ASAP7_75t_SL)   @ 63.8,50.9

The shift path in s11 (``signoff`` timing report, SS):

.. code-block:: text

     4   13.3160    0.1777    0.0872    0.2574 ^ _074617_/Y (NAND2x1_ASAP7_75t_L)
    19   17.8830    0.0607    0.0559    0.4692 v rebuffer3422/Y (BUFx3_ASAP7_75t_L)
    15   17.2872    0.1005    0.1005    0.6282 v _082331_/Y (AND2x2_ASAP7_75t_R)
                                        0.1639   slack (MET)

What was not run
----------------

* The whole sign-off of the rebuild from 1dc9d7e was not run, only its slack group, which gives SIGNOFF PARTIAL
  with the slack group passed.
* The cross build was not signed off. Its DEF equals s11's, and s11's sign-off stands for it.
* s11 was not rebuilt. Its layout and reports were used as they were.
* Hold at FF was not compared, and no fix was tried.
* The repair's reasons for each cell's threshold voltage and size cannot be read from its log, which gives counts
  only (in the tree stage about 21,300 threshold-voltage changes in s11 against 14,800 in the rebuild from
  1dc9d7e). The causes above therefore rest on the stage-by-stage cell masters read from the DEFs of each stage.

Three ways to recover the margins come out of this, and none of them was tried. The two-link level can be built
from release 1.1's netlist, which ``make release-equivalence`` proves equal to the new one. The two-link branch of
``rtl/bm_solver.v`` can keep release 1.1's text. The tree stage's repair can be given the shift bound on ``rst_n``
as a goal. The synthesis variants show that the netlist changes with the RTL text alone, so only the first can be
expected to give back release 1.1's layout. The cross build shows the new flow files to be neutral on the new
netlist, and the same build on release 1.1's netlist was not run.
