Adelboden-FEC integration notes
===============================

Adelboden-FEC is a hard block that codes, protects and decodes CPRI option-10
links between the chip's framer and its PMA. The chip places four
three-link blocks (``adelboden_fec3``, LINKS = 3) for its twelve links. One
commit builds four levels of the block, each laid out from its own
synthesized netlist: ``adelboden_fec3_eco1``, the chip's block with the
counter hold register at 0x06; ``adelboden_fec3``, the same without it;
``adelboden_fec3_25g``, the chip's block at the 25G grade's clocks; and the
two-link block ``adelboden_fec`` (section Two-link block). All of them carry
the receive verdict of Adelboden-FEC interface, section Correction and
counters. The three-link levels keep the outline, the pin names, edges,
layers and positions, the ports, modes, constraints, receive latency and
slots of release 2.1, so one chip floorplan and pin map serve all of them.

Each measured figure below names the run that made it (runs/runs.csv and the
run records), and each limit is that of Adelboden-FEC specification.
Section Layouts gives the figures of the four layouts (sign-off runs s30 to
s33, views v11 to v14). The sections from Block on the chip on describe the
block as release 2.1 first gave it to the chip, with the figures of its
layout (s15, views v04). The layouts of this commit keep every pin of v04,
and where another figure differs, section Layouts gives it.

Layouts
-------

.. list-table:: The four layouts (sign-off at SS with 5% OCV, hold at FF)
   :header-rows: 1

   * - Figure
     - adelboden_fec3_eco1
     - adelboden_fec3
     - adelboden_fec3_25g
     - adelboden_fec
   * - sign-off run, views
     - s32, v13
     - s30, v11
     - s33, v14
     - s31, v12
   * - worst setup clk_f / clk_h / clk_q
     - 38.8 / 88.2 / 274.5 ps
     - 34.6 / 98.6 / 254.7 ps
     - 35.1 / 56.9 / 220.3 ps
     - 32.2 / 60.4 / 210.7 ps
   * - worst hold, func / shift
     - 10.8 / 10.8 ps
     - 11.1 / 11.1 ps
     - 11.0 / 11.0 ps
     - 11.1 / 11.1 ps
   * - mean clk_f arrival at the port registers, SS / TT / FF
     - 293.7 / 214.3 / 169.0 ps
     - 272.9 / 201.2 / 161.3 ps
     - 254.0 / 189.7 / 153.6 ps
     - 248.8 / 178.2 / 138.9 ps
   * - clk_f at the sinks, SS (make clock-report)
     - 277.3 to 343.4 ps
     - 248.2 to 317.0 ps
     - 245.4 to 283.7 ps
     - 243.9 to 279.5 ps
   * - workload power at TT, static IR drop
     - 64.42 mW, 0.62%
     - 64.69 mW, 0.52%
     - 66.40 mW, 0.67%
     - 43.12 mW, 0.81%
   * - cells placed, cell area
     - 81,030, 12,310 um2
     - 81,179, 12,301 um2
     - 81,526, 12,347 um2
     - 56,194, 8,371 um2
   * - scan chains
     - 16 of 890 or 891
     - 16 of 890 or 891
     - 16 of 890 or 891
     - 16 of 566 or 567

The counter hold register of ``adelboden_fec3_eco1`` and
``adelboden_fec3_25g`` is synthesized with the rest of the block, and its
three flip-flops sit on the scan chains like every other register. Software
tells the levels apart by a read of 0x06, which ``adelboden_fec3`` answers
with status 0x80 and the other two with status 0x81. Each three-link level
has 120 spare groups, all unused (doc/spare_groups_fec3_eco1.rst,
doc/spare_groups_fec3.rst, doc/spare_groups_fec3_25g.rst).

clk_f reaches its last sink at 343.4 ps at SS in ``adelboden_fec3_eco1``,
7 ps inside the 350 ps limit, so the chip's clock unit must balance against
that layout's own arrivals rather than v04's.

The 25G grade serves the chip's 25.78125 Gbit/s variant:

============  ==================  ======================================
Port          Frequency           Period
============  ==================  ======================================
clk_f         1,289.0625 MHz      775.8 ps (25.78125 Gbit/s over 20)
clk_h_out     644.53125 MHz       1,551.6 ps
clk_q_out     322.265625 MHz      3,103.2 ps
============  ==================  ======================================

The port budgets keep their absolute values (1,480 ps on pma_* against
clk_q, 820 ps on fr_* against clk_h), and so do the setup uncertainties of
25, 49 and 99 ps and the hold uncertainty of 8 ps. Its clock tree is built
from LVT buffers, so its clk_f insertion is shorter than the other levels'.

The timing models give, at 20 ps input slew and 5 fF:

===================================  =================  =================
Arc (rise), ps                       eco1, SS / FF      25G, SS / FF
===================================  =================  =================
clk_f to clk_h_out, max              316.9 / 184.1      262.6 / 155.7
clk_f to clk_q_out, max              260.1 / 154.7      200.3 / 121.3
clk_f to fr_rx_data[0], max          439.3 / 243.5      399.2 / 220.7
clk_f to fr_tx_ready[1], max         476.2 / 257.0      419.5 / 221.9
clk_f to pma_tx_data[0], max         483.3 / 261.8      447.8 / 240.8
fr_tx_data[0] setup / hold at SS     -116.8 / 190.7     -47.5 / 123.7
fr_tx_valid[1] setup / hold at SS    -102.8 / 181.6     -62.4 / 133.9
pma_rx_data[0] setup / hold at SS    -73.0 / 163.2      -67.5 / 143.2
===================================  =================  =================

The arcs differ from v04's by up to tens of picoseconds, so a chip that
closed its port paths against v04's models must time them again against the
models of its level. Timed on the views alone, both modes agree with the
sign-off's worst slacks within 0.1 ps (v11 to v14).

Block on the chip
-----------------

