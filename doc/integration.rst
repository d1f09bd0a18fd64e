Adelboden-FEC integration notes
===============================

Adelboden-FEC is a hard block that codes, protects and decodes CPRI option-10
links between the chip's framer and its PMA. Release 2.0 is the three-link
configuration ``adelboden_fec3`` (LINKS = 3), so the chip places four blocks
for its twelve links. The layout of release 2.0 is that of run s10, which
rebuilds exactly from the committed files and passes the whole sign-off. Its
hand-off views were written from that layout in run v02. The release runs
were made on the same layout rebuilt from the release commit: the whole
sign-off with the goals of the lock (s12), the release check (s13) and the
views (v03). They give the figures of s10 and v02 again, so the figures
below keep the names of the runs that first made them. The two-link block
of release 1.1 is described in section Two-link block (release 1.1).

Each measured figure below names the run that made it (runs/runs.csv and the
run records), and each limit is that of Adelboden-FEC specification. The pin
positions, the port arcs and the model figures were read from the views of
v02. The clock tree figures per link come from the clock tree reading of r24,
which was made on the s10 layout.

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
     - s10
   * - die, L-shaped
     - 26,532 um2
     - r21
   * - core, L-shaped, 1.08 um margin
     - 25,878 um2
     - r21
   * - utilization of the core at the floorplan
     - 52.1%
     - s10
   * - cells
     - 73,789 synthesized, 81,666 placed, 1,327 of them hold buffers
     - s10
   * - cell area, SLVT share
     - 12,329.2 um2, 4.4% of the cells
     - s10
   * - routing layers
     - M1 to M7, with M8 and M9 left to the chip
     - s10
   * - receive latency
     - 86 clk_f cycles
     - s10, v02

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

.. list-table:: Pins in the LEF of v02 (x or y of the pin centres)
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
     - x 5.484 to 59.916
   * - north
     - fr_* of link 1
     - 147
     - M5
     - x 84.108 to 162.924
   * - north
     - fr_* of link 2
     - 147
     - M5
     - x 217.548 to 244.332
   * - north
     - clk_h_out
     - 1
     - M5
     - x 244.428
   * - south
     - pma_rx_data, pma_tx_data of link 0
     - 80, 80
     - M5
     - x 1.068 to 22.380, x 27.084 to 47.244
   * - south
     - pma_rx_data, pma_tx_data of link 1
     - 80, 80
     - M5
     - x 53.964 to 72.972, x 80.172 to 103.884
   * - south
     - pma_rx_data, pma_tx_data of link 2
     - 80, 80
     - M5
     - x 109.452 to 135.660, x 142.284 to 157.452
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
481 (160 a link and clk_q_out) and the notch face 39 (v02). These counts and
layers agree with the specification. Each link has 73 fr_rx_* pins (data,
ctrl and valid) and 74 fr_tx_* pins (data, ctrl, valid and ready). For links
0 and 1 the fr_rx_* pins lie west of the fr_tx_* pins, with an overlap of
0.2 um in link 0. Link 2's north pins are packed into 26.8 um at the
northeast corner, where its fr_rx_* and fr_tx_* pins interleave, so the
chip's framer wiring for link 2 converges on that corner.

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
constraints and with the 36 macro clock pins among the sinks (s10, the same
report written with the views of v02):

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
     - 288.0 to 333.7
     - 45.7
     - 149.4 to 186.5
     - 37.1
     - 350 ps, 80 ps
   * - clk_h
     - 4,855
     - 290.1 to 326.0
     - 35.9
     - 160.9 to 186.1
     - 25.2
     - 420 ps, 80 ps
   * - clk_q
     - 480
     - 304.6 to 321.2
     - 16.6
     - 158.4 to 176.1
     - 17.7
     - 420 ps, 80 ps

