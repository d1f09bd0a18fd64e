r25: a column for each link in the derivative
===============================================

At the first placement of the derivative (r21) link 1's transmit chain went to the rows east of the solver's
region, 183 um (median) from its RS encoder in the south band, because nothing bounded a link's north logic to
a column. Three floorplans with a column per link were built on the committed RTL and synthesis of
``adelboden_fec3`` (s10's netlist, 72,004 cells) and judged at placement and global route against p5 of r21 and
the finished layout of s10. None was kept. The flow changes of the last try are kept as ``runs/r25_columns.patch``
(apply to the commit of this record, then ``make finish LEVEL=adelboden_fec3``); the earlier two were steps of the
same scripts. All runs at 8 threads.

Every try puts each link's registers of its north units (every unit that is not in the south band, under
``gen_link[N]``) and the logic that drives only them into a group of its own, found by the region script's passes,
and sizes the columns from those areas. The three links' north units are 2,279, 2,272 and 2,268 um2 of cells at
the floorplan, the solver 1,990 um2, and 256 um2 of cells serve several links or none.

A: the plan's columns as written
--------------------------------

Link 0 west of the middle between the west stacks (x 47.2 um), link 1 from there to the solver's region
(x 98.5 um), link 2 east of the region and above the notch, the strip above the region free::

    link 0 column: 14737 cells, 2279 um2 in 3000 um2 of rows, density 0.76
    link 1 column: 14638 cells, 2272 um2 in 3479 um2 of rows, density 0.65
    link 2 column: 14500 cells, 2268 um2 in 6414 um2 of rows, density 0.35

Detailed placement failed (``DPL-0036``, 6,448 sites short). The rows west of the solver's region hold both
stacks of links 0 and 1, 5,820 um2 of rows after the stacks and their halos, for 4,551 um2 of north cells of
the two links, a density of 0.78 against 0.35 for link 2 above the notch.

B: columns of equal density around the solver's region
------------------------------------------------------

Link 0 takes the rows above link 1's stacks up to its share, link 1 the rows around its stacks, over the solver's
region and east of it, link 2 the rest above the notch, each at 0.51. Global placement stopped
(``GPL-0301``: the cells outside every region at 143% of the rows left to them), since only the notch's inner
corner stayed free. B2 left the strip above the solver's region free as well, at 0.54 a column, and took the
columns away before the clock tree, because the tree's buffers join no group and the legalizer moves them out of
every region (in s10 the groups hold 1,093 repair and hold buffers between them, and none of the 650 tree
buffers). B2 placed link 1's receive logic round its stacks and its transmit chain in its rows north-east of the
solver's region, so the split of r21 came back inside the bounds:

.. list-table::
   :header-rows: 1

   * - figure
     - p5 of r21
     - B2
     - C
   * - placed setup at SS, clk_f / clk_h / clk_q (ps, ideal clocks)
     - -30.9 / 17.8 / 278.5
     - -572.9 / -278.4 / 38.4
     - -437.4 / -384.1 / 235.2
   * - after the tree stage's repair (s10: 19.4 / 57.6 / 215.2)
     -
     - 31.8 / 38.6 / 160.8
     - 24.2 / 59.2 / 157.2
   * - link 1 transmit symbol gearbox to RS encoder, median / max um
     - 183.0 / 215.9
     - 172.3 / 208.4
     - 77.5 / 112.8
   * - link 0 result far end to chien_forney, median / max um
     - 15.6 / 71.1
     - 55.6 / 117.6
     - 84.6 / 98.6
   * - link 1 rx_pma_gearbox to codeword_buffer, median / max um
     - 26.0 / 36.5
     - 39.5 / 51.0
     - 82.2 / 103.4
   * - link 2 result far end to chien_forney, median / max um
     - 55.4 / 87.0
     - 52.5 / 83.3
     - 37.5 / 76.4

B2 was set aside at placement. Its global route was overwritten by the next floorplan before it was read.

C: the solver's region at the foot of link 1's column
-----------------------------------------------------

The columns follow the areas exactly when the solver's region moves from between the stacks and the notch's
corner to the foot of link 1's column, on top of the south band, with link 1's stacks above it. Link 1's logic then
stands between its stacks and the region, as the plan asks, and the columns are rectangles::

    link 0: 6 macros from x 3.996 to 42.236 um
    link 1: 6 macros from x 96.984 to 135.224 um
    link 2: 6 macros from x 190.188 to 228.428 um
    solver region: 13034 cells, x 60.912 to 145.422, y 30.780 to 74.250 um, free strip to 80.190 um
    link 0 column: x 1.080 to 60.912 um, 14737 cells, 2279 um2 in 4388 um2 of rows, density 0.52
    link 1 column: x 60.912 to 171.234 um, 14638 cells, 2272 um2 in 4359 um2 of rows, density 0.52
    link 2 column: x 171.234 to 247.320 um, 14500 cells, 2268 um2 in 4369 um2 of rows, density 0.52

.. image:: r25_placed_columns.png

The placement of C with the units in colour. Each link's north logic stands in its column between its framer
pins and its band column, and link 1's transmit chain lies 78 um (median) from its RS encoder instead of 183.
The solver's syndrome routes shorten (link 0: 26 um median against 58), but link 1's receive buses from its PMA
gearbox cross the solver's region to its stacks (82 um against 26) and the shared result stage stands 85 um from
link 0's Chien unit.

Its global route has 43 edges over the adjusted capacity (s10: 62), the tightest spot at 103% at the region's
south-east corner (s10: 106% at its south-west corner) and 678,282 um of wire (s10: 641,154, +5.8%). The
finished layout, in the flow's own timing on the extracted routes:

.. list-table::
   :header-rows: 1

   * - figure
     - s10
     - C
   * - setup at SS, clk_f / clk_h / clk_q (ps)
     - 23.5 / 87.5 / 259.4
     - 29.0 / 91.4 / 177.0
   * - shift setup at SS (ps)
     - 206.5
     - 124.2
   * - hold at FF, func and shift (ps)
     - 9.6 / 9.6
     - 9.6 / 9.6
   * - clk_f insertion at SS, min / max (ps), limit 350
     - 288.0 / 333.7
     - 319.3 / 397.2
   * - hold buffers (ports, crossings, within one clock, macro inputs)
     - 1,327 (559, 88, 1, 617)
     - 2,200 (1,105, 287, 122, 637)
   * - cell area (um2), goal 12,330
     - 12,329.3
     - 12,433.6

C was set aside: its clk_f insertion breaks the specification's 350 ps, its cell area exceeds the goal, and its
clk_q and shift setup lose 82 ps. clk_f and clk_h gain 5.5 and 3.9 ps. The worst clk_q and shift paths are the
reset fan-out from ``u_clock_divider.block_rst_hold`` and ``rst_n``, which no repair works on at these slacks.
The tree is later and less even: the hold buffers grow at the ports and crossings, whose hold follows the
skew between the tree's branches. Its whole sign-off was not run.

What limits the columns
-----------------------

The locked outline leaves too few rows west of a solver's region that stands between link 1's stacks and the
notch's inner corner for two links' north logic, so columns sized from the unit areas either send part of link 1
past the region (B2, which repeats r21's split) or move the region (C). Region fences keep out the tree's
buffers, so a column can bound placement only, and the cells that serve several links need unfenced rows. With
the cell-area goal at s10's own figure (12,329.2 against 12,330 um2), a floorplan that adds wire and buffers
cannot be kept, whatever its timing. The floorplan stays that of s10, and the floorplan check has no column item,
since the released layout has no columns to check.