The block is a 248.4 x 124.2 um rectangle with a notch of 86.94 x 49.68 um
cut from its southeast corner (x from 161.46 to 248.4 um, y from 0 to
49.68 um). The chip places its link clock unit in the notch, beside the
block's clk_f pin. The framer lies to the north of the block and the PMA to
the south. The rows, the placement and the block's routing keep out of the
notch, so the core is L-shaped. Picture doc/layout_fec3.png shows the final
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - links, blocks for the chip's twelve links
     - 3, 4
     - specification
   * - macros
     - 18 fakeregfile_32x46, six a link
     - specification
   * - die, bounding box
     - 248.4 x 124.2 um, 30,851 um2
     - s15
   * - die, L-shaped
     - 26,532 um2
     - r21
   * - core, L-shaped, 1.08 um margin
     - 25,878 um2
     - r21, s15
   * - utilization of the core at the floorplan
     - 51.5%
     - s15
   * - cells
     - 71,938 synthesized, 80,032 placed, 952 of them hold buffers
     - s15
   * - cell area, SLVT share
     - 12,217.6 um2, 3.8% of the cells
     - s15
   * - routing layers
     - M1 to M7, with M8 and M9 left to the chip
     - s15
   * - receive latency
     - 86 clk_f cycles
     - s15, v04

The links go from west to east. Link 0 takes the west part of the die, link
1 the middle and link 2 the east part, where its clk_h logic and its macros
stand above the notch. The PMA-side units of all three links lie in a south
band west of the notch, under their own PMA pin groups. The solver stands in
a region in the middle of the die.

Pins
----

The LEF gives the block as the whole 248.4 x 124.2 um rectangle. Its
obstructions cover M1 to M7 and leave the notch free on every layer, so the
chip can place cells and route in the notch. M8 and M9 carry no
obstruction, and the chip can route over the block on them. The signal pins
are on the north edge (M5), on the south edge west of the notch (M5) and on
the west face of the notch (M4), grouped by link from west to east.

.. list-table:: Pins in the LEF of v04 (x or y of the pin centres)
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Position (um)
   * - north
     - fr_* of link 0
     - 147
     - M5
     - x 6.732 to 50.124
   * - north
     - fr_* of link 1
     - 147
     - M5
     - x 94.764 to 158.028
   * - north
     - fr_* of link 2
     - 147
     - M5
     - x 212.172 to 244.332
   * - north
     - clk_h_out
     - 1
     - M5
     - x 244.428
   * - south
     - pma_rx_data, pma_tx_data of link 0
     - 80, 80
     - M5
     - x 1.068 to 21.420, x 28.236 to 47.724
   * - south
     - pma_rx_data, pma_tx_data of link 1
     - 80, 80
     - M5
     - x 70.476 to 95.340, x 56.076 to 72.780
   * - south
     - pma_rx_data, pma_tx_data of link 2
     - 80, 80
     - M5
     - x 109.164 to 134.316, x 142.668 to 157.452
   * - south
     - clk_q_out
     - 1
     - M5
     - x 157.548
   * - notch west face
     - scan_in, scan_en, test_mode, clk_f, rst_n, rst_link_n, scan_out
     - 39
     - M4
     - y 1.644 to 47.964 at x 161.316
   * - power
     - VDD, VSS
     - 23 straps each
     - M6
     - see section Power and IR drop

The north edge holds 442 pins (147 a link and clk_h_out), the south edge
481 (160 a link and clk_q_out) and the notch face 39 (v04). These counts and
layers agree with the specification. Each link has 73 fr_rx_* pins (data,
ctrl and valid) and 74 fr_tx_* pins (data, ctrl, valid and ready). In link 1
the fr_rx_* pins lie west of the fr_tx_* pins. In link 0 the two groups
interleave over 9.8 um (x 13.548 to 23.340 um), and in link 2 the fr_tx_*
pins lie west of the fr_rx_* pins with an overlap of 4.2 um. Link 2's north
pins are packed into 32.2 um at the northeast corner, so the chip's framer
wiring for link 2 converges on that corner. On the south edge the
pma_rx_data pins of links 0 and 2 lie west of their pma_tx_data pins, and
link 1's pma_tx_data pins lie west of its pma_rx_data pins with an overlap
of 2.3 um.

The north and south pin positions differ from those of release 2.0 (v02),
so the chip's wiring to the fr_* and pma_* pins must be taken from the LEF
of v04. clk_h_out, clk_q_out and the notch face pins are at the positions of
v02.

The north and south pins are 0.024 x 0.084 um and at least 0.096 um (two
M5 tracks) apart. The notch face pins are 0.096 x 0.024 um, 1.2 or 1.248 um
apart, and end 0.096 um west of the notch. From south to north they are
scan_in[0] to scan_in[15], scan_en, test_mode, clk_f (at y = 23.580 um),
rst_n, rst_link_n[0] to rst_link_n[2] and scan_out[0] to scan_out[15].

The LEF also lists threshold-voltage implant shapes (LVTN to SLVTP) as
obstructions, which a chip's router does not use.

Clocks
------

The block takes one clock, clk_f, from the link clock unit. It divides clk_f
by 2 and by 4 with two clock gates beside the clk_f pin and returns the
results on two forwarded clocks.

==========  =========  =============  ========================================
Port        Direction  Frequency      Use on the chip
==========  =========  =============  ========================================
clk_f       in         1,216.512 MHz  from the link clock unit in the notch
clk_h_out   out        608.256 MHz    clocks the chip side of the fr_* ports
clk_q_out   out        304.128 MHz    clocks the chip side of the pma_* ports
==========  =========  =============  ========================================

The forwarded clocks are not square waves. Each clock gate passes whole
clk_f pulses, so each forwarded clock is a pulse of one clk_f high phase
(411 ps) every 1,644 ps on clk_h_out (25% duty) and every 3,288 ps on
clk_q_out (12.5% duty). Every clk_q_out rising edge coincides with a
clk_h_out rising edge. The chip launches and captures data at the block's
ports on rising edges only, and its trees on the forwarded clocks must pass
a 411 ps pulse. clk_h_out leaves the block at the northeast corner and
clk_q_out on the south edge just west of the notch.

