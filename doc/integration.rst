Adelboden-FEC integration notes
===============================

Adelboden-FEC is a hard block that codes, protects and decodes two CPRI
option-10 links (LINKS = 2) between the chip's framer and its PMA. It is a
205.2 x 102.6 um rectangle with a notch of 71.82 x 41.04 um cut from its
southeast corner (v01), in which the chip places its link clock unit. It
holds 12 fakeregfile_32x46 macros, six a link, and 55,194 standard cells
(s06). The chip therefore places six blocks for its twelve links.

Each measured figure below names the run that made it (runs/runs.csv and
the run records), and each limit is that of Adelboden-FEC specification.
The views of release 1.1 are those of the layout signed off in s06 and
written for the release run s07. Where a figure names v01, it was read on
the views of release 1.0's r14 layout and holds for release 1.1 too: the
outline, the pins, the grid and the LEF do not depend on the placement.

Link count
----------

The three-link derivative adelboden_fec3 carries three links and 18 macros,
and four such blocks serve twelve links. It is laid out and passes the
whole sign-off (runs/s10_rebuild_both_levels.rst), but it is not released.
Its outline is 248.4 x 124.2 um with a notch of 86.94 x 49.68 um, its
receive latency 86 clk_f cycles, and its ports are those of the two-link
block, three links wide. ``make views LEVEL=adelboden_fec3`` writes its
views under the name adelboden_fec3 (runs/v02_views_derivative.rst). Its
forwarded clocks leave the block at other times than the two-link block's
(its SS model gives 289 to 323 ps from clk_f to clk_h_out and 221 to 243 ps
to clk_q_out, at 20 ps input slew and 5 fF), so the chip's constraints take
them from the derivative's own models. The notes below are those of the
two-link release.

.. list-table::
   :header-rows: 1

   * - Figure
     - LINKS = 2
     - LINKS = 3
     - Source
   * - blocks for twelve links
     - 6
     - 4
     - specification
   * - cells in the first synthesis
     - 50,618
     - 71,894
     - r00
   * - worst slack of the first synthesis, ideal clocks
     - -86.7 ps
     - -330.1 ps
     - r00
   * - macros
     - 12
     - 18
     - specification
   * - outline
     - 205.2 x 102.6 um (built)
     - 248.4 x 124.2 um (built)
     - r14, r21
   * - pins north, south, notch face
     - 295, 321, 38
     - 442, 481, 39
     - specification
   * - receive latency
     - 70 clk_f cycles
     - 86 clk_f cycles, with the solver's transport stages
     - h01, r22

Floorplan and pins
------------------

The LEF gives the block as the whole 205.2 x 102.6 um rectangle. Its
obstructions cover M1 to M7 and leave the notch (x from 133.38 to 205.2 um,
y from 0 to 41.04 um) free on every layer. M8 and M9 carry no obstruction,
so the chip can route over the block on them (v01). The signal pins are on
the north edge, on the south edge west of the notch and on the west face of
the notch, grouped by link from west to east.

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
   * - power
     - VDD, VSS
     - 19 straps each
     - M6
     - see section Power

The counts and layers agree with the floorplan table of Adelboden-FEC
specification (295 and 321 on M5, 38 on M4). The pitches in that table
(0.69 um north, 0.41 um south, 1.1 um on the notch face) are the pin counts
spread evenly over each edge. The pin placer kept each link's pins within
its share of the edge and set them in tight groups, so the LEF is the
reference for pin positions. The north and south pins are 0.024 x
0.084 um, at least 0.096 um (two M5 tracks) apart. The notch face pins are
0.096 x 0.024 um, 1.008 or 1.056 um apart, and end 0.096 um west of the
notch. From south to north they are scan_in[0] to scan_in[15], scan_en,
test_mode, clk_f (at y = 19.968 um), rst_n, rst_link_n[0], rst_link_n[1] and
scan_out[0] to scan_out[15].

The LEF also lists about 41,000 threshold-voltage implant shapes (LVTN to
SLVTP) as obstructions, which a chip's router does not use (v01).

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
a 411 ps pulse.

Both forwarded clocks run while the block is in reset. At each assertion and
each release of rst_n both are held low for 4 clk_f cycles, and they then
rise together. A pulse is passed whole or not at all, so a period can only
grow and no pulse is cut short. In shift mode (test_mode = 1) both forwarded
clocks carry clk_f.