clk_f keeps 16 ps below its 350 ps limit at SS. The 103 clk_f sinks later
than the latest clk_h sink all lie in link 2's south column by the notch's
inner corner and hang on four leaves of link 2's clk_f gate, and the latest
of them is a register of link 2's syndrome unit (r24). The latest clk_h
sink is a read clock of a link 0 macro (326.0 ps), and the latest clk_q sink
is a link 2 receive gearbox register (321.2 ps).

The mean arrivals per link show how the insertion is spread over the die.
They were read from the final DEF and the extracted SPEF without derates
(r24 on the s10 layout):

.. list-table:: Mean arrival per link, SS / FF (ps)
   :header-rows: 1

   * - Unit
     - clk_f registers
     - clk_h registers
     - clk_h macros
     - clk_q registers
   * - link 0
     - 308.5 / 172.2
     - 308.9 / 175.5
     - 317.7 / 180.0
     - 308.0 / 172.0
   * - link 1
     - 306.2 / 167.2
     - 305.1 / 170.5
     - 318.6 / 178.2
     - 310.0 / 173.0
   * - link 2
     - 312.0 / 165.3
     - 303.5 / 169.7
     - 319.6 / 177.9
     - 313.4 / 166.9
   * - solver
     - 304.7 / 161.9
     -
     -
     -
   * - divider
     - 297.5 / 154.3
     -
     -
     -

The skew between launch and capture on each crossing, against 80 ps
allowed (s10):

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - SS (ps)
     - FF (ps)
   * - clk_f, clk_h
     - 32.5
     - 14.7
   * - clk_h, clk_f
     - 46.2
     - 33.6
   * - clk_f, clk_q
     - 36.2
     - 26.4
   * - clk_q, clk_f
     - 40.6
     - 26.4
   * - clk_h, clk_q
     - 36.2
     - 26.4
   * - clk_q, clk_h
     - no paths
     - no paths

clk_h to clk_q has 2 paths. The clock slew at the registers is at most
50.7 ps at TT against the sign-off's 60 ps (s10).

Forwarded clocks and the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's registers at the fr_* and pma_* ports should be clocked at the
block's mean arrival at its port registers, because the port budgets count
from that mean. The table gives the rising edge of each forwarded clock at
its pin from the models of v02 (early and late, 20 ps input slew at clk_f
and 5 fF), and the sign-off's mean arrival at the port registers of the
clock that it forwards (s10, with the port's driving cell and the 5%
derates).

.. list-table::
   :header-rows: 1

   * - Arrival (ps)
     - SS
     - FF
     - Run
   * - clk_h_out at its pin
     - 288.9 to 308.9
     - 165.6 to 175.8
     - v02
   * - mean arrival at the 450 clk_h port registers
     - 295.5
     - 166.8
     - s10
   * - clk_q_out at its pin
     - 220.9 to 238.8
     - 119.7 to 128.1
     - v02
   * - mean arrival at the 480 clk_q port registers
     - 297.9
     - 164.6
     - s10

The two kinds of figure rest on different bases. The model arcs start at
the clk_f pin with a 20 ps input slew. The sign-off's mean counts from the
clk_f port through the BUFx2 driving cell of the func constraints, which
adds 12.9 to 16.4 ps at SS and 6.7 to 8.3 ps at FF in the timing of the
views (v02), and it carries the 5% derates. A timing of the forwarded
clocks on the basis of the mean, as s07 made for the two-link block, was
not run for this block, so the offsets below are estimates that span both
readings.

clk_h_out leaves the block between about 7 ps before and 30 ps after the
mean clk_h arrival at SS, and within about 1 ps before and 17 ps after it at
FF. The whole insertion delay of the chip's clk_h_out tree therefore counts
as offset from the mean in the chip's 820 ps share. clk_q_out leaves the
block about 45 to 75 ps ahead of the mean clk_q arrival at SS and about 30
to 45 ps ahead at FF. A chip tree of about 60 ps at SS on clk_q_out
therefore puts the chip's PMA registers near the mean. With a shorter tree
the chip's registers are clocked early by the difference. Its captures of
pma_tx_data then lose that much of the 1,480 ps share, and its pma_rx_data
outputs must hold that much longer, because the minimum input delay of 0 ps
allows a change at the mean edge and not before it. The offset differs
between SS and FF, and the timing models give the chip's timer the real
arrival at each corner, so the chip's sign-off checks these paths directly.