Both forwarded clocks run while the block is in reset. At each assertion and
each release of rst_n both are held low for 4 clk_f cycles, and they then
rise together. A pulse is passed whole or not at all, so a period can only
grow and no pulse is cut short. In shift mode (test_mode = 1) both forwarded
clocks carry clk_f.

Clock insertion
~~~~~~~~~~~~~~~

The chip balances the clk_f of four blocks from its clock unit, so it must
account for the insertion inside each block. The clock report counts from
the clk_f pin without derates, with the port's driving cell of the func
constraints and with the 36 macro clock pins among the sinks (s15, the same
report written with the views of v04):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
     - Limits
   * - clk_f
     - 8,974
     - 287.7 to 326.4
     - 38.7
     - 148.3 to 182.2
     - 33.9
     - 350 ps, 80 ps
   * - clk_h
     - 4,855
     - 281.6 to 322.3
     - 40.8
     - 158.5 to 182.1
     - 23.5
     - 420 ps, 80 ps
   * - clk_q
     - 480
     - 298.9 to 326.3
     - 27.4
     - 153.7 to 182.2
     - 28.5
     - 420 ps, 80 ps

clk_f keeps 23.6 ps below its 350 ps limit at SS, 7.3 ps more than in
release 2.0 (333.7 ps). The latest clk_f sink is a register of link 2's
syndrome value behind its held-register gate, eight cells from the pin
(326.4 ps). The latest clk_h sink is a read clock of a link 0 macro
(322.3 ps), and the latest clk_q sink a register of link 0's receive
gearbox (326.3 ps). A clock trunk ahead of the tree builder was tried and
set aside (runs/r27_clock_trunk.rst), so the chip balances the insertion
above.

The mean arrivals per link show how the insertion is spread over the die.
They were read from the final DEF and the extracted SPEF without derates
(``make clock-segments`` on the s15 layout):

.. list-table:: Mean arrival per link, SS / FF (ps)
   :header-rows: 1

   * - Unit
     - clk_f registers
     - clk_h registers
     - clk_h macros
     - clk_q registers
   * - link 0
     - 306.9 / 172.3
     - 302.9 / 171.7
     - 320.3 / 179.7
     - 320.4 / 176.7
   * - link 1
     - 304.1 / 169.6
     - 300.9 / 164.9
     - 318.3 / 175.7
     - 317.8 / 174.4
   * - link 2
     - 308.1 / 163.3
     - 291.7 / 165.6
     - 308.8 / 165.6
     - 305.5 / 162.4
   * - solver
     - 305.5 / 160.6
     -
     -
     -
   * - divider
     - 309.4 / 165.7
     -
     -
     -

The skew between launch and capture on each crossing, against 80 ps
allowed (s15):

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - SS (ps)
     - FF (ps)
   * - clk_f, clk_h
     - 48.5
     - 15.4
   * - clk_h, clk_f
     - 46.2
     - 25.4
   * - clk_f, clk_q
     - 41.4
     - 21.4
   * - clk_q, clk_f
     - 39.1
     - 20.0
   * - clk_h, clk_q
     - 46.2
     - 18.2
   * - clk_q, clk_h
     - no paths
     - no paths

clk_h to clk_q has 2 paths. The clock slew at the registers is at most
26.9 ps at TT against the sign-off's 60 ps (s15).

Forwarded clocks and the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's registers at the fr_* and pma_* ports should be clocked at the
block's mean arrival at its port registers, because the port budgets count
from that mean. The table gives the rising edge of each forwarded clock at
its pin from the models of v04 (early and late, 20 ps input slew at clk_f
and 5 fF), and the sign-off's mean arrival at the port registers of the
clock that it forwards (s15, with the port's driving cell and the 5%
derates).

.. list-table::
   :header-rows: 1

   * - Arrival (ps)
     - SS
     - FF
     - Run
   * - clk_h_out at its pin
     - 276.1 to 295.0
     - 161.2 to 171.5
     - v04
   * - mean arrival at the 448 clk_h port registers
     - 288.6
     - 162.5
     - s15
   * - clk_q_out at its pin
     - 214.1 to 228.6
     - 113.6 to 120.5
     - v04
   * - mean arrival at the 480 clk_q port registers
     - 303.4
     - 165.8
     - s15

The two kinds of figure rest on different bases. The model arcs start at
the clk_f pin with a 20 ps input slew. The sign-off's mean counts from the
clk_f port through the BUFx2 driving cell of the func constraints, which
adds 12.9 to 16.4 ps at SS and 6.7 to 8.3 ps at FF in the timing of the
views (v02), and it carries the 5% derates. This share was not read again on
the views of v04, and the offsets below use the figures of v02. A
timing of the forwarded clocks on the basis of the mean, as s07 made for the
two-link block, was not run for this block, so the offsets below are
estimates that span both readings.

clk_h_out leaves the block between about 13 ps before and 23 ps after the
mean clk_h arrival at SS, and within about 1 ps before and 17 ps after it at
FF. The whole insertion delay of the chip's clk_h_out tree therefore counts
as offset from the mean in the chip's 820 ps share. clk_q_out leaves the
block about 60 to 90 ps ahead of the mean clk_q arrival at SS and about 35
to 50 ps ahead at FF. A chip tree of about 75 ps at SS on clk_q_out
therefore puts the chip's PMA registers near the mean. With a shorter tree
the chip's registers are clocked early by the difference. Its captures of
pma_tx_data then lose that much of the 1,480 ps share, and its pma_rx_data
outputs must hold that much longer, because the minimum input delay of 0 ps
allows a change at the mean edge and not before it. The offset differs
between SS and FF, and the timing models give the chip's timer the real
arrival at each corner, so the chip's sign-off checks these paths directly.

At SS the models of this block put the rising edge of clk_h_out 3 to 6 ps
earlier and that of clk_q_out 18 to 25 ps later than the two-link models of
v01, on the same basis. Constraints or trees copied from the two-link block
are therefore off for this block, and the chip must take both forwarded clocks
from this block's own models.

Port timing
-----------