The chip's registers at the fr_* and pma_* ports should be clocked at the
block's mean arrival at its port registers, because the port budgets count
from that mean. The forwarded clocks at their pins are given below as timed
on the view SPEF with the SDC's port driver and load, without derates (rise,
early and late), against the sign-off's mean arrival at the port registers:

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

clk_h_out leaves the block 15 to 36 ps after the mean clk_h arrival at SS,
so that lag and the whole insertion delay of the chip's clk_h_out tree count
as offset from the mean in the chip's 820 ps share. clk_q_out leaves the
block 65 to 80 ps ahead of the mean clk_q arrival at SS and 40 to 46 ps
ahead at FF (s06, s07). A chip tree of about 70 ps at SS on clk_q_out
therefore puts the chip's PMA registers at the mean. With a
shorter tree the chip's registers are clocked early by the difference. Its
captures of pma_tx_data then lose that much of the 1,480 ps share, and its
pma_rx_data outputs must hold that much longer, because the minimum input
delay of 0 ps allows a change at the mean edge and not before it. The offset
differs between SS and FF, and the timing models give the chip's timer the
real arrival at each corner, so the chip's sign-off checks these paths
directly.

Port timing
-----------

Every output port is driven from a register and every input port goes into
a register, placed near its pin. The budgets are the delays outside the
block, counted from the mean clock arrival at the port registers. The
block's sign-off used these delays with the inputs driven by a
BUFx2_ASAP7_75t_R and 5 fF on the outputs (view SDC of v01).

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

Timing models and the chip's constraints
----------------------------------------

The Liberty models describe the block in functional mode as a cell with one
clock, clk_f. Each check and arc is related to the clk_f pin and includes
the block's insertion delay, so the chip times them with propagated clocks.
clk_h_out and clk_q_out are combinational arcs from clk_f, and each port
arc is a setup and hold check or a clock to output delay against clk_f.
The arcs below were read on the models of release 1.0 (v01); release 1.1's
models are written by the same steps (s07) and were not tabulated again:

.. list-table:: Arcs at 20 ps input slew and 5 fF, rise, ps
   :header-rows: 1

   * - Pin
     - Arc from clk_f
     - SS
     - FF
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

The models give clk_f a minimum period of 805.4 ps at SS and 454.3 ps at FF
(v01). rst_n and rst_link_n have a setup check against clk_f for their
release and no hold check. scan_en and test_mode have no arcs.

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

Worst slack of the block in ps, from the whole sign-off and from the views
alone, for release 1.0 and release 1.1:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off, 1.0 (s04)
     - Views of 1.0 (s05)
     - Sign-off, 1.1 (s06)
     - Views of 1.1 (s07)
   * - func SS setup
     - 17.1
     - 17.1
     - 30.7
     - 30.7
   * - func SS hold
     - 18.4
     - 18.4
     - 19.9
     - 19.9
   * - func FF setup
     - 358.1
     - 357.8
     - 246.3
     - 246.3
   * - func FF hold
     - 8.0
     - 8.0
     - 9.6
     - 9.6
   * - shift SS setup
     - 187.9
     - 187.9
     - 254.4
     - 254.4
   * - shift SS hold
     - 18.4
     - 18.4
     - 19.9
     - 19.9
   * - shift FF setup
     - 588.4
     - 588.4
     - 593.6
     - 593.6
   * - shift FF hold
     - 2.7
     - 3.1
     - 9.0
     - 9.0

By capture clock, func setup at SS is 30.7 ps on clk_f, 96.8 ps on clk_h and
282.7 ps on clk_q, and func hold at FF 9.7, 9.6 and 16.0 ps (s07 views, r20).
The ECO stage of release 1.1 lifts every hold end to 9.5 ps above the
constraints on the extracted routes (r18). The flow's reports on the routed
stages agree with sign-off within 5 ps, except func hold on the pma_rx_data
paths, whose worst the flow reads 9.7 ps lower at SS (r15).

The clock report counts from the clk_f pin without derates, with the macro
clock pins among the sinks (s07):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
     - Limits
   * - clk_f
     - 266.4 to 282.5
     - 16.1
     - 133.1 to 162.8
     - 29.6
     - 350 ps, 80 ps
   * - clk_h
     - 264.1 to 284.7
     - 20.6
     - 140.8 to 155.0
     - 14.2
     - 420 ps, 80 ps
   * - clk_q
     - 273.4 to 289.1
     - 15.7
     - 142.8 to 159.1
     - 16.3
     - 420 ps, 80 ps