At SS the models of this block put the rising edge of clk_h_out 7 to 11 ps
and that of clk_q_out 25 to 35 ps later than the two-link models of v01, on
the same basis. Constraints or trees copied from the two-link block are
therefore off for this block, and the chip must take both forwarded clocks
from this block's own models.

Port timing
-----------

Every output port is driven from a register and every input port goes into
a register, placed near its pin. The budgets are the delays outside the
block, counted from the mean clock arrival at the port registers. The
block's sign-off used these delays with the inputs driven by a
BUFx2_ASAP7_75t_R and 5 fF on the outputs (view SDC of v02).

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
of v02 at 20 ps input slew on clk_f and on the data pin and 5 fF load,
each range taken over every bit of the group and over rise and fall.
Clock to output is given for the early (min) and the late (max) groups of
the models.

.. list-table:: Arcs from clk_f in the models of v02 (ps)
   :header-rows: 1

   * - Ports
     - Pins
     - Arc
     - SS
     - FF
   * - fr_tx_data, fr_tx_ctrl, fr_tx_valid
     - 219 in
     - setup
     - -112.2 to -41.1
     - -73.4 to -50.5
   * - fr_tx_data, fr_tx_ctrl, fr_tx_valid
     - 219 in
     - hold
     - 142.0 to 191.6
     - 100.4 to 120.3
   * - fr_tx_ready
     - 3 out
     - clock to output, early
     - 410.3 to 442.2
     - 223.3 to 239.3
   * - fr_tx_ready
     - 3 out
     - clock to output, late
     - 435.9 to 469.7
     - 236.6 to 253.4
   * - fr_rx_data, fr_rx_ctrl, fr_rx_valid
     - 219 out
     - clock to output, early
     - 386.5 to 459.8
     - 211.4 to 240.7
   * - fr_rx_data, fr_rx_ctrl, fr_rx_valid
     - 219 out
     - clock to output, late
     - 411.3 to 486.6
     - 223.3 to 253.8
   * - pma_rx_data
     - 240 in
     - setup
     - -145.1 to -8.3
     - -84.2 to -29.5
   * - pma_rx_data
     - 240 in
     - hold
     - 105.8 to 234.1
     - 77.5 to 132.1
   * - pma_tx_data
     - 240 out
     - clock to output, early
     - 393.2 to 491.8
     - 213.1 to 259.0
   * - pma_tx_data
     - 240 out
     - clock to output, late
     - 422.5 to 523.0
     - 226.6 to 273.3
   * - scan_in
     - 16 in
     - setup
     - -143.4 to 9.2
     - -79.3 to -24.8
   * - scan_in
     - 16 in
     - hold
     - 97.3 to 227.3
     - 74.6 to 125.1
   * - scan_out
     - 16 out
     - clock to output, early
     - 377.4 to 520.4
     - 206.5 to 284.4
   * - scan_out
     - 16 out
     - clock to output, late
     - 399.7 to 545.2
     - 218.1 to 296.1
   * - rst_n, rst_link_n
     - 4 in
     - setup of the release (rise)
     - -238.5 to -235.3
     - -126.2 to -125.6
   * - clk_h_out
     - 1 out
     - combinational, early (rise, fall)
     - 288.9, 304.1
     - 165.6, 170.9
   * - clk_h_out
     - 1 out
     - combinational, late (rise, fall)
     - 308.9, 322.9
     - 175.8, 182.0
   * - clk_q_out
     - 1 out
     - combinational, early (rise, fall)
     - 220.9, 226.8
     - 119.7, 122.3
   * - clk_q_out
     - 1 out
     - combinational, late (rise, fall)
     - 238.8, 243.4
     - 128.1, 131.1