Every output port is driven from a register and every input port goes into
a register, placed near its pin. The budgets are the delays outside the
block, counted from the mean clock arrival at the port registers. The
block's sign-off used these delays with the inputs driven by a
BUFx2_ASAP7_75t_R and 5 fF on the outputs (view SDC of v04).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside delay, max
     - Outside delay, min
   * - fr_tx_data, fr_tx_ctrl, fr_tx_valid (in)
     - func
     - clk_h
     - 820 ps
     - 0 ps
   * - fr_tx_ready, fr_rx_data, fr_rx_ctrl, fr_rx_valid (out)
     - func
     - clk_h
     - 820 ps
     - 0 ps
   * - pma_rx_data (in)
     - func
     - clk_q
     - 1,480 ps
     - 0 ps
   * - pma_tx_data (out)
     - func
     - clk_q
     - 1,480 ps
     - 0 ps
   * - scan_in (in), scan_out (out)
     - func
     - clk_f
     - 200 ps
     - 0 ps
   * - all signal ports but the resets and test_mode
     - shift
     - clk_f at 4.0 ns
     - 1,000 ps
     - 0 ps

The reset pins have no budget outside the block. Inside it, their paths are
bounded at 822 ps in func mode and 1,000 ps in shift mode, with no hold
check.

The chip side of each budget holds its register's clock to output delay or
setup time, the wire to or from the block pin, and the offset of the chip
register's clock edge from the block's mean arrival. The minimum delays of
0 ps mean that the chip may change a block input at the mean edge and may
capture a block output with zero hold time.

When fr_rx_valid is low, fr_rx_data and fr_rx_ctrl are zeros. While a link
is in reset, fr_tx_ready and fr_rx_valid are low and pma_tx_data is zero.

Arcs of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models describe the block in functional mode as a cell with one
clock, clk_f. Every check and arc is related to the clk_f pin and includes
the block's insertion delay, so the chip times them with propagated clocks.
The table gives the arcs of adelboden_fec3_slow.lib and adelboden_fec3_fast.lib
of v04 at 20 ps input slew on clk_f and on the data pin and 5 fF load,
each range taken over every bit of the group and over rise and fall.
Clock to output is given for the early (min) and the late (max) groups of
the models.

.. list-table:: Arcs from clk_f in the models of v04 (ps)
   :header-rows: 1

   * - Ports
     - Pins
     - Arc
     - SS
     - FF
   * - fr_tx_data, fr_tx_ctrl, fr_tx_valid
     - 219 in
     - setup
     - -113.1 to -54.7
     - -75.1 to -55.1
   * - fr_tx_data, fr_tx_ctrl, fr_tx_valid
     - 219 in
     - hold
     - 142.1 to 194.5
     - 100.6 to 121.6
   * - fr_tx_ready
     - 3 out
     - clock to output, early
     - 385.9 to 411.7
     - 215.3 to 223.4
   * - fr_tx_ready
     - 3 out
     - clock to output, late
     - 411.6 to 435.0
     - 228.8 to 236.6
   * - fr_rx_data, fr_rx_ctrl, fr_rx_valid
     - 219 out
     - clock to output, early
     - 374.2 to 430.5
     - 206.4 to 229.3
   * - fr_rx_data, fr_rx_ctrl, fr_rx_valid
     - 219 out
     - clock to output, late
     - 397.4 to 456.7
     - 218.6 to 241.4
   * - pma_rx_data
     - 240 in
     - setup
     - -165.3 to -55.5
     - -91.0 to -48.1
   * - pma_rx_data
     - 240 in
     - hold
     - 142.4 to 247.4
     - 92.8 to 135.5
   * - pma_tx_data
     - 240 out
     - clock to output, early
     - 394.1 to 489.6
     - 205.7 to 256.0
   * - pma_tx_data
     - 240 out
     - clock to output, late
     - 419.1 to 517.4
     - 217.3 to 269.2
   * - scan_in
     - 16 in
     - setup
     - -147.7 to -42.0
     - -79.2 to -42.2
   * - scan_in
     - 16 in
     - hold
     - 136.3 to 218.6
     - 89.4 to 126.3
   * - scan_out
     - 16 out
     - clock to output, early
     - 400.6 to 543.8
     - 222.4 to 295.1
   * - scan_out
     - 16 out
     - clock to output, late
     - 416.5 to 568.7
     - 230.3 to 307.1
   * - rst_n, rst_link_n
     - 4 in
     - setup of the release (rise)
     - -241.2 to -238.8
     - -133.1 to -126.1
   * - clk_h_out
     - 1 out
     - combinational, early (rise, fall)
     - 276.1, 290.0
     - 161.2, 166.8
   * - clk_h_out
     - 1 out
     - combinational, late (rise, fall)
     - 295.0, 308.2
     - 171.5, 178.1
   * - clk_q_out
     - 1 out
     - combinational, early (rise, fall)
     - 214.1, 227.9
     - 113.6, 116.6
   * - clk_q_out
     - 1 out
     - combinational, late (rise, fall)
     - 228.6, 241.6
     - 120.5, 123.8

The widest ranges belong to link 2's PMA ports. Its pma_rx_data bits span
-165.3 to -55.5 ps of setup at SS, against -138.1 to -57.5 ps for links 0
and 1. The latest pma_tx_data clock to output delays are those of link 1
and then link 0. The fr_* ranges of the three links overlap.

The models give clk_f a minimum period of 782.3 ps at SS and 434.3 ps at FF,
and a minimum pulse width of 142.5 (low) and 128.1 ps (high) at SS and of
71.1 and 63.7 ps at FF (v04). rst_n and rst_link_n have a setup check
against clk_f for their release and no hold check. scan_en and test_mode
have no arcs.

The models also carry a clock tree path on clk_f at 20 ps input slew, 242.7
to 304.3 ps (rise, min to max) at SS and 133.0 to 175.4 ps at FF (v04). These
were not reconciled with the clock report above, which counts with the
port's driving cell and without derates, so the clock report is the
reference for the insertion.

Timing models and the chip's constraints
----------------------------------------

Because the models know only clk_f, the chip must restore the relation of
the divided clocks itself. It declares clk_h_out and clk_q_out as generated
clocks with the edges of the block's constraints, and sets multicycle
paths of 2 clk_f cycles at the fr_* ports and 4 at the pma_* ports, with the
hold edge moved back to the launch edge. For a block instance fec0, where
clk_f_source is the pin or port on which the chip creates clk_f:

