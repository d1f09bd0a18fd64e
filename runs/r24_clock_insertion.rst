r24: where the derivative's clock insertion goes
================================================

The final layout of run s10 (adelboden_fec3) passes the whole sign-off with a clk_f insertion of 333.7 ps at
SS and a skew of 45.7 ps, against the limit of 350 ps of the Adelboden-FEC specification (section Clocking).
The two-link layout of s11 has 313.3 ps. The chip balances four of these blocks from its own clock unit, so
the margin of 16 ps is small. This record reads the
clk_f tree of s10 segment by segment, names what sets its insertion, and records the trees that were tried
after it (section Trials).

The reading comes from scripts/clock_segments.tcl, which loads the final DEF, the extracted SPEF and
constraints/func.sdc with the libraries of the corner, the way scripts/clock_report.tcl does, and reports
nominal arrivals without derates. It walks the tree from the clk_f pin through every buffer and clock gate,
and writes the cells ahead of each gate, the cells and arrivals below it, the arrivals per link, clock and
kind of sink, the latest sinks and the latest path of every clock. Its extremes agree with the project's
clock report on s10 at both corners (clk_f 288.0 to 333.7 ps at SS and 149.4 to 186.5 ps at FF, clk_h 290.1
to 326.0 and 160.9 to 186.1, clk_q 304.6 to 321.2 and 158.4 to 176.1). Distances are x + y in um, from the
clk_f pin at (161.3, 23.6) on the notch's west face.

Segments at SS
--------------

Cells ahead of each gate, the gate, and the tree below it, s10 at SS (ps):

.. list-table::
   :header-rows: 1

   * - segment
     - gate (x, y), distance
     - cells ahead
     - wire / cell ahead
     - gate in / out
     - below the gate
     - sinks min / mean / max
   * - pin to divider, clk_h
     - ICGx8DC (157, 25), 6
     - BUFx12f
     - 17.8 / 36.1
     - 53.9 / 72.0
     - 5 levels, 67 leaves, up to 246 um
     - 290.1 / 304.5 / 312.1 (1,678)
   * - pin to divider, clk_q
     - ICGx8DC (156, 24), 5
     - BUFx12f BUFx12f BUFx4f
     - 23.2 / 111.5
     - 134.7 / 154.3
     - link gates only
     -
   * - link 0 clk_f gate
     - ICGx4 (36, 45), 146
     - BUFx12f BUFx10 BUFx4f
     - 33.7 / 115.3
     - 148.9 / 167.6
     - 3 levels, 70 leaves, up to 99 um
     - 302.1 / 308.6 / 317.5 (2,232)
   * - link 1 clk_f gate
     - ICGx4 (98, 67), 107
     - BUFx12f BUFx12f
     - 27.1 / 71.0
     - 98.1 / 126.0
     - 4 levels, 75 leaves, up to 157 um
     - 290.0 / 306.2 / 318.4 (2,232)
   * - link 2 clk_f gate
     - ICGx4 (157, 49), 29
     - BUFx12f BUFx12f
     - 21.3 / 71.0
     - 92.3 / 127.9
     - 4 levels, 78 leaves, up to 128 um
     - 298.1 / 312.1 / 333.7 (2,233)
   * - solver gate
     - ICGx8DC (128, 45), 55
     - BUFx12f BUFx12f BUFx16f BUFx12f
     - 39.1 / 153.4
     - 192.5 / 214.8
     - 2 levels, 15 leaves, up to 84 um
     - 305.7 / 311.9 / 324.7 (455)
   * - ungated clk_f
     - none
     -
     -
     -
     - 6 levels, 72 leaves, up to 179 um
     - 288.0 / 302.6 / 311.3 (1,822)
   * - link 0 clk_h gate
     - ICGx4 (29, 97), 206
     - BUFx12f ICGx8DC BUFx16f BUFx12f
     - 39.7 / 131.0
     - 170.7 / 191.8
     - 3 levels
     - 301.5 / 308.2 / 312.7 (1,047)
   * - link 1 clk_h gate
     - ICGx4 (154, 110), 94
     - BUFx12f ICGx8DC BUFx16f BUFx16f
     - 34.3 / 130.8
     - 165.1 / 185.8
     - 3 levels
     - 302.4 / 308.1 / 312.8 (1,047)
   * - link 2 clk_h gate
     - ICGx8DC (234, 91), 141
     - BUFx12f ICGx8DC BUFx16f BUFx16f BUFx12f
     - 37.5 / 163.4
     - 201.0 / 223.0
     - 2 levels
     - 295.8 / 303.3 / 307.6 (1,047)
   * - link 0 clk_q gate
     - ICGx8DC (23, 31), 145
     - 6 cells, divider gate included
     - 40.6 / 200.8
     - 241.4 / 264.8
     - 1 level
     - 304.6 / 308.0 / 310.2 (160)
   * - link 1 clk_q gate
     - ICGx4 (75, 31), 93
     - 5 cells, divider gate included
     - 40.0 / 169.8
     - 209.8 / 233.8
     - 2 levels
     - 306.7 / 310.0 / 311.4 (160)
   * - link 2 clk_q gate
     - ICGx4 (147, 32), 22
     - 5 cells, divider gate and a BUFx2 included
     - 27.7 / 171.1
     - 198.8 / 224.1
     - 2 levels
     - 305.9 / 313.4 / 321.2 (160)
   * - codeword buffer gates (36)
     - ICGx4, 52 to 225
     - 6 cells: BUFx12f, divider gate, 4 repeaters
     - 41.0 to 49.1 / 200.3 to 209.7
     - 243.9 to 257.4 / 274.0 to 286.9
     - one BUFx16f or BUFx24, 34 to 38 ps
     - macros 313.1 to 326.0