The widest ranges belong to link 2's PMA ports. Its pma_rx_data bits span
-145.1 to -8.3 ps of setup at SS, against -117.7 to -44.4 ps for links 0
and 1, and its pma_tx_data and link 1's reach the latest clock to output
delays. The fr_* ranges of the three links overlap.

The models give clk_f a minimum period of 798.5 ps at SS and 434.4 ps at FF,
and a minimum pulse width of 127.2 (low) and 132.2 ps (high) at SS and of
81.5 and 75.7 ps at FF (v02). rst_n and rst_link_n have a setup check
against clk_f for their release and no hold check. scan_en and test_mode
have no arcs.

The models also carry a clock tree path on clk_f at 20 ps input slew, 251.3
to 313.9 ps (rise, min to max) at SS and 137.1 to 180.7 ps at FF (v02). These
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

Worst slack of the block in ps, from the whole sign-off of the layout (s10)
and from the views alone, timed in OpenSTA on the view netlist, SPEF and
SDC (v02). The sign-off also times TT, which the view check does not.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off (s10)
     - Views (v02)
   * - func SS setup
     - 24.0
     - 24.0
   * - func SS hold
     - 17.2
     - 17.2
   * - func TT setup
     - 182.4
     - not timed
   * - func TT hold
     - 13.5
     - not timed
   * - func FF setup
     - 226.3
     - 226.3
   * - func FF hold
     - 9.6
     - 9.6
   * - shift SS setup
     - 209.3
     - 209.3
   * - shift SS hold
     - 17.2
     - 17.2
   * - shift TT setup
     - 438.8
     - not timed
   * - shift TT hold
     - 13.5
     - not timed
   * - shift FF setup
     - 563.6
     - 563.6
   * - shift FF hold
     - 9.6
     - 9.6

The views agree with the sign-off within 0.05 ps on all eight figures
(v02). By capture clock the views give, in func mode, setup at SS of 24.0 ps
on clk_f, 87.3 ps on clk_h and 259.1 ps on clk_q, and hold at FF of 9.6,
10.0 and 14.3 ps (v02). The worst clk_f setup path runs inside link 1's
codeword buffer (write_address to write_select), and the worst clk_h and
clk_q paths start at the divider's block reset hold register (s10). The
output ports keep at least 322.2 ps of setup and 43.1 ps of hold above their
budgets, both on scan_out (s10). The largest distance of a port
register's clock from the mean arrival of its clock is 23.2 ps in func mode
(clk_f at SS) and 24.5 ps in shift mode (s10).

Power and IR drop
-----------------

The block takes 66.91 mW at TT in the sustained workload run (s10), so four
blocks take about 268 mW. The sign-off's activity comes from a run without
cell delays, so glitch power is left out, and the macro power rests on the
typical-only macro Liberty and on a modeled 1.0 mW a macro, so the macro
figure and the total are estimates.

.. list-table:: Workload power at TT by group (s10)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - clock network (tree buffers, divider and enable gates)
     - 700
     - 8.03
     - 12.0%
   * - registers
     - 14,273
     - 20.50
     - 30.6%
   * - combinational logic with hold, repair and port buffers
     - 66,693
     - 8.59
     - 12.8%
   * - macros, Liberty power
     - 18
     - 11.79
     - 17.6%
   * - macros, modeled power at 1.0 mW each
     - 18
     - 18.00
     - 26.9%
   * - total
     -
     - 66.91
     - 100%

The grid has M1 and M2 rails along the cell rows and M5 (vertical) and M6
(horizontal) straps at a pitch of 5.4 um (flow/pdn.tcl). The macros' M4
supply bars join the M5 straps that cross them. VDD and VSS are pins on the
M6 straps, 23 each, 0.288 um wide. The 14 straps of each supply above the
notch span x 1.08 to 247.32 um, and the 9 below the notch's top edge stop at
x = 161.388 um, west of the notch (LEF of v02). The chip's grid connects to
them from above. The notch carries no grid.