.. code-block:: tcl

   create_generated_clock -name fec0_clk_h -source $clk_f_source -edges {1 2 5} \
       [get_pins fec0/clk_h_out]
   create_generated_clock -name fec0_clk_q -source $clk_f_source -edges {1 2 9} \
       [get_pins fec0/clk_q_out]
   set_propagated_clock [all_clocks]

   # framer ports, one clk_h period
   set fr_in [get_pins {fec0/fr_tx_data[*] fec0/fr_tx_ctrl[*] fec0/fr_tx_valid[*]}]
   set fr_out [get_pins {fec0/fr_tx_ready[*] fec0/fr_rx_data[*] fec0/fr_rx_ctrl[*] fec0/fr_rx_valid[*]}]
   set_multicycle_path -setup -end 2 -to $fr_in
   set_multicycle_path -hold -end 1 -to $fr_in
   set_multicycle_path -setup -start 2 -through $fr_out
   set_multicycle_path -hold -start 1 -through $fr_out

   # pma ports, one clk_q period
   set pma_in [get_pins {fec0/pma_rx_data[*]}]
   set pma_out [get_pins {fec0/pma_tx_data[*]}]
   set_multicycle_path -setup -end 4 -to $pma_in
   set_multicycle_path -hold -end 3 -to $pma_in
   set_multicycle_path -setup -start 4 -through $pma_out
   set_multicycle_path -hold -start 3 -through $pma_out

The same statements are repeated for the other three instances, each with
its own pair of generated clocks on its own forwarded clock pins. The port
buses are three links wide (fr_tx_data[191:0], pma_rx_data[239:0] and so
on), and the patterns above take every bit.

The timer must then report a setup relation of 1,644 ps and a hold relation
of 0 ps on the fr_* paths, and 3,288 ps and 0 ps on the pma_* paths. Without
the multicycle paths the timer allows 822 ps for setup at all these ports.
With the setup multicycle paths alone, the hold check moves to a later clk_f
edge and fails by most of a period. The uncertainty of the forwarded clocks
is the chip's choice, and the block's constraints use 49 ps (clk_h_out) and
99 ps (clk_q_out) for setup and 8 ps for hold.

The models cover functional mode only. Shift mode must be timed on the
netlist, the SPEF and the shift SDC of the views, in which clk_h_out and
clk_q_out are clk_f divided by 1.

Block timing
------------

Worst slack of the block in ps, from the whole sign-off of the layout (s15)
and from the views alone, timed in OpenSTA on the view netlist, SPEF and
SDC (v04). The sign-off also times TT, which the view check does not.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off (s15)
     - Views (v04)
   * - func SS setup
     - 40.4
     - 40.4
   * - func SS hold
     - 20.7
     - 20.7
   * - func TT setup
     - 195.2
     - not timed
   * - func TT hold
     - 14.9
     - not timed
   * - func FF setup
     - 235.1
     - 235.1
   * - func FF hold
     - 9.8
     - 9.8
   * - shift SS setup
     - 246.5
     - 246.5
   * - shift SS hold
     - 17.7
     - 17.5
   * - shift TT setup
     - 468.8
     - not timed
   * - shift TT hold
     - 12.4
     - not timed
   * - shift FF setup
     - 590.1
     - 590.1
   * - shift FF hold
     - 8.4
     - 8.1

The views agree with the sign-off within 0.05 ps on the six figures of func
mode and shift-mode setup. The shift-mode hold figures of the views are 0.2
ps (SS) and 0.3 ps (FF) lower, within the 2 ps allowed, because the view
SDC refers the shift-mode ports to another register than the sign-off does
(v04). By capture clock the views give, in func mode, setup at SS of 40.4
ps on clk_f, 83.8 ps on clk_h and 256.2 ps on clk_q, and hold at FF of 9.8,
9.9 and 11.4 ps (v04). The worst clk_f setup path runs inside link 0's
Chien-Forney unit (s3_power to s4_power), and the worst clk_h and clk_q
paths start at the divider's block reset hold register (s15). The output
ports keep at least 298.2 ps of setup (scan_out, func SS) and 46.9 ps of
hold (fr_rx_data, func FF) above their budgets (s15). The largest distance
of a port register's clock from the mean arrival of its clock is 16.9 ps in
func mode (clk_h at SS) and 21.6 ps in shift mode (s15).

Power and IR drop
-----------------

The block takes 64.11 mW at TT in the sustained workload run (s15), so four
blocks take about 256 mW. The sign-off's activity comes from a run without
cell delays, so glitch power is left out, and the macro power rests on the
typical-only macro Liberty and on a modeled 1.0 mW a macro, so the macro
figure and the total are estimates. The held-register gates of release 2.1
take 2.8 mW off release 2.0's 66.91 mW (runs/s15_release_2_1.rst).

.. list-table:: Workload power at TT by group (s15)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - clock network (tree buffers, divider and enable gates)
     - 844
     - 7.46
     - 11.6%
   * - registers
     - 14,273
     - 18.56
     - 29.0%
   * - combinational logic with hold, repair and port buffers and spares
     - 64,915
     - 8.30
     - 12.9%
   * - macros, Liberty power
     - 18
     - 11.79
     - 18.4%
   * - macros, modeled power at 1.0 mW each
     - 18
     - 18.00
     - 28.1%
   * - total
     -
     - 64.11
     - 100%

The grid has M1 and M2 rails along the cell rows and M5 (vertical) and M6
(horizontal) straps at a pitch of 5.4 um (flow/pdn.tcl). The macros' M4
supply bars join the M5 straps that cross them. VDD and VSS are pins on the
M6 straps, 23 each, 0.288 um wide. The 14 straps of each supply above the
notch span x 1.08 to 247.32 um, and the 9 below the notch's top edge stop at
x = 161.388 um, west of the notch (LEF of v04). The chip's grid connects to
them from above. The notch carries no grid.