The worst launch-to-capture skew of a crossing is 41.4 ps at SS (clk_q to
clk_f) and 20.3 ps at FF (clk_f to clk_h), against 80 ps allowed. clk_h and
clk_q have 2 paths between them, from clk_h to clk_q (s07).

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
depending on the clk_q phase. rst_link_n does not disturb the other link or
the divider. A chip that releases rst_n at a fixed point of clk_f therefore
sees the same divider phase and the same receive latency after every reset.
A release inside the capture flip-flop's setup and hold window may move this
by one edge, and the models check only the setup side.

The reset and relock report (h01) confirms these figures on the RTL and on
the netlist of the r14 layout. Over 20 rst_n pulses, 20 pulses of each
rst_link_n and 20 relocks, both give identical tables. clk_h_out rises at
clk_f cycles 0 and 2 and clk_q_out at cycle 0, modulo 4 from the latest
rst_n release, in all rows. The release comes 21 clk_f edges after the
rst_n pin and 13 to 16 after a link's pin, and the receive latency is 70
clk_f cycles throughout (h01, s03). The report on the RTL and on the netlist
of release 1.1 again gives 80 rows with no failure (s07).

In a four-state simulation of the chip that starts from unknown values, the
first rst_n assertion cannot clear the divider phase, because the clear is
formed from a reset history that is still unknown. The forwarded clocks and
the outputs stay unknown until the clear at the first release, and from then
on all registers and outputs are known. From the second assertion on, the
outputs reach their reset values within 8 clk_f cycles. In silicon the rule
holds from power-up (Adelboden-FEC design review, row C3).

In shift mode test_mode bypasses the reset synchronizers and hold counters,
and the internal resets follow rst_n and rst_link_n directly. Both must be
held high through shift and capture.

Scan
----

The block has full mux-D scan in 16 chains, from scan_in[n] to scan_out[n].
The chains shift on clk_f at up to 250 MHz with test_mode = 1 and scan_en =
1, and the capture cycle (scan_en = 0) is timed at the same 4.0 ns. Every
chain holds 566 or 567 flip-flops, so the longest loads in 567 x 4.0 ns =
2.3 us. Chains 9 and 15 pass from one clock tree to the next through a
lock-up latch (scan_lockup_9_431 from clk_f to clk_h, scan_lockup_15_247
from clk_h to clk_q), which adds no shift cycle and does not invert.

.. list-table:: Scan chains (make scan-shift on the release 1.1 netlist)
   :header-rows: 1

   * - Chains
     - Clock trees
     - Length
     - scan_out inverted
   * - 0 to 8
     - clk_f
     - 566
     - no
   * - 9
     - clk_f, then clk_h
     - 566
     - no
   * - 10 to 14
     - clk_h
     - 566
     - no
   * - 15
     - clk_h, then clk_q
     - 567
     - yes

The chains hold 9,057 scan flip-flops. The ASAP7 scan flip-flops have only a
QN output, which drives the next scan input, so each stage inverts and a
chain's scan_out is its scan_in inverted when its length is odd. The 35
flip-flops of the reset synchronizers, the reset hold counters and the
divider are plain flip-flops off the chains. The scan shift test of the
final netlist compares 16,543 bits over the 16 chains with no failure (make
scan-shift).

The views carry no chain file, so the chain order is read from the netlist.
scan_in[n] reaches the SI pin of the first scan flip-flop (SDFH cells)
through buffers, among them scan_in_buffer_n. From each flip-flop's QN the
chain goes through buffers, and in a few places a pair of inverters, to the
SI pin of the next one, or to the D pin of a lock-up latch (DLLx1), whose Q
goes on to the next SI pin. The QN net also feeds functional logic, so only
the path that ends at an SI pin belongs to the chain. The QN of the last
flip-flop drives scan_out_buffer_n, which drives scan_out[n]. The repair
steps add only buffers, hold cells and inverter pairs to these paths, so
each flip-flop inverts once. Within a clock tree the order follows the
tree's leaves from the latest clock arrival to the earliest. The flow also
writes the order as scan_chains.txt beside the final database, which the
scan shift test reads.