The sign-off computes the static drop with ideal supplies on the 23 M6 pin
shapes of each rail at 0.7 V. Every instance draws its workload power at TT,
and every macro its Liberty power plus the 1.0 mW set for it in
signoff/adelboden_fec3.limits.toml, which comes to 1.64 to 1.67 mW a macro
and 29.79 mW for the 18. The worst drop is 1.22% (8.54 mV) on VSS and 0.99%
(6.93 mV) on VDD, both at clock leaf buffers in the middle of the south band
(s10). The limit is 3% per rail within the block. The drop of the chip's
grid up to these straps comes on top, so the chip's IR budget must leave
room for the block's 3%.

The lock of the three-link block in signoff/adelboden_fec3.limits.toml also
holds the die area to 30,852 um2, the cell area to 12,330 um2 and the
workload power to 66.92 mW, taken from s10's own figures. s10 ran before
these goals were locked; the release run s12 passes all three.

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
depending on the clk_q phase. rst_link_n does not disturb the other links or
the divider. A chip that releases rst_n at a fixed point of clk_f therefore
sees the same divider phase and the same receive latency after every reset.
A release inside the capture flip-flop's setup and hold window may move this
by one edge, and the models check only the setup side.

The reset and relock report of v02 simulates the RTL and the netlist of the
s10 layout with the same testbench. Every link loops pma_tx_data back to
pma_rx_data, and the framer offers a numbered word in every cycle. Each
table has 100 rows, and the two are identical but for the header and the
simulation time.

.. list-table:: Reset and relock report of v02, RTL and netlist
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
testbench (s10).

In a four-state simulation of the chip that starts from unknown values, the
first rst_n assertion cannot clear the divider phase, because the clear is
formed from a reset history that is still unknown. The forwarded clocks and
the outputs stay unknown until the clear at the first release, and from then
on all registers and outputs are known. From the second assertion on, the
outputs reach their reset values within 8 clk_f cycles. In silicon the rule
holds from power-up (Adelboden-FEC design review, row C3). The four-state
reset test passes at three links (s10).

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

.. list-table:: Scan chains (scan shift test on the s10 netlist)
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
43 of the block's 14,271 flip-flops (s10) belong to the reset synchronizers, the
reset hold counters and the divider and are plain flip-flops off the
chains. The scan shift test of the s10 netlist compares 14,252 bits over the
16 chains with no failure (s10).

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
     - OpenROAD's extractor on the final DEF with the platform's rules and via resistances, 85,335 nets
       (v02). It serves both corners.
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
agree within 0.05 ps (v02).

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

Release 2.1 adds 120 spare groups for fixes in the metal layers. The
figures and tables here are those of run r29, which built the layout of
release 2.0's RTL with the spares and has not been signed off. Every group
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

- clk_f insertion is 333.7 ps at SS against the 350 ps limit (s10). A clock
  trunk that would cut it to about 260 ps was estimated from the stage
  delays of s10 and not built (r24), so the chip balances against the
  figures of section Clocks.
- A locator of degree 8 (design review, row R5) cannot be built, because the
  result register holds eight coefficients. ``make decode-test`` runs six
  cases of degree above 7 from the reference model instead.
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

Two-link block (release 1.1)
----------------------------

The two-link block ``adelboden_fec`` (LINKS = 2) is release 1.1, built from
commit 1dc9d7e and signed off in s06, with its views written in the release
run s07. The chip would need six of them for twelve links. Its ports,
clocks, budgets, resets, scan ports and the chip's constraints are those of
the three-link block, two links wide. Where a figure names v01, it was read
on the views of release 1.0's r14 layout and holds for release 1.1, because
the outline, the pins and the grid do not depend on the placement. The
two-link block built from release 2.0's commit has a netlist equal to
release 1.1's register by register but other gates, and a layout with less
setup margin on clk_h, clk_q and in shift mode (s14, r23). A chip that uses
two-link blocks takes release 1.1's views. The figures that differ are
these.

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