The sign-off computes the static drop with ideal supplies on the 23 M6 pin
shapes of each rail at 0.7 V. Every instance draws its workload power at TT,
and every macro its Liberty power plus the 1.0 mW set for it in
signoff/adelboden_fec3.limits.toml, which comes to 1.64 to 1.67 mW a macro
and 29.79 mW for the 18. The worst drop is 0.61% (4.24 mV) on VDD and 0.58%
(4.05 mV) on VSS, both at registers of link 1's codeword buffer beside its
macros (s15); release 2.0 had 1.22% at clock leaf buffers in the middle of
the south band. The limit is 3% per rail within the block. The drop of the chip's
grid up to these straps comes on top, so the chip's IR budget must leave
room for the block's 3%.

The lock of the three-link block in signoff/adelboden_fec3.limits.toml also
holds the die area to 30,852 um2, the cell area to 12,330 um2 and the
workload power to 66.92 mW, taken from release 2.0's own figures. Release
2.1 passes all three with 30,851.3 um2, 12,217.6 um2 and 64.11 mW (s15).

Resets and test mode
--------------------

rst_n and rst_link_n[n] are active low and may be asserted at any time
without reference to a clock, because each enters a capture synchronizer on
clk_f. test_mode and scan_en are held at 0 in functional operation.

==============  ==================================================================
Pin             Rule
==============  ==================================================================
rst_n           low for at least 16 clk_f cycles
rst_link_n[n]   no minimum in clk_f cycles, but the minimum reset pulse width
                of the capture flip-flop
test_mode       static, 0 in functional mode, changed only while rst_n is low
scan_en         0 in functional mode, free in shift mode
==============  ==================================================================

The outputs reach their reset values within 8 clk_f cycles of a reset pin
falling. Counting clk_f rising edges from the first one after the pin
change, the links leave reset at the 21st edge after rst_n rises, and link n
leaves reset between the 13th and the 16th edge after rst_link_n[n] rises,
depending on the clk_q phase. If rst_link_n[n] rises while rst_n is low, or
before the 16th edge after rst_n rises, link n leaves reset with the others
at the 21st edge after rst_n rises. rst_link_n does not disturb the other
links or the divider. A chip that releases rst_n at a fixed point of clk_f
therefore sees the same divider phase and the same receive latency after
every reset. A release inside the capture flip-flop's setup and hold window
may move this by one edge, and the models check only the setup side.

The reset and relock report of v04 simulates the RTL and the netlist of the
s15 layout with the same testbench. Every link loops pma_tx_data back to
pma_rx_data, and the framer offers a numbered word in every cycle. Each
table has 100 rows, and the two are identical but for the header and the
simulation time.

.. list-table:: Reset and relock report of v04, RTL and netlist
   :header-rows: 1

   * - Events
     - Rows
     - Release after the pin (clk_f edges)
     - clk_h_out, clk_q_out rises (modulo 4)
     - Receive latency (clk_f cycles)
   * - rst_n
     - 20
     - 21 in every row
     - 0 and 2, 0
     - 86, over 48 codewords a row
   * - rst_link_n[0] to rst_link_n[2]
     - 60
     - 13 (16 rows), 14 (16), 15 (18), 16 (10)
     - 0 and 2, 0
     - 86, over 16 codewords a row
   * - relocks, by slip or by zero codewords
     - 20
     - not applicable
     - 0 and 2, 0
     - 86, over 16 codewords a row

The phases are counted from the latest rst_n release. The relocks move the
far end's bit offset between 0 and 19. The receive latency is 86 clk_f
cycles after every reset and every relock, and 86 in every run of the
testbench (s15).

In a four-state simulation of the chip that starts from unknown values, the
first rst_n assertion cannot clear the divider phase, because the clear is
formed from a reset history that is still unknown. The forwarded clocks and
the outputs stay unknown until the clear at the first release, and from then
on all registers and outputs are known. From the second assertion on, the
outputs reach their reset values within 8 clk_f cycles. In silicon the rule
holds from power-up (Adelboden-FEC design review, row C3). The four-state
reset test passes at three links (s15).

In shift mode test_mode bypasses the reset synchronizers and hold counters,
and the internal resets follow rst_n and rst_link_n directly. Both must be
held high through shift and capture.

Scan
~~~~

The block has full mux-D scan in 16 chains, from scan_in[n] to scan_out[n].
The chains shift on clk_f at up to 250 MHz with test_mode = 1 and scan_en =
1, and the capture cycle (scan_en = 0) is timed at the same 4.0 ns. Every
chain holds 889 or 890 flip-flops, so the longest loads in 890 x 4.0 ns =
3.56 us. Chains 10 and 15 pass from one clock tree to the next through a
lock-up latch (scan_lockup_10_38 from clk_f to clk_h after the chain's first
38 flip-flops, scan_lockup_15_410 from clk_h to clk_q after its first 410),
which adds no shift cycle and does not invert.

.. list-table:: Scan chains (scan shift test on the s15 netlist)
   :header-rows: 1

   * - Chains
     - Clock trees
     - Length
     - scan_out inverted
   * - 0, 1, 2, 4, 5, 6, 8, 9
     - clk_f
     - 889
     - yes
   * - 3, 7
     - clk_f
     - 890
     - no
   * - 10
     - clk_f, then clk_h
     - 889
     - yes
   * - 11
     - clk_h
     - 890
     - no
   * - 12, 13, 14
     - clk_h
     - 889
     - yes
   * - 15
     - clk_h, then clk_q
     - 890
     - no

The chains hold 14,228 scan flip-flops. The ASAP7 scan flip-flops have only
a QN output, which drives the next scan input, so each stage inverts and a
chain's scan_out is its scan_in inverted when its length is odd. The other
43 of the block's 14,271 flip-flops (s15) belong to the reset synchronizers, the
reset hold counters and the divider and are plain flip-flops off the
chains. The scan shift test of the s15 netlist compares 14,252 bits over the
16 chains with no failure (s15).