Power
-----

The block's grid has M1 and M2 rails along the cell rows and M5 (vertical)
and M6 (horizontal) straps. VDD and VSS are pins on the M6 straps, 19 each,
0.288 um wide at a pitch of 5.4 um per rail. The 11 straps of each supply
above the notch span x 1.08 to 204.12 um, and the 8 below stop at x = 133.308
um, west of the notch (LEF of v01). The chip's grid connects to them from
above. The notch carries no grid.

The block's static drop is held to at most 3% per rail within the block,
with each macro modeled at 1.0 mW and the logic at the activity of the
sustained workload run. The final layout has 0.81% (5.7 mV) over its 19 VDD
and 19 VSS pin shapes (s02). The drop of the chip's grid up to these straps
comes on top, so the chip's IR budget must leave room for the block's 3%.

The block takes 44.1 mW at TT in the sustained workload (s03), of which the
macros take 19.9 mW (s02), so six blocks take about 264 mW.

Hand-off views
--------------

``make views`` writes the views of the final layout into build/views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - adelboden_fec.gds
     - the final layout's GDS. The 12 macros are empty cells, because the kit has no layout for them.
   * - LEF
     - adelboden_fec.lef
     - an abstract of the final database without the layout's routing obstructions over the notch. The target
       fails when an obstruction reaches into the notch.
   * - Liberty SS
     - adelboden_fec_slow.lib
     - an extracted timing model at SS (0.63 V, 100 C), timed on the view SPEF and the func SDC without the
       port driving cell, which would otherwise count into every arc.
   * - Liberty FF
     - adelboden_fec_fast.lib
     - the same at FF (0.77 V, 0 C), in a separate session, so that the fast model keeps the fast clock to
       output delays.
   * - netlist
     - adelboden_fec.v
     - Verilog of the final database with the scan chains stitched, without the fill, decap and tap cells.
   * - SPEF
     - adelboden_fec.spef
     - OpenROAD's extractor on the final DEF with the platform's rules and via resistances. It equals the
       sign-off's SS extraction, 59,127 nets and 44.748 pF (v01), and serves both corners.
   * - SDC
     - func.sdc, shift.sdc
     - each mode's constraints run in a timer session on the final database with the SS and FF libraries and
       written with their resolved values. Port delays refer to the register nearest the mean arrival.

Three results go with the views and are written with them. clock_SS.txt and
clock_FF.txt hold the clock report on the final DEF and the view SPEF
(section Block timing). relock_rtl.txt and relock_netlist.txt hold the reset
and relock report (section Resets and test mode). timing_check.txt holds the
worst slacks of both modes at SS and FF timed in OpenSTA on the views alone,
which must agree with the sign-off report of the same layout within 2 ps.
They agree within 0.4 ps on release 1.0 (v01) and within 0.1 ps on release
1.1 (s07).

Known limits
------------

- The macro has a typical timing view only. It sits in both models at
  typical with a 10% derate, so the minimum period, the macro power and
  the figures of paths through a macro are estimates. The port arcs start
  or end at registers beside the pins and pass through no macro.
- A locator of degree 8 (design review, row R5) cannot be built, because the
  result register holds eight coefficients. ``make decode-test`` runs six
  cases of degree above 7 from the reference model instead.
- The first rst_n assertion in a four-state simulation from an unknown start
  cannot clear the divider phase (design review, row C3).
- The timing models cover functional mode only, and both corners are timed
  with the SS extraction, since the kit has one set of extraction rules.
- The models check the release of rst_n and rst_link_n for setup only.
- The view netlist has 2,695 drivers without parasitics, all on nets without
  a load (v01).
- The view timing check compares the worst slack of each mode and corner
  only. The figures by clock are printed but not compared.
- ``make views`` needs the sign-off report of the same DEF and constraints,
  so after a rebuild sign-off must run before the views are written.
- The flow's agreement with sign-off was measured on one layout, and the
  typical corner is not in the flow's reports (r15).
- The IR figure models each macro at 1.0 mW, 12 mW in all, while the
  workload run gives the macros 19.9 mW. The drop at the workload's macro
  power has not been measured.
- The reset and relock report runs at zero delay with one seed. Its relocks
  stay between bit offsets 0 and 14, and link disable and enable, FEC off,
  configuration traffic and symbol errors are not among its events (h01).
