r28: hold at the macro inputs
=============================

In release 2.0 (s12) 617 of the 1,327 hold buffers serve macro inputs. The hold-buffer report of that layout
gives them a median FF hold of 50.2 ps with their cells and -22.9 ps without, two cells and 73.7 ps of cell delay
per endpoint:

.. code-block:: text

   class                    stage  buffers  margin-only  endpoints    min  median    max  <-30  -30..-20  -20..-10  -10..0  0..3  >=3
   macro input                cts      587            2        433  -50.3   -22.9   91.7   106       146        99      36    12   34
   macro input                grt       30            1         44  -43.5   -35.5   10.8    27         8         4       1     1    3
   class                    stage  endpoints   min  median    max  <-30  -30..-20  -20..-10  -10..0  0..3   >=3  cells  cell ps  wire ps
   macro input                all        433  20.1    50.2  137.7     0         0         0       0     0   433      2     73.7      0.3

The repairs before routing aim 3 ps above the constraints, with 18 ps of hold uncertainty on the macro clock
pins in place of 8, which is 13 ps of FF hold in sign-off's terms. The macro inputs ended about 37 ps above that.

Cause
-----

Each candidate was measured on release 2.0's own build. The tree was built again from its placed database in a
session with both corners loaded, as the tree stage loads them, and the hook's steps were replayed up to the hold
repair. Every figure below is FF hold at the 1,044 macro input pins that have a hold path.

.. list-table::
   :header-rows: 1

   * - candidate
     - measured
     - share of the excess
   * - clk_h at FF with the slow corner's latency up to the divider
     - Both corners loaded against FF alone on the same tree database: 0.0 ps at every pin, when the database is
       read and in the session that built the tree. The divider's clk_h gate switches 40.7 ps after the clk_f pin
       at FF in both. The repair's first row (-65.88 ps at link 1, bank 1, ren_in) equals the FF-only report.
     - none
   * - 18 ps of hold uncertainty on the macro clock pins
     - 10.0 ps at every pin, since the pin setting replaces the clock's 8 ps.
     - the stated margin
   * - placement estimates against the extracted routes
     - On the finished layout each pin reads a median 4.8 ps more hold than the tree stage's estimate (5th and 95th
       percentiles -1.5 and +10.0 ps, 421 pins).
     - about 5 ps
   * - later stages
     - The repair at global route added 30 cells on macro inputs and the ECO none.
     - a few pins
   * - the repair after the tree
     - After the tree stage the macro inputs stand at a median 39.0 ps under the stage's constraints, 36 ps above
       its aim, and the worst of the six pins that share a name in each link (174 such groups) at a median 31.6
       ps.
     - about 30 ps

The excess therefore arises in the hold repair after the tree, at the point where a shared write data or
address net branches to the six macros of a link. The six pins behind link 0's ``write_data[0]`` start at -8.2 to
-26.4 ps. In its first pass the repair put an HB4xp67 and an HB2xp67 (42.3 and 28.1 ps) ahead of the inverter
that drives all six, where one cell of about 30 ps would have served the worst pin, and the pins ended at 35.9
to 54.2 ps. With the other five pins excluded, the same repair put one HB4xp67 behind that inverter, whose 73 ps
slew made the cell 97 ps, and the pin ended at 61.9 ps. The repair thus pads each end of a shared net on its own
within one pass, and takes the largest hold cell whatever the need. Offering it only the small hold cells made
things worse (HB1xp67 alone: 3,060 cells in the stage and a median of 51.5 ps at the macro inputs).

Fix
---

``flow/macro_hold.tcl`` pads every shared macro input net once, by its worst pin, ahead of the repairs after the
tree and on the global routes. Each round times every macro input, groups the missing pins by the start of
their worst path, and puts one hold cell ahead of the branch, in front of the loads that those paths take from
the start. The cell is the smallest whose FF delay at a light load covers the worst pin's need (12, 18, 25 and 33
ps for HB1xp67 to HB4xp67, RVT), and a net is padded again while its worst pin misses the aim. Nets with under 100
ps of setup at the branch are left to the stock repair, because a hold cell takes about twice its FF delay at SS
(five nets at each stage). The stock repair then takes every other end, and the macro inputs are met. The
hold-buffer report marks the macro inputs' figures as estimates.

Replayed from the same database after the tree stage's setup repair, the macro inputs stand at a median 16.3 ps
instead of 38.3 under the stage's constraints, and the worst pin of each group at 9.0 ps instead of 31.6. The
stage inserts 1,429 hold cells instead of 1,635 and the worst setup stays at 36.2 ps.

The first flow run padded at the tree stage alone (commit fde8b20). Global routing then took 101 shared nets
below the aim, and the stock repair there padded 205 macro pins one by one, with a median of three cells, so
the macro inputs ended at 52.1 ps. The second run pads at both stages (commit 17239ff).

Stated margin
-------------

The macro's Liberty view is typical-only. Its 50 ps hold arcs and its pin loads serve every corner, so FF hold
at a macro input rests on figures that were not made for FF. The repairs before routing therefore keep 10 ps of
hold above the constraints at the macro inputs, which with their 3 ps margin is an aim of 13 ps of FF hold. The
ECO repairs every end to 9.5 ps on the extracted routes, so a macro input can end between 9.5 and 13 ps only
where routing takes hold from it. FF hold figures at the macro inputs are estimates.

Results
-------