The views carry no chain file, so the chain order is read from the netlist.
scan_in[n] reaches the SI pin of the first scan flip-flop (SDFH cells)
through scan_in_buffer_n and further buffers. From each flip-flop's QN the chain goes through buffers,
and in a few places a pair of inverters, to the SI pin of the next one, or
to the D pin of a lock-up latch (DLLx1), whose Q goes on to the next SI pin.
The QN net also feeds functional logic, so only the path that ends at an SI
pin belongs to the chain. The QN of the last flip-flop drives
scan_out_buffer_n, which drives scan_out[n]. Within a clock tree the order follows the tree's leaves from
the latest clock arrival to the earliest. The flow also writes the order as
scan_chains.txt beside the final database, which the scan shift test reads.

Hand-off views
--------------

``make views LEVEL=adelboden_fec3`` writes the views of the final layout
into build/adelboden_fec3/views, named after the top cell adelboden_fec3.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - adelboden_fec3.gds
     - the final layout's GDS. The 18 macros are empty cells, because the kit has no layout for them.
   * - LEF
     - adelboden_fec3.lef
     - an abstract of the final database without the layout's routing obstructions over the notch. The target
       fails when an obstruction reaches into the notch.
   * - Liberty SS
     - adelboden_fec3_slow.lib
     - an extracted timing model at SS (0.63 V, 100 C), timed on the view SPEF and the func SDC without the
       port driving cell, which would otherwise count into every arc.
   * - Liberty FF
     - adelboden_fec3_fast.lib
     - the same at FF (0.77 V, 0 C), written by a separate run of the timer, so that the fast model keeps the
       fast clock to output delays.
   * - netlist
     - adelboden_fec3.v
     - Verilog of the final database with the scan chains stitched, without the fill, decap and tap cells.
   * - SPEF
     - adelboden_fec3.spef
     - OpenROAD's extractor on the final DEF with the platform's rules and via resistances, 83,078 nets
       (v04). It serves both corners.
   * - SDC
     - func.sdc, shift.sdc
     - each mode's constraints run in the timer on the final database with the SS and FF libraries and written
       with their resolved values. Port delays refer to the register nearest the mean arrival.

Three results go with the views and are written with them. clock_SS.txt and
clock_FF.txt hold the clock report on the final DEF and the view SPEF
(section Clocks). relock_rtl.txt and relock_netlist.txt hold the reset and
relock report (section Resets and test mode). timing_check.txt holds the
worst slacks of both modes at SS and FF timed on the views alone, which
must agree with the sign-off report of the same layout within 2 ps. They
agree within 0.3 ps (v04).

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The timing models cover functional mode only. Shift mode must be timed on
  the netlist, the SPEF and the shift SDC, and scan_en and test_mode have no
  arcs.
- The macro has a typical timing view only. It sits in both models at
  typical with a 10% derate, so the minimum period, the macro power, the IR
  drop and the figures of paths through a macro are estimates. The port arcs
  start or end at registers beside the pins and pass through no macro.
- Both corners are timed with the SS extraction, since the kit has one set
  of extraction rules.
- The models check the release of rst_n and rst_link_n for setup only.
- Every arc is taken against clk_f, and the chip supplies the divided
  clocks' relation with the constraints of section Timing models and the
  chip's constraints.
- The view timing check compares the worst slack of each mode and corner
  only. The figures by clock are printed but not compared.
- ``make views`` needs the sign-off report of the same DEF and constraints,
  so after a rebuild the sign-off must run before the views are written.

Spare cells
-----------

Release 2.1 adds 120 spare groups (960 cells) for fixes in the metal
layers. The tables here were written from the final DEF of the s15 layout,
which passes the whole sign-off with the spares in place. Every group
holds a DFFHQNx1, an AOI22x1, an OAI22x1, a NAND2x1, a NOR2x1, a BUFx2 and
an INVx1. Every input, the flip-flop's clock included, is tied low through
the group's own TIELOx1, and no spare drives anything. The flip-flop has no
scan pin and sits on no chain. The kit has no 2-to-1 multiplexer, so a
select is built from AOI22 or OAI22 and the inverter. Adelboden-FEC
specification, section Spare cells, derives the mix and the count.

A fix is planned on the netlist and the GDS of the views, in which the
spares are instances named spare_<area>_<index>_<kind>. The tables below
give the groups by area, and for each group its fence, the lower left corner
of its bounding box and its size. A group in a fence (south_link0 to
south_link2, solver) lies among that unit's cells, and a group without one
lies in the named link's column north of the south band. A fix takes the
pins that it uses off the group's tie net (spare_<area>_<index>_low) and
leaves the rest tied. ``make spare-list LEVEL=adelboden_fec3`` writes these
tables from the final DEF, and every spare cell's master, position and orientation into
build/adelboden_fec3/reports/spare_cells.txt.

.. include:: spare_groups_fec3.rst

Known limits
------------

- clk_f insertion reaches 343.4 ps at SS in adelboden_fec3_eco1 (make
  clock-report), 7 ps inside the 350 ps limit and above the 330 ps aimed at;
  the other levels stay at or below 317.0 ps. A clock trunk ahead of the
  tree builder was built in several forms and set aside, because none came
  below release 2.0's tree (r27).
- The macro has a typical timing view only, so the FF hold figures at the
  macro inputs and their hold buffers rest on arcs that were not made for FF
  and are estimates (r28).
- ``make decode-test`` drives register lengths above 7 with 16 cases from
  the reference model (six whose Lambda has a degree above 7, seven of one
  or two syndromes, three random draws) and lengths 1 to 7 with a Lambda of
  lower degree with 12 cases (design review, rows R5, V1 and V2).
- The first rst_n assertion in a four-state simulation from an unknown start
  cannot clear the divider phase (design review, row C3).
- The reset and relock report runs one seed without SDF timing. Its relocks
  stay between bit offsets 0 and 19 and never cross a PMA word boundary, and
  link disable and enable, FEC off, configuration traffic and symbol errors
  are not among its events.
- Link 1's transmit chain stands east of the solver region beside link 2's
  receive logic (r21). The layout meets timing, but nothing bounds a link's
  north logic to a column. The column floorplans that were tried cost clock
  insertion and cell area and were set aside (r25).