The 15.6 ps from the pin to the root buffer is mostly the BUFx2 that func.sdc sets as the pin's driving cell.

Arrivals at the sinks per link and clock, s10 at SS (ps):

.. list-table::
   :header-rows: 1

   * - link
     - clk_f registers
     - clk_h registers
     - clk_h macros
     - clk_q registers
   * - 0 (west third)
     - 288.0 / 308.5 / 317.5
     - 301.5 / 308.9 / 312.7
     - 313.2 / 317.7 / 326.0
     - 304.6 / 308.0 / 310.2
   * - 1 (middle)
     - 290.0 / 306.2 / 318.4
     - 290.1 / 305.1 / 312.8
     - 313.1 / 318.6 / 323.6
     - 306.7 / 310.0 / 311.4
   * - 2 (above the notch, south column)
     - 292.5 / 312.0 / 333.7
     - 293.7 / 303.5 / 309.9
     - 317.6 / 319.6 / 322.9
     - 305.9 / 313.4 / 321.2
   * - solver
     - 290.7 / 304.7 / 324.7
     -
     -
     -
   * - divider
     - 297.2 / 297.5 / 297.8
     -
     -
     -

Every clock gets 6 to 8 cells between the pin and a sink. The latest path of each clock, from the report:

.. list-table::
   :header-rows: 1

   * - clock
     - latest sink (x, y)
     - arrival
     - stages
     - cells
     - wires
     - um along the tree / from the pin
   * - clk_f
     - link 2 syndrome unit, term[96] (124, 23)
     - 333.7
     - 7
     - 283.6 (85%)
     - 50.1
     - 215 / 38
   * - clk_h
     - link 0 codeword buffer bank 3, rclk (20, 85)
     - 326.0
     - 8
     - 274.5 (84%)
     - 51.5
     - 288 / 203
   * - clk_q
     - link 2 receive gearbox, line_word[60] (110, 2)
     - 321.2
     - 8
     - 274.2 (85%)
     - 47.0
     - 195 / 73

The latest clk_f path, s10 at SS::

    clkbuf_0_clk_f                      BUFx12f_R  153,31   16  15.6  36.1  51.7
    clkbuf_leaf_0_clk_f                 BUFx12f_R  145,47   23   2.8  34.9  89.4
    u_fec.gen_link[2].u_gate_f.u_icg    ICGx4_R    157,49   14   2.9  35.7 127.9
    clkbuf_0__015097_                   BUFx24_R   158,49    1   0.1  35.5 163.5
    clkbuf_2_0_0__015097_               BUFx10_R   146,33   28   2.7  38.6 204.8
    clkbuf_3_0__f__015097_              BUFx12f_R  96,32    50   6.4  46.9 258.1
    clkbuf_leaf_13__015097_             BUFx10_R   146,33   51  11.3  56.0 325.4
    sink                                SDFHx1_R   124,23   32   8.3       333.7
    stages 7, cells 283.6 ps (85%), wires 50.1 ps, 215 um along the tree for 38 um from the pin

The 103 clk_f sinks later than 326.0 ps (the latest clk_h sink) all hang on four leaves of link 2's clk_f
gate, in link 2's south column at x 118 to 129 um, y 2 to 31 um. Their branch buffer stands at (96, 32), 50
um west of its leaves, which it feeds at 269.4 to 269.7 ps against 243 to 267 ps for the other leaves of the
link gates. Two of the four leaves are BUFx10 with 28 and 29 sinks and 55 to 56 ps of cell delay. This is the
column that r22 found behind the 361 ps of its first pass.

