Adelboden-FEC integration notes
===============================

Adelboden-FEC is a hard block with LINKS = 2 links, an outline of 205.2 x
102.6 um with its southeast notch, and 12 macros inside. The chip places six
blocks for its twelve links. A block built with LINKS = 3 has 18 macros and
an outline that follows from its netlist, about 1.19 times as wide and as
high, and four of those serve twelve links. The framer ports
are on the north edge, the PMA ports on the south edge west of the notch,
and clock, reset and scan on the west face of the notch. The chip's link
clock unit is placed in the notch. The block routes on M1 to M7 and leaves
M8 and M9 free above it, and the notch is kept free of the block's cells and
wires on every layer.

Clocks
------

The block takes one clock, clk_f at 1,216.512 MHz (the line rate divided by
20), from the link clock unit. It divides clk_f by 2 and by 4 on the block
and returns the results on two forwarded clocks.

==========  =========  =============  ========================================
Port        Direction  Frequency      Use on the chip
==========  =========  =============  ========================================
clk_f       in         1,216.512 MHz  from the link clock unit in the notch
clk_h_out   out        608.256 MHz    clocks the framer side of the fr_* ports
clk_q_out   out        304.128 MHz    clocks the PMA side of the pma_* ports
==========  =========  =============  ========================================

The forwarded clocks are not square waves. The block makes clk_h and clk_q
by passing clk_f pulses through clock gates, so each forwarded clock is a
pulse of one clk_f high phase (411 ps) every 1,644 ps on clk_h_out (25%
duty) and every 3,288 ps on clk_q_out (12.5% duty). The chip clocks its
registers at the fr_* ports from clk_h_out and those at the pma_* ports from
clk_q_out, and launches and captures data on rising edges only. Every
clk_q_out rising edge coincides with a clk_h_out rising edge.

Both forwarded clocks run while the block is in reset. At each assertion and
each release of rst_n, both are held low for 4 clk_f cycles. A pulse is
passed whole or not at all, so the periods can only grow and no pulse is cut
short. Logic on the forwarded clocks should be held in reset across rst_n.

In shift mode (test_mode = 1) both forwarded clocks carry clk_f.

Resets
------

rst_n and rst_link_n[n] are active low and may be asserted at any time
without reference to a clock. The block synchronizes them. rst_n must be low
for at least 16 clk_f cycles. rst_link_n[n] has no minimum length in clk_f
cycles, because the capture stage holds it, but it must meet the minimum
reset pulse width of the capture flip-flop. test_mode may change only while
rst_n is low.

The outputs of the block reach their reset values within 8 clk_f cycles of a
reset pin falling. After rst_n rises, the links leave reset a fixed 21 clk_f
edges later, counted from the first edge after the pin change. A chip that
releases rst_n at a fixed point of clk_f therefore sees the same divider
phase and the same receive latency after every reset. A pin change inside
the capture flip-flop's setup and hold window may move this by one edge.

In a four-state simulation of the chip that starts from unknown values, the
block's forwarded clocks and outputs stay unknown until the first release of
rst_n, because the first assertion cannot clear the divider. They are known
from that release on, and every later assertion brings the outputs to their
reset values within 8 clk_f cycles.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers,
not from the clk_f pin. Every block port is driven from a register or goes
straight into one, placed near its pin.

=============  =======  ==================  ==================
Ports          Clock    Input delay         Output delay
                        (min, max)          (min, max)
=============  =======  ==================  ==================
fr_*           clk_h    0, 820 ps           0, 820 ps
pma_*          clk_q    0, 1,480 ps         0, 1,480 ps
=============  =======  ==================  ==================

The chip side of each budget holds its register's clock to output delay or
setup time, the wire to or from the block pin, and the offset between the
chip register's clock edge and the block's mean arrival. The chip should
therefore balance the trees that it builds on clk_h_out and clk_q_out to the
block's mean port register arrival. Any offset moves margin from one side of
the budget to the other. The minimum delays of 0 ps mean that the chip may
change a block input at the mean edge and may capture a block output with
zero hold time.

The block's Liberty view is to give every port's timing and the arrival at
the clk_h_out and clk_q_out pins relative to the clk_f pin, with the
block's insertion delay included, so that the chip's timer checks these
paths directly (see section Hand-off views). On the final layout the
insertion delay from the clk_f pin at SS is 293 to 318 ps on clk_f, 283 to
305 ps on clk_h and 297 to 312 ps on clk_q, within the 350 ps and 420 ps
limits. The launch-to-capture skew of every crossing is at most 44 ps,
against 80 ps allowed. Both figures count the macro clock pins among the
sinks and are taken without derates.

When fr_rx_valid is low, fr_rx_data and fr_rx_ctrl are zeros. While a link
is in reset, fr_tx_ready and fr_rx_valid are low and pma_tx_data is zero.

Scan
----

The scan ports are on the west face of the notch, on M4.

==========  =========  =====  ====================================================
Port        Direction  Width  Use
==========  =========  =====  ====================================================
test_mode   in         1      selects clk_f for every register and bypasses the
                              reset synchronizers, changed only while rst_n is low
scan_en     in         1      shift enable, also the test enable of the clock gates
scan_in     in         16     chain inputs
scan_out    out        16     chain outputs
==========  =========  =====  ====================================================

The block has 16 chains of full mux-D scan, each within one clock domain.
They shift on clk_f at up to 250 MHz. Every stage inverts, because the ASAP7
scan flip-flops have only a QN output. The reset synchronizer and hold
counter flip-flops are not on the chains, and in shift mode the internal
resets follow rst_n and rst_link_n directly. The chain order is in the
hand-off netlist.

Power
-----

VDD and VSS are the M6 straps of the block's grid, and the chip grid
connects to them from above. The block's static drop is held to at most 3%
per rail within the block, with each of the 12 macros modeled at 1.0 mW and
the logic at the activity of the sustained workload run. The drop of the
chip grid up to the block's straps adds to this, and the chip's own IR
budget must leave room for the block's 3%. The final layout has 0.81%
(5.7 mV) over its 19 VDD and 19 VSS pin shapes on M6, and the chip's drop
comes on top. The block takes 44 mW at TT in the sustained workload, of
which the macros take 19.9 mW. The macro timing view is typical only, so
the macro figures are estimates.

Hand-off views
--------------

``make views`` writes every view into build/views from the final layout.

==========  ===========================================================
View        Content
==========  ===========================================================
GDS         layout of the block (the macros have no layout of their own)
LEF         abstract of the block rectangle, pins and obstructions
Liberty     timing models at SS and FF, one corner a session
netlist     Verilog gate-level netlist with the scan chains stitched
SPEF        parasitics of the routed block
SDC         constraints of the func and shift modes
==========  ===========================================================

The timing models are written from the functional constraints without the
port driving cell, which would otherwise count into every arc. The LEF
gives the 205.2 x 102.6 um rectangle as the block's size, and its
obstructions leave the notch free on every layer for the clock unit, which
the chip places there.

Two results go with the views: the resets run of the testbench, which shows
the divider phase and the release edge unchanged over 20 rst_n pulses and
the receive latency at 70 clk_f cycles in every run, and the crossing skew
per clock pair at SS and FF from ``make clock-report``.