Both runs started from release 2.0's placed database with ``make cts`` and ``make finish
LEVEL=adelboden_fec3 FLOW_THREADS=4``, followed by ``make hold-report``. On the second run ``signoff run
signoff/adelboden_fec3.toml --only slack,electrical -j 4 --out build/so_slack`` passed both checks (setup 53.3 ps
at SS, hold 9.8 ps at FF in both modes, shift setup 213.0 ps at SS), and ``make worst-paths`` gave the worst
setup of each clock. The first run's timing is the flow's report of its final layout on the extracted SPEF.
Release 2.0's figures are those of s12 and its hold-buffer report. Cell area is the final report's total less
fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - tree stage only (fde8b20)
     - tree and global route (17239ff)
   * - hold buffers on macro inputs
     - 617
     - 535
     - 479
   * - macro input endpoints served
     - 433
     - 395
     - 318
   * - FF hold at those endpoints, median (ps)
     - 50.2
     - 52.1
     - 34.1
   * - the same without hold cells, median (ps)
     - -22.9
     - -28.1
     - -24.8
   * - hold cell delay per endpoint, median (ps)
     - 73.7
     - 82.5
     - 60.0
   * - worst pin of each group of six, median (ps)
     - 48.2
     - not measured
     - 31.8
   * - hold buffers, all (tree, global route, ECO)
     - 1,327 (1,013, 69, 245)
     - 1,288 (781, 231, 276)
     - 1,227 (781, 175, 271)
   * - worst FF hold, func and shift (ps)
     - 9.6 and 9.6
     - 9.8 and 9.5
     - 9.8 and 9.8
   * - least FF hold of the other classes with hold cells (ps)
     - 11.5 (crossing)
     - 10.8 (inner scan link)
     - 11.0 (inner scan link)
   * - setup at SS, clk_f, clk_h, clk_q (ps)
     - 24.0, 87.3, 259.1
     - 51.5, 82.2, 224.0
     - 53.3, 81.8, 218.2
   * - setup at SS in shift mode (ps)
     - 209.3
     - not measured
     - 213.0
   * - cell area (um^2)
     - 12,329.2
     - 12,323.7
     - 12,318.4

The macro-input lines of the report on the second run:

.. code-block:: text

   class                    stage  buffers  margin-only  endpoints    min  median    max  <-30  -30..-20  -20..-10  -10..0  0..3  >=3
   macro input                cts      357            3        304  -56.3   -24.7   75.4    87       132        61      13     7    4
   macro input                grt      122            0        141  -56.3   -29.7   -7.8    70        66         4       1     0    0
   class                    stage  endpoints   min  median    max  <-30  -30..-20  -20..-10  -10..0  0..3   >=3  cells  cell ps  wire ps
   macro input                all        318  20.5    34.1  115.9     0         0         0       0     0   318      2     60.0      0.2

The worst pin of each group of six still ends about 19 ps above the aim. The extracted routes read a median 10.0
ps more hold at the macro inputs than the global-route estimates (5th and 95th percentiles 5.3 and 15.5 ps) and
8.5 ps more than the tree stage's, and the hold cells come in steps of 6 to 8 ps.

Setup on clk_h and clk_q
------------------------

clk_h and clk_q lose 5.5 and 40.9 ps against release 2.0. Both worst paths pass a margin-only hold cell that the
repair at global route put on a crossing from clk_f: hold9192 (HB1xp67, 37.7 ps at SS) ahead of link 2's
detranscoder on clk_h, whose end keeps 17.7 ps of FF hold without it, and hold9177 (HB2xp67, 54.4 ps at SS) ahead
of link 1's ``pma_tx_data[47]`` on clk_q. That repair put 32 cells on crossings, 30 of them margin-only, where
release 2.0 has 18. Of these, 24 serve link 1's ``pma_tx_data`` registers, which keep 9.4 to 15.5 ps of FF hold on
the extracted routes without them and have no hold cell in release 2.0. On the global-route estimates at FF these
80 ends read a median 5.5 ps less hold than in release 2.0 (4.9 to 11.7 ps less), and 20 of them fell below the 3
ps aim. Their clocks moved: the clk_q buffer behind the divider (``clkbuf_leaf_0_net1321``) takes 56.0 ps instead
of 52.0, and link 1's clk_f gate switches 2.2 ps earlier. The first run has the same cells on both worst paths
(named hold9193 and hold9178 there), and the macro inputs share none of these paths, so the cells follow from the
placement that the tree stage now leaves and from the global routes of the clock nets. The clk_h and clk_q figures
are therefore not within 5 ps of release 2.0's, and this stays open. Every setup slack is still above 53 ps.

Not run
-------

The whole sign-off, the clock report, the clock tree by segment and the project's other checks were not run on
this layout, and the equivalence of its netlist was not proved. The two-link block shares both hooks and was not
built again. The tree stage's shift-mode FF hold of -8.8 ps (154 ends), which the later repairs take up, is as
in release 2.0. The replays that located the cause ran outside the flow and are not part of the project.

On the release layout
---------------------

The release 2.1 layout (s15) takes these hooks together with the held-register gates, the spares, the tree
cells in their fences and the ECO's setup targets, which hold clk_h and clk_q within 3.5 ps of release 2.0
(83.8 and 256.2 ps). ``make hold-report`` gives 952 hold buffers (665 at the tree stage, 45 at global route, 242
in the ECO), of which 308 serve macro inputs at a median 30.9 ps of FF hold with their cells (617 at 50.2 ps in
release 2.0). The worst functional hold at FF is 9.8 ps. In shift mode the worst is 8.4 ps at the input port
pma_rx_data[131], which the sign-off times from another reference register than the ECO (s15); it is listed as
open. The ECO's hold aim is now 9.8 ps.