What bounds the insertion
-------------------------

**Stage count, not distance.** Cells make 84% to 85% of the latest arrival of every clock, at 31 to 56 ps a
buffer on those paths and 18 to 40 ps a clock gate at SS. Wires add 47 to 52 ps. A hop of 82 to 85 um on the trunk costs 8.3
to 8.4 ps of wire. Link 0's registers, 150 to 230 um from the pin, are not the latest: the latest clk_f sinks
are 38 um from the pin and reach their leaf over 215 um of tree. Distance matters only through the repeaters
that it brings, one every 80 um or so, and through the detours of the branches.

**Balancing against the divided trees.** The earliest sink of every clock lies within 288 to 305 ps, and the
tree builder's log says that clk_f reaches a clock gate or divider 290.4 ps before its last register. Short
paths are padded up to that level, which is also the specification's clk_f target of 300 ps. The 15 divider
registers, 5 um from the pin, arrive at 297.5 ps through six cells, and the divider's clk_q gate gets its
clock 81 ps after its clk_h gate beside it, through two more buffers: the BUFx12f at (145, 47) that also feeds
the link 1 and link 2 gates, and a BUFx4f back beside the divider. The level is set by the deepest paths, which
are those of the divided clocks: root buffer, divider gate, the repeaters across the die, a link or
codeword-buffer gate and a leaf, eight cells for every clk_q register and every macro. The latest macro path runs through 274.5 ps of
cells (BUFx12f 36.1, ICGx8DC 18.1, BUFx16f 38.7, BUFx12f 38.1, BUFx6f 31.1, BUFx24 46.3, ICGx4 29.6, BUFx16f
36.6).

**Skew left in link 2.** At the clock tree stage the tree builder reported a clk_f skew of 44.0 ps and passed
it against -max_skew 60 (CTS_ARGS in flow/config.mk). The routed layout keeps 45.7 ps. The insertion is the
balanced level plus that skew, and the skew lies in the one branch above.

**Leaf clusters.** The derivative's leaves drive at most 32 sinks (mean 25.9, 553 leaves), the two-link
block's up to 61 (mean 33.4, 273 leaves), and the mean leaf delay is the same (45.7 and 45.0 ps). The derivative
has a fourth level below link 1's and link 2's clk_f gates, which sit nearer the pin than in the two-link
block (gate input 92 to 98 ps against 137 to 140 ps), so the level moved from above the gate to below it at no
cost in insertion. The limit stays for the slew reason of r22.

**Gate sizes.** The link clk_f gates are ICGx4 (18.6 to 35.7 ps), each followed by a BUFx24 root of 35.5 to
38.5 ps, and the divider's gates are ICGx8DC (18.1 and 19.5 ps). A larger gate would not drive 70 to 78 leaves
without that buffer, so the gate size is worth a few ps at most.

**Wire layer and RC.** 43.5% of the 23,768 um of clock wire lies on M6 and M7 (37.5% of 14,082 um in the
two-link block). The tree builder's log says that trunks are priced by the layers on which they will be
routed, not by the clock RC of set_wire_rc. Wires total about 50 ps on every latest path, so no layer setting
can recover more than a part of that.

Two-link layout
---------------

.. list-table::
   :header-rows: 1

   * - figure, SS
     - two-link (s11)
     - derivative (s10)
   * - clk_f / clk_h / clk_q, min to max (ps)
     - 297.4-313.3 / 292.8-308.6 / 297.5-314.2
     - 288.0-333.7 / 290.1-326.0 / 304.6-321.2
   * - stages to a sink
     - 5 to 8
     - 6 to 8
   * - latest clk_f path: cells / wires (ps)
     - 270.8 / 42.5, 7 stages
     - 283.6 / 50.1, 7 stages
   * - tree cells, leaves, leaf sinks mean / max
     - 377, 273, 33.4 / 61
     - 700, 553, 25.9 / 32
   * - leaf cell delay mean / max (ps)
     - 45.0 / 65.6
     - 45.7 / 58.7
   * - clock wire, share on M6 and M7
     - 14,082 um, 37.5%
     - 23,768 um, 43.5%

Both layouts balance to the same level. The mean clk_f arrival of each link, the solver and the divider is
305.3 to 309.4 ps in the two-link block and 297.5 to 312.0 ps in the derivative. The derivative's latest macro
is 17.4 ps later than the two-link block's (eight stages against seven), and its clk_f tail in link 2's south
column lies another 7.7 ps beyond that.

Suggested change
----------------

Two changes follow from the reading. They are ranked by what they can save.