Two-link block
--------------

The two-link block ``adelboden_fec`` (LINKS = 2) is this commit's level
adelboden_fec (sign-off s31, views v12), and a chip that uses two-link
blocks takes those views. The chip would need six of them for twelve links.
Its ports, clocks, budgets, resets, scan ports and the chip's constraints are
those of the three-link block, two links wide. The figures below are release
1.1's (commit 1dc9d7e, sign-off s06, release run s07) wherever section
Layouts gives none. Where a figure names v01, it was read on the views of
release 1.0's r14 layout and holds for release 1.1, because the outline, the
pins and the grid do not depend on the placement. The two-link block built
from release 2.0's commit has a netlist equal to release 1.1's register by
register but other gates, and a layout with less setup margin on clk_h,
clk_q and in shift mode (s14, r23). The figures that differ from the
three-link block are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Source
   * - outline, notch
     - 205.2 x 102.6 um, 71.82 x 41.04 um (x from 133.38 to 205.2 um, y from 0 to 41.04 um)
     - v01
   * - macros
     - 12, six a link
     - specification
   * - cells
     - 55,194 placed, 881 of them hold buffers
     - s06
   * - pins north, south, notch face
     - 295, 321, 38
     - v01
   * - receive latency
     - 70 clk_f cycles
     - h01, s07
   * - workload power at TT, IR drop
     - 42.90 mW, 0.90% (6.3 mV)
     - s06
   * - power straps
     - 19 per supply, 11 above the notch, 8 below it stopping at x = 133.308 um
     - v01
   * - scan chains
     - 566 or 567 flip-flops, latches scan_lockup_9_431 (clk_f to clk_h) and scan_lockup_15_247 (clk_h to clk_q)
     - s06

.. list-table:: Pins in the LEF of v01
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Position (um)
   * - north
     - fr_* of link 0
     - 147
     - M5
     - x 1.440 to 20.928
   * - north
     - fr_* of link 1, clk_h_out
     - 148
     - M5
     - x 165.888 to 201.120, clk_h_out at 201.216
   * - south
     - pma_rx_data of link 0
     - 80
     - M5
     - x 1.248 to 25.440
   * - south
     - pma_tx_data of link 0
     - 80
     - M5
     - x 31.200 to 55.296
   * - south
     - pma_rx_data of link 1
     - 80
     - M5
     - x 74.208 to 105.888
   * - south
     - pma_tx_data of link 1, clk_q_out
     - 81
     - M5
     - x 110.208 to 129.408, clk_q_out at 129.408
   * - notch west face
     - scan_in, scan_en, test_mode, clk_f, rst_n, rst_link_n, scan_out
     - 38
     - M4
     - y 1.536 to 39.408 at x 133.188

The clock report of release 1.1, from the clk_f pin without derates and
with the macro clock pins among the sinks (s07):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
   * - clk_f
     - 266.4 to 282.5
     - 16.1
     - 133.1 to 162.8
     - 29.6
   * - clk_h
     - 264.1 to 284.7
     - 20.6
     - 140.8 to 155.0
     - 14.2
   * - clk_q
     - 273.4 to 289.1
     - 15.7
     - 142.8 to 159.1
     - 16.3

The worst crossing skew is 41.4 ps at SS (clk_q to clk_f) and 20.3 ps at FF
(clk_f to clk_h) (s07).

The forwarded clocks at their pins were timed on the view SPEF with the
SDC's port driver and load, without derates, against the sign-off's mean
arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - From the clk_f pin (ps)
     - SS
     - FF
     - Run
   * - clk_h_out at its pin
     - 278.1 to 299.2
     - 149.1 to 158.9
     - s07
   * - mean arrival at the clk_h port registers
     - 262.7
     - 144.0
     - s06
   * - clk_q_out at its pin
     - 192.1 to 206.8
     - 100.5 to 107.0
     - s07
   * - mean arrival at the clk_q port registers
     - 271.7
     - 146.7
     - s06

clk_h_out leaves the two-link block 15 to 36 ps after the mean clk_h arrival
at SS, and clk_q_out 65 to 80 ps ahead of the mean clk_q arrival at SS and
40 to 46 ps ahead at FF (s06, s07).

The arcs below were read on the models of release 1.0 (v01). Release 1.1's
models are written by the same steps (s07) and were not tabulated again.

.. list-table:: Arcs of the two-link models at 20 ps input slew and 5 fF, rise (ps)
   :header-rows: 1

   * - Pin
     - Arc from clk_f
     - SS
     - FF
   * - clk_h_out
     - combinational, min, max
     - 282.3, 298.1
     - 161.3, 169.8
   * - clk_q_out
     - combinational, min, max
     - 196.2, 204.1
     - 109.1, 113.1
   * - fr_tx_data[0]
     - setup, hold
     - -104.9, 174.8
     - -66.2, 103.9
   * - fr_rx_data[0]
     - clock to output, early and late
     - 379.3, 400.8
     - 206.6, 217.4
   * - pma_rx_data[0]
     - setup, hold
     - -89.5, 163.6
     - -61.8, 99.1
   * - pma_tx_data[0]
     - clock to output, early and late
     - 424.8, 445.6
     - 231.8, 242.4

These models give clk_f a minimum period of 805.4 ps at SS and 454.3 ps at
FF (v01).

Worst slack of the two-link block in ps, from the whole sign-off (s06) and
from its views (s07):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off (s06)
     - Views (s07)
   * - func SS setup
     - 30.7
     - 30.7
   * - func SS hold
     - 19.9
     - 19.9
   * - func FF setup
     - 246.3
     - 246.3
   * - func FF hold
     - 9.6
     - 9.6
   * - shift SS setup
     - 254.4
     - 254.4
   * - shift SS hold
     - 19.9
     - 19.9
   * - shift FF setup
     - 593.6
     - 593.6
   * - shift FF hold
     - 9.0
     - 9.0

The reset and relock report of release 1.1 gives 80 rows (20 rst_n, 20 of
each rst_link_n and 20 relocks) on the RTL and on the netlist, each with a
receive latency of 70 clk_f cycles (s07).