The first cuts the level itself. It needs fewer cells on the deepest paths, because the short paths are
padded up to them. The latest macro path crosses 203 um from the pin with four repeaters (BUFx16f, BUFx12f,
BUFx6f, BUFx24, 154 ps of cells) over 288 um of tree, and link 0's clk_f gate is fed through a BUFx4f that
drives 123 um with 63 ps of slew at its input. A trunk hop of 80 to 85 um costs 8 ps of wire in s10, so one
strong buffer can span what two repeaters span now. The project's clock script can place a trunk ahead of the
tree builder: a BUFx24 at the clk_f pin that drives the link gates, and behind each of the divider's gates a
BUFx24 that reaches the middle and the west third, routed on M6 and M7. The link and codeword-buffer gates
then hang on these taps, and clock_tree_synthesis -clk_nets builds only the trees below them. The trees below
the link clk_f gates keep three levels for their 70 to 78 leaves, so every sink would be about six stages from
the pin instead of six to eight. At the 34 to 41 ps a stage of the latest paths of s10, two stages off the
deepest paths take 70 to 80 ps off the level, and with today's skew the insertion would be about 260 ps at SS.
The trunk buffers must keep out of the divider region, the south band regions and the solver region in the
middle, which take no other cells, and the clock slew at the registers must stay within the sign-off's
60 ps at TT. Because the chip balances four blocks, the new insertion goes to the chip's clock unit with the
block's views.

The second, smaller change removes the tail. With -max_skew 30 for the derivative, the 103 clk_f sinks later
than the latest macro (326.0 ps) would have to come down to the balanced level, and the insertion would fall
to about 326 ps, a gain of about 8 ps. A branch buffer of link 2's south column
kept east of x = 118 um would have the same effect. The tree builder's log says that it keeps most of -max_skew
back for what legalizing and routing may add, so the gain must be seen in a tree trial before it is counted.

Clustering and gate sizes are not worth changing: the mean leaf delay did not change between 64 and 32 sinks,
and the gates are followed by a buffer at any size.

Trials
------

Three trees were built on s10's placement at 8 threads and compared at the tree stage (the tree builder's own
latency, nominal at SS) and, where they got that far, on the routed layout:

.. list-table::
   :header-rows: 1

   * - tree
     - tree buffers
     - depth
     - clk_f latency at the tree stage (ps)
     - outcome
   * - s10 (-max_skew 60, leaves of 32)
     - 650
     - 6 to 8
     - 303.1 to 347.1
     - released
   * - clock wires at M5's resistance (set_wire_rc -clock -layer M5 ahead of the tree)
     - 650
     - 6 to 8
     - 303.1 to 347.1
     - the same tree: the builder prices its trunks by the layers they will be routed on, not by set_wire_rc
   * - -max_skew 30
     - 739
     - 5 to 9
     - 348.4 to 381.9
     - set aside at the tree stage: 89 more buffers and every sink later, since the builder still keeps 58 ps
       back for routing and pads the early branches up to the late ones
   * - the column floorplan C of r25
     - 650 (same settings)
     -
     - 319.3 to 397.2 after routing (make clock-report)
     - set aside in r25: clk_f insertion over the 350 ps limit

The trunk of the first suggestion was not built. With ``clock_tree_synthesis -clk_nets`` the builder leaves the
branches behind clock gates unbalanced (84 ps of skew in an ASAP7 block with 72 gates against 25 with the stock
tree), and every sink of this block sits behind a clock gate, so the trunk needs a balancing step of its own;
and the derivative's cell-area goal stands at s10's own figure (12,330 against 12,329.2 um2), so a tree that
adds buffers cannot be kept. The release keeps s10's tree with 334 ps at SS, and the estimate of about 260 ps
for a trunk stays open.

Checks
------

The script was run on s10 at SS and FF and on the two-link layout of s11 at SS, 2 to 3 minutes each. It
stops with an error, and writes no report, when a lookup on the tree matches nothing (the divider's two
gates, the solver's gate, a clk_f gate in every link that has sinks), when a macro clock pin is not on the
tree, or when a tree pin has no arrival, a sink no clock or a clock net no route. It failed as expected on a
copy of the s10 DEF in which the divider was renamed, with the constraints renamed to match::

    Error: clock_segments.tcl, 254 clock segments: no clock gate on the tree matches *u_clock_divider.u_gate_h.u_icg

Each of both layouts has two leaf buffers that drive no sink; the report lists them. The script reads DEF and
was not run on the .odb. The proposed trunk was not built, and the savings above are estimates from the stage
delays of s10.

The report is ``make clock-segments LEVEL=adelboden_fec3`` (SS and FF, on the final DEF and SPEF).
