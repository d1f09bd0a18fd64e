Adelboden-FEC specification
===========================

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error
correction for the CPRI option-10 links (24.33024 Gbit/s) of a fronthaul
chip. It sits between the framer on the north side of the chip and the PMA
on the south side. It carries two links, so the chip places six copies of it
for its twelve links.

On the transmit side of each link, framer words are coded into 64b/66b
blocks, with their own block types for CPRI control words and hyperframe
starts. The blocks are scrambled and transcoded to 256b/257b, RS parity is
added at two symbols per clk_f cycle, and the codeword is geared into 80-bit
PMA words. On the receive side, the PMA words pass a gearbox with bit slip
and the codeword lock. Syndromes are accumulated while the codeword is
written to the link's buffer. One inversionless Berlekamp-Massey solver
serves all links in fixed slots. Chien search and Forney correction act on
the read-back, and the corrected blocks are transcoded back, descrambled and
decoded to framer words. Configuration packets travel in-band on the framer
stream and reach FEC enable, the lock state and the error counters.

The block is implemented flat as one level, ``adelboden_fec``, in ASAP7. The
number of links is the top parameter ``LINKS`` (2 to 4), with a default of
2. The block is sized for about 52,000 cells, and the first synthesis gave
50,618 cells at two links and 71,894 at three, so two links come nearest.
Ports, buffers, solver slots, the outline and scan balance follow the
parameter. The three-link derivative ``adelboden_fec3`` is a second level
built from the same RTL, and section Three-link derivative lists what
differs. The behaviour at the ports is specified in Adelboden-FEC
interface.

Rates
-----

clk_f is the line rate divided by 20 (1,216.512 MHz, 822 ps), because the
symbol datapath carries two 10-bit symbols per cycle. A codeword of 5,280
bits then takes 264 clk_f cycles on every side of the block.

The message of 514 symbols holds 5,140 bits, which are 20 transcoded blocks
of 257 bits, or 80 blocks of 66 bits. The 140 parity bits fill the room that
transcoding frees (80 x 66 - 5,140 = 140), so the coded line runs at the
rate of the uncoded 66b stream. The framer payload is 80 x 64 bits per 264
clk_f cycles, which is 23.593 Gbit/s, the CPRI option-10 rate times 64/66. A
CPRI hyperframe (66.67 us) is 24,576 blocks, which is 307 codewords and 16
blocks, so hyperframe starts move by 16 blocks within the codeword from one
hyperframe to the next. Control words and hyperframe starts keep their place
in the block stream wherever they fall in a codeword.

=====================  =====================  ===========================================
Resource               per codeword           rate
=====================  =====================  ===========================================
symbol datapath        264 clk_f cycles       2 symbols per cycle
framer words           132 clk_h cycles       80 words, ready on 80 of 132 cycles on average
buffer                 132 clk_h cycles       one 46-bit word (4 symbols, 6 tag bits) per cycle
PMA words              66 clk_q cycles        80 bits per cycle
solver                 14 clk_f cycles        one slot per link in every 14 x LINKS cycles (28)
=====================  =====================  ===========================================

FEC enable, a configuration bit, bypasses the correction only. Encoding,
syndromes, verdicts, counters, lock and the receive latency are the same
with it off.

Clocks and modes
----------------

========== ============================ ========= ================ ====================================================
Clock      Source                       Period    Uncertainty      Serves
                                                  setup / hold
========== ============================ ========= ================ ====================================================
clk_f      port clk_f                   822 ps    25 / 8 ps        symbol datapath, solver, divider
clk_h      clk_f, one pulse in two      1,644 ps  49 / 8 ps        framer ports, 66b coding, scrambling, transcoding,
                                                                   buffers, configuration
clk_q      clk_f, one pulse in four     3,288 ps  99 / 8 ps        PMA ports and their registers
clk_h_out  clk_h forwarded, north edge  1,644 ps  49 / 8 ps        framer side of the chip
clk_q_out  clk_q forwarded, south edge  3,288 ps  99 / 8 ps        PMA side of the chip
========== ============================ ========= ================ ====================================================

The setup uncertainty is 3% of each period. The constraints use these clock
names.

======= ========== ========= ======================================================
Mode    test_mode  scan_en   Timing
======= ========== ========= ======================================================
func    0          0         clocks as above
shift   1          free      clk_f at 4.0 ns (250 MHz), 120 ps setup uncertainty
======= ========== ========= ======================================================

In shift mode test_mode holds both divider clock gates open, so clk_h and
clk_q carry clk_f and every register shifts on clk_f. The shift-mode
constraints leave scan_en free, so that the capture cycle (test_mode = 1,
scan_en = 0) is timed at 4.0 ns together with the shift paths.

The divider is placed within 10 um of the clk_f pin. A global register
``phase[1:0]`` on clk_f counts the clk_f cycles of a clk_q period. clk_h and
clk_q are made by two clock gates (ICGx4) on clk_f. The clk_h gate is
enabled in the cycles with phase 1 and 3, and the clk_q gate in the cycles
with phase 3. The clk_f edge that ends a cycle with phase 3 is therefore a
clk_q and a clk_h rising edge, and the edge that ends phase 1 is a clk_h
rising edge only. Each divided clock is a train of clk_f high phases, 411 ps
pulses every 1,644 ps (25% duty) and every 3,288 ps (12.5% duty). Only
rising edges launch and capture data in every clock domain. The generated
clocks are defined on the gate outputs with ``-edges {1 2 5}`` (clk_h) and
``-edges {1 2 9}`` (clk_q) of clk_f. The block has no clock mux.

Clock gates rather than divider flip-flops make the divided clocks, because
every clk_h and clk_q edge is then a clk_f edge, in zero-delay simulation as
in silicon. The output of a divider flip-flop changes a simulation step
after the clk_f edge, so a clk_f register feeding clk_h or clk_q logic would
change first, and the capture would take the new data.

Crossings among clk_f, clk_h and clk_q are ordinary single-cycle paths
without synchronizers, false paths or multicycle paths. The timer checks the
nearest pair of edges, so a crossing with clk_f has one clk_f period and a
crossing between clk_h and clk_q has one clk_h period. A clk_f register that
feeds clk_h logic changes only at clk_h rising edges (enabled on phase[0] =
1), and the clk_h logic sees each value for one whole cycle. A clk_f
register that feeds clk_q logic is enabled on phase 3 in the same way.
Values of the slower domains are sampled by clk_f registers with a phase
enable. The window left for logic, after the capture clock's uncertainty and
the full 80 ps of crossing skew, is as follows.

================ ======== ============ ======= =========
Launch, capture  Window   Uncertainty  Skew    Left
================ ======== ============ ======= =========
clk_h, clk_f     822 ps   25 ps        80 ps   717 ps
clk_q, clk_f     822 ps   25 ps        80 ps   717 ps
clk_f, clk_h     822 ps   49 ps        80 ps   693 ps
clk_f, clk_q     822 ps   99 ps        80 ps   643 ps
clk_q, clk_h     1,644 ps 49 ps        80 ps   1,515 ps
clk_h, clk_q     1,644 ps 99 ps        80 ps   1,465 ps
================ ======== ============ ======= =========

A crossing is therefore register to register, or one level of selection.

Resets
------

rst_n resets the whole block. rst_link_n[n] resets link n, including its
configuration registers and its holding and result registers in the solver.
There is no input that resets one clock domain alone. Each reset covers the
clk_f, clk_h and clk_q registers of its scope, and they leave reset together
at one clk_q rising edge, the release R.

Each reset pin enters a capture synchronizer of two flip-flops with
asynchronous reset on clk_f, followed by two plain clk_f flip-flops. Only
the output of the last flip-flop drives synchronous resets and the divider
clear. No synchronous reset input or divider clear therefore follows an
asynchronous pin edge. Every register other than the synchronizers and the
reset hold counters has a synchronous reset, because the ASAP7 scan
flip-flops have no asynchronous reset.

Per link, the top provides two reset registers on clk_f. rst_dp resets the
link's datapath. rst_cfg resets the configuration path (request decoding in
tx_ingress, link_registers, rx_egress) and follows rst_n and rst_link_n[n]
only. Both change at the clk_f edge before a clk_q edge when they release,
so that the three domains first sample the release at the same clk_q edge.

The divider keeps running while a reset is asserted, so that every
synchronous reset on clk_h and clk_q sees clock edges. It is cleared twice
per rst_n pulse, once when the synchronized rst_n asserts and once when it
releases. The clear forces both gate enables low for 4 clk_f cycles and sets
phase to 3. clk_h and clk_q then rise together on the first clk_f edge after
the clear. A clk_q rising edge therefore comes at least 4 clk_f cycles after
the previous one, and a clk_h rising edge at least 2, also across a clear.
rst_link_n does not clear the divider.

The divider also suppresses a clk_h pulse within 2 and a clk_q pulse within
4 clk_f cycles of the last one. The spacing then holds even from a power-up
state or after a clear cut short. The clears of normal operation last 4 cycles,
and the guard never acts then. The spacing holds in functional mode. The
guard counts functional pulses only, so the first clk_h and clk_q pulses
after test_mode falls may follow the last shift-mode pulse by one clk_f
cycle. Every register is then in reset, because test_mode changes only
while rst_n is low.

The timeline counts clk_f rising edges from the first one after the pin
changes, for a pin change that meets the setup time of the capture
synchronizer.

==================================================  =========================
Step                                                clk_f edge after the fall
==================================================  =========================
synchronized reset asserted                         2
first divider clear, divided clocks held low        3 to 6
clk_h and clk_q rise, every register in reset       7
==================================================  =========================

==================================================  =========================
Step                                                clk_f edge after the rise
==================================================  =========================
capture synchronizer released                       2
synchronized reset released                         4
second divider clear, divided clocks held low       5 to 8
clk_h and clk_q rise together                       9
release R, 3 clk_q periods after the clear          21
==================================================  =========================

rst_n must be low for at least 16 clk_f cycles. The synchronized reset is
then asserted for at least 18 cycles, which covers the first clear and at
least three clk_q edges of running clocks. test_mode changes only while
rst_n is low.

A four-state simulation that starts from unknown values cannot clear the
phase register at the first rst_n assertion, because the clear is formed
from a history of the synchronized reset, which is still unknown then. The
divided clocks stay unknown until the clear at the release. From that clear
on, every register and output is known, and from the second assertion on,
the outputs reach their reset values within 8 clk_f cycles of the pin
falling. In silicon the rule holds from power-up.

A link reset is synchronized in the same way and held for 8 further clk_f
cycles after the synchronized release. The link then leaves reset at the
next clk_q rising edge, which is between the 13th and the 16th clk_f edge
after the pin rises, depending on the clk_q phase. Other links, the solver
slots and the divider are not disturbed. While the block reset is held, a
released link reset ends its hold at once. If rst_link_n[n] rises while
rst_n is low, or before the 16th clk_f edge after rst_n rises, link n
therefore leaves reset at rst_n's release R.

A link's datapath clock gates are forced open while the link is in reset.
When a link is disabled (link_enable = 0), its datapath is put into reset
first and its gates close 8 clk_f cycles later, so that every datapath
register has seen its reset with the clock running. Enabling reverses the
order. The gates open, and the datapath leaves reset at the first clk_q
rising edge at least 8 clk_f cycles later, which is a new release R. The
configuration path never takes the link's gates.

In shift mode, test_mode bypasses the synchronizers and hold counters, and
the internal resets follow rst_n and rst_link_n directly. The bypass in the
synchronizer is built from its own cells (an AO22 and two inverters), so
that synthesis cannot merge it into the logic behind, and in functional
mode the reset pins reach only the capture stages.

Units
-----

Datapath units run on the link's gated clocks (gclk_f, gclk_h, gclk_q) with
rst_dp. tx_ingress, link_registers and rx_egress run on the root clk_h with
rst_cfg, and read rst_dp as a level where they need to know that the
datapath is in reset. Each file holds one module. The macro, the clock gate
(an ICG cell) and the synchronizers are used through wrappers.

========================================================  ==================  =============  ===========  ==========
Function                                                  Module              Clock          Copies       Flip-flops
========================================================  ==================  =============  ===========  ==========
framer ingress, configuration requests                    tx_ingress          clk_h          per link     394
64b/66b encoder with control-word and hyperframe blocks   encoder_66b         clk_h          per link     76
scrambler, 1 + x^39 + x^58                                scrambler           clk_h          per link     124
256b/257b transcoder                                      transcoder          clk_h          per link     478
257-bit to 20-bit symbol gearbox                          tx_symbol_gearbox   clk_h, clk_f   per link     290
RS encoder, 2 symbols per cycle                           rs_encoder          clk_f          per link     160
20-bit to 80-bit PMA gearbox                              tx_pma_gearbox      clk_f, clk_q   per link     220
80-bit to 20-bit PMA gearbox with bit slip                rx_pma_gearbox      clk_q, clk_f   per link     332
codeword lock                                             codeword_lock       clk_f          per link     62
syndromes, 14 per codeword                                syndrome_unit       clk_f          per link     433
buffer, 6 macros in a 192-word ring                       codeword_buffer     clk_h          per link     166
Chien search and Forney correction                        chien_forney        clk_f          per link     642
corrected 20-bit to 40-bit gearbox                        rx_symbol_gearbox   clk_f, clk_h   per link     87
257b reverse transcoder                                   detranscoder        clk_h          per link     170
descrambler                                               descrambler         clk_h          per link     126
66b decoder                                               decoder_66b         clk_h          per link     73
framer egress, configuration responses                    rx_egress           clk_h          per link     73
configuration registers and error counters                link_registers      clk_h          per link     92
link reset hold and clock gate sequence                   link_control        clk_f          per link     12
link reset synchronizer                                   reset_sync          clk_f          per link     4
riBM solver, 22 processing elements, slots                bm_solver           clk_f          one          1,045
divider and its clock gates                               clock_divider,      clk_f          one          11
                                                          clock_gate
block reset synchronizer                                  reset_sync          clk_f          one          4
macro wrapper of fakeregfile_32x46                        ram_32x46           clk_h          6 per link
========================================================  ==================  =============  ===========  ==========

The flip-flop counts are those of the first synthesis at two links. Its
netlist is flat, so the other cells are not counted by unit. At two links
the block has 50,606 standard cells, 9,088 of them flip-flops, and 12
macros. A third link adds about 21,300 cells and 4,300 flip-flops, its
holding and result registers in the solver included, so the solver and the
shared logic take about 8,100 cells.

Solver and slots
----------------

The solver is the reformulated inversionless Berlekamp-Massey array with 3t
+ 1 = 22 processing elements. In every clk_f cycle one iteration broadcasts
the discrepancy to all elements, each of which does two 10-bit Galois-field
multiplications, an addition and an update selection. Fourteen iterations
give the error locator (8 coefficients) and the error evaluator (7
coefficients).

A free-running slot counter, reset by rst_n only, gives each link a slot of
14 cycles in a fixed rotation of 14 x LINKS cycles (28 at two links). A
link's syndromes are loaded (syn_load) into its holding register and wait
there for its slot. The result is written to the link's result register at
the end of the slot and held until the next one, at least 264 cycles later.
A syn_load in the last cycle before the link's slot bypasses the holding
register into the first iteration. The worst slot phase is a syn_load in the
first cycle of the link's own slot, which waits a whole rotation, so the
result is written at most 14 x LINKS + 14 cycles after syn_load. The first
symbol pair of the read-back reaches chien_forney SOLVER_WAIT = 14 x LINKS +
15 cycles (43 at two links) after syn_load, one cycle after the result.

At three links and more the syndrome and result routes between the solver
and the outer links are too long for one clk_f cycle (runs/r21). The solver
then registers each link's syn_load and syndromes at its input, and each
result once more at the far end, by the Chien unit that reads it. Every
codeword reaches the solver one cycle later in every slot phase and its
result reaches chien_forney one cycle later again, so SOLVER_WAIT is 14 x
LINKS + 17 (59 at three links). The bypass of the holding register then
takes the registered load. At two links the solver has no such stage. The
array's clock is gated off in a slot whose link has no codeword pending, and
its enable includes the incoming syn_load, so that a bypassed load starts
the array. A link reset clears that link's holding and result registers
only.

=================  ==============================================================
Result register    Content
=================  ==============================================================
res_lambda[79:0]   Lambda_0 to Lambda_7, Lambda_i at bits 10i+9:10i
res_omega[69:0]    Omega_0 to Omega_6, Omega_i at bits 10i+9:10i
res_length[3:0]    L, the register length, from 0 to 14
=================  ==============================================================

L is the register length of the Berlekamp-Massey algorithm, the number of
errors that the result assumes. The step counter of the array ends at
14 - 2L, and its sign and bits 3:1 give L. A length above 7 does not fit
res_lambda. It is marked by Lambda_0 = 0, which no solver result has, and
the Chien search finds no roots for it. A result in reset is all zero with
L = 0, so it differs from the mark. Lambda and Omega share one nonzero scale
factor, which cancels in Forney's formula.

The iteration must close in one clk_f period, because the slot length and
the latency bound assume it.

=================================================  ==========
Item                                               ps
=================================================  ==========
clk_f period                                       822
setup uncertainty                                  25
available to the iteration                         797
iteration at SS, LVT, with 5% derate (estimate)    about 540
margin for local skew and broadcast wire           about 257
=================================================  ==========

The iteration does not close in RVT cells, and the solver keeps LVT or
faster cells.

Correction
----------

chien_forney tests all 528 positions in 264 cycles, two per cycle, as the
codeword is read back from the buffer. With more than seven errors the
locator degree is nearly always 7. An uncorrectable codeword is therefore
known only when its Chien search ends, long after its first block has left.
The codeword is then delivered with the corrections that its roots gave. The
counts of corrected symbols and codewords are held until the Chien search
ends and are added only if L is at most 7, the degree of Lambda equals L
and the number of roots equals L. Otherwise only the uncorrectable counter
counts the codeword. A result with Lambda_0 = 0 (L above 7) gives no roots,
so the codeword is delivered uncorrected and counted as uncorrectable.

Receive latency
---------------

The anchor of a codeword is the clk_q edge that captures the PMA word
holding its last bit. rx_pma_gearbox selects 80 bits from a window of the
current and the previous PMA word, with a slip offset of 1 to 80, and offset
80 takes the whole current word. The word that holds the last bit of a
codeword is therefore always the current word, and the gearbox delay is the
same for every bit offset. Every later step is scheduled from the anchor by
a fixed count, so neither the bit offset, the slot phase, FEC enable nor a
relock moves the output.

Zeros are placed above the window, which gives defined bits for a slip
value that the lock never makes.

The table gives the schedule in clk_f cycles after the anchor. Only the
solver result moves with the slot phase, and the table gives its latest
time. The schedule comes to 70 cycles at two links and 86 at three. The latency as defined
in Adelboden-FEC interface, section Receive latency, is measured by the
testbench, which prints it as ``FIGURE rx_latency_cycles``.

=======================================================================  =========  =========  =========
Step                                                                     LINKS = 2  LINKS = 3  LINKS = 4
=======================================================================  =========  =========  =========
last symbol pair out of rx_pma_gearbox                                   5          5          5
syndromes final, syn_load                                                8          8          8
result at chien_forney, at most SOLVER_WAIT - 1 after syn_load           50         66         80
first symbol pair at chien_forney, SOLVER_WAIT after syn_load            51         67         81
first symbol pair corrected (Chien, Forney, correction)                  56         72         86
first 66b block's 70 bits corrected                                      59         75         89
reverse transcoding, descrambling, 66b decoding, clk_h output register   70         86         100
requirement                                                              100        100        100
=======================================================================  =========  =========  =========

The read-back of a codeword starts 5 + SOLVER_WAIT cycles after its anchor
(48 at two links). The ring holds 192 words and a codeword uses 132. A word
is read READ_LAG = (261 + SOLVER_WAIT) / 2 clk_h cycles after it was written
(152 at two links, 160 at three) and overwritten 192 clk_h cycles after it
was written, so a read never meets the write on one address. The margin is
40 clk_h cycles at two links, 32 at three and 25 at four. Read-back starts only from an
anchor of a locked link. Every word read after an anchor has then been
written since the last reset.

The kit's simulation model of fakeregfile_32x46 ORs new data into the word
and does not compile as shipped. The project's own model replaces the masked
bits on a write and reads an unwritten word as unknown, and it is named as
the macro model for sign-off and for every simulation. ren_in is high
whenever the macro's read clock is enabled.

Floorplan
---------

The outline is a rectangle of width W and height H = W / 2, with the
southeast notch (x from 0.65 W to W, y from 0 to 0.4 H) cut out for the link
clock unit of the chip. The notch is excluded from rows, placement and
routing on every layer. The outline is derived from the synthesized area,
with the cell areas taken from the kit's LEF.

=====================  ===========  ======================  ===========
Item                   Count        Area each               Area
=====================  ===========  ======================  ===========
flip-flops             9,088        0.365 um^2 (scan)       3,317 um^2
other cells            41,518       about 0.109 um^2        4,513 um^2
macros                 12           6.08 x 16.8 um          1,226 um^2
total                                                       9,056 um^2
=====================  ===========  ======================  ===========

Every flip-flop on a chain is replaced by its scan twin after the
floorplan, so the outline counts the flip-flops at the scan size. At 52%
utilization the L-shaped core must be about 17,420 um^2. With a core margin
of 1.08 um, and the width and height rounded to the site and row grid, the
outline is 205.2 x 102.6 um. Its core is 17,566 um^2, and placement starts
at 51.7% of it.

::

     north edge:  fr link 0                      | fr link 1                clk_h_out
    H +-------------------------------------------------------------------------+
      | link 0 coding, decoding, Chien,         | link 1 coding, decoding,      |
      | Forney, tx symbol gearbox               | Chien, Forney, tx symbol      |
      | (clk_h, clk_f)         solver           | gearbox                       |
      |     [macro stacks, link 0]              |       [macro stacks, link 1]  |
      |-----------------------------------------+-----------+-------------------| 0.4 H
      | link 0 symbol path (clk_f),  | link 1 symbol path   | notch,            |
      | PMA registers (clk_q)        | divider              | clock unit        |
    0 +-----------------------------------------------------+-------------------+
       south edge: pma link 0 | pma link 1 | clk_q_out      0.65 W              W

Units go to bands by area, not by clock alone. The south band west of the
notch holds about 5,290 um^2, 30% of the core. It takes each link's receive
PMA gearbox, codeword lock, syndrome unit, RS encoder and transmit PMA
gearbox, with 2,414 of the flip-flops. The combinational cells of the flat
netlist carry no unit name, so they are shared out in the proportions
estimated before synthesis, which give this band 27% of them. The band then
holds about 2,100 um^2 of cells (40%). The rest of the core takes the
macros, Chien and Forney, the transmit symbol gearbox, the solver and the
clk_h coding and decoding, about 5,730 um^2 of cells in the 9,760 um^2 left
beside the macro halos (59%). The floorplan check reports the cell density
of each band after global placement, 52.0% in the south band and 54.9% in
the rest of the core on the final layout.

The solver sits centrally, so that its syndrome and result routes stay under
about 80 um, with one register at each end. Link 1's clk_h part sits above
the notch, and its gearbox buses bend around the inner corner of the notch.
That corner is kept free of other logic.

Each link's six macros stand together at the boundary between the link's
symbol path and its decoder, in three stacks of two macros one above the
other. A macro has its signal pins along its 16.8 um west edge on M4, and
the pins face the buffer logic. The macros are therefore placed in
orientation R0 (pins west) or MY (pins east) only. Every macro has a 2 um
halo, which makes 10.08 x 20.8 um, or 210 um^2, per macro and 2,520 um^2 for
all 12. The macro Liberty is typical-only, so the figures that rest on it
are estimates.

The pins are placed by edge and grouped by link from west to east. Every
level of the three-link block places each pin before global placement at
its position in release 2.1's routed DEF (flow/pins_fec3.tsv), so all of
them share one pin map.

===================================  ====================================================  =======  ======  =====================
Edge                                 Pins                                                  Count    Layer   Pitch
===================================  ====================================================  =======  ======  =====================
north                                fr_tx_*, fr_rx_* (147 per link), clk_h_out            295      M5      0.69 um over 203 um
south, west of the notch             pma_tx_*, pma_rx_* (160 per link), clk_q_out          321      M5      0.41 um over 132 um
notch west face                      clk_f, rst_n, rst_link_n, test_mode, scan_en,          38       M4      1.1 um over 41 um
                                     scan_in, scan_out
===================================  ====================================================  =======  ======  =====================

With a track pitch of 48 nm on M4 and M5, the densest edge, the south one,
has eight tracks per pin. Signals and clocks route on M1 to M7, and M8 and
M9 are left to the chip.

Clocking
--------

The clock root is at the notch west face, where the clk_f pin is placed. The
divider sits within 10 um of the pin. Its two clock gates add about 30 to 40
ps (SS) ahead of the clk_h and clk_q trees, which the tree builder balances
against the clk_f tree. Insertion is counted from the clk_f pin to every
register and macro clock pin.

=========  ========  ========  ========  ==========
Clock      Target    Limit     Margin    Skew limit
=========  ========  ========  ========  ==========
clk_f      300 ps    350 ps    50 ps     80 ps
clk_h      330 ps    420 ps    90 ps     80 ps
clk_q      330 ps    420 ps    90 ps     80 ps
=========  ========  ========  ========  ==========

Launch to capture skew is at most 80 ps on every crossing, macro clock pins
included. The clk_f and clk_h targets differ by 30 ps, so the per-clock skew
limit alone does not keep a crossing within 80 ps, and the crossing-skew
report checks each pair of clocks at SS and FF.

Clock gates make clk_h and clk_q, and they sit on each macro's read and
write clocks (24 at two links), on each link's three datapath clocks (closed
only while the link is disabled) and on the solver array, 33 gates at two
links. A gate that drives one macro clock pin (25 fF) is an ICGx4 or
stronger. An ICGx1 there gives about 314 ps of slew at SS, against the
macro's 227 ps limit, and adds 110 to 150 ps of latency. The delay of these
gates is counted in the clk_h balance.

The derivative's trees reach about 20% further. There the tree builder may
size the instantiated clock gates from ICGx4 up, so that every gate on a
macro clock pin stays ICGx4 or stronger, and its leaves drive at most 32
sinks. With the gates fixed at ICGx4 and leaves of 64 sinks, clk_f reached
361 ps at SS and the crowded south column of link 2 had 71 ps of clock slew
at TT against the sign-off's 60 (runs/r22). The two-link block keeps the
gates and leaves of its release.

Macro inputs need 50 ps of hold at every corner. The write data and address
nets are shared by the six macros of a link, and their hold buffers are
placed before the nets branch.

Hold is repaired after the clock tree and on the global routes 3 ps above
the constraints, and in the ECO on the extracted routes 11.0 ps above them,
each time only at the ends that miss the aim. Every end must keep 9.6 ps of
hold at FF at sign-off, and the router's timer reads up to 1.4 ps more hold
than the sign-off's (runs/r15_timing_agreement.rst), so the ECO aims at
9.6 + 1.4 ps. The kit's hold
buffers (HB1xp67 to HB4xp67, RVT and LVT) are allowed for hold repair alone.

The macro has a typical timing view only, and its 50 ps hold arcs and pin
loads stand for every corner. FF hold at a macro input is therefore an
estimate, and is reported as one. The repairs before routing keep a margin
of 10 ps above the constraints at the macro inputs for this view, which with
their own 3 ps is an aim of 13 ps of FF hold. Each shared net is padded
once, by its worst pin, ahead of the branch (runs/r28_macro_hold.rst). The
ECO keeps every macro input at 11.0 ps or more on the extracted routes.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. Every
output port is driven from a register and every input port goes straight
into a register, which is placed near its pin. The part of the period left
inside the block follows from the budget and the capture uncertainty.

=============  =======  ========  ==============  ===========  =============
Ports          Clock    Period    Outside budget  Uncertainty  Inside block
=============  =======  ========  ==============  ===========  =============
fr_* inputs    clk_h    1,644 ps  820 ps          49 ps        775 ps
fr_* outputs   clk_h    1,644 ps  820 ps          49 ps        775 ps
pma_* inputs   clk_q    3,288 ps  1,480 ps        99 ps        1,709 ps
pma_* outputs  clk_q    3,288 ps  1,480 ps        99 ps        1,709 ps
=============  =======  ========  ==============  ===========  =============

The inside share covers the pin wire, the register's setup or clock to
output delay, and the offset of the register's own clock from the mean
arrival. With the 80 ps skew spread about the mean, that offset is at most
40 ps. The minimum delays are 0 ps on both sides. An input register whose
clock arrives 40 ps after the mean therefore needs at least 48 ps plus its
hold time on the input path. An output register whose clock arrives 40 ps
early needs at least 48 ps of clock to output delay and wire, so that the
output does not change until 8 ps after the mean edge. Hold repair adds
buffers where these paths are short.

Scan
----

Scan is full mux-D scan in 16 chains (scan_in[15:0] to scan_out[15:0]). The
synthesized netlist has 9,092 flip-flops. The 35 flip-flops of the reset
synchronizers, the reset hold counters and the divider with its pulse guard
stay off the chains, and test_mode bypasses the synchronizers and hold
counters. The other 9,057 are shared out in equal parts, so every chain has
566 or 567 flip-flops and the longest shifts in 567 x 4.0 ns = 2.3 us. The
flip-flops are taken domain by domain (clk_f, clk_h, clk_q) in strips from
west to east, so two chains pass from one clock tree to the next.

======  ==========  ===================================
Domain  Flip-flops  Chains
======  ==========  ===================================
clk_f   5,525       0 to 8, and the first 431 of chain 9
clk_h   3,212       the rest of 9, 10 to 14, the first 247 of 15
clk_q   320         the rest of 15
======  ==========  ===================================

Where a chain passes from one tree to the next, a lock-up latch
(DLLx1, transparent while its clock is low) sits between the last flip-flop
of the first tree and the first of the next, clocked from the leaf of the
last flip-flop. It holds the shifted bit through the high phase, so the
next tree captures the bit of the cycle before whatever the skew between
the trees. The latch passes its input on unchanged and adds no shift cycle.

The chains are stitched by location after global placement and ordered
again once the clock tree stands. Within each segment of one tree the
flip-flops are taken leaf net by leaf net of the tree, from the latest
clock arrival to the earliest, in bands of 10 ps in which the nearest leaf
comes next. A shift path then seldom runs from a flip-flop into one clocked
later than itself, which is where shift hold needs delay cells. scan_en
drives the test enable of every clock gate except the two divider gates,
which test_mode holds open.

ASAP7 scan flip-flops have only a QN output, and each one drives the next
scan input from QN. Every stage therefore inverts. The shift simulation and
the test patterns account for one inversion per stage. In the RTL scan_out
is tied to 0. The order of each chain is written beside the final database
(scan_chains.txt), and the scan shift test reads its lengths from there.

Power grid
----------

The grid has M1 and M2 rails along the 0.27 um cell rows and M5 (vertical)
and M6 (horizontal) straps, with the power pins on the M6 straps. The
macros' VDD and VSS pins are M4 stripes across the macro width. Every macro
must therefore be crossed by at least one M5 strap of each supply. The notch
carries no grid.

The static drop is at most 3% per rail (VDD and VSS) with each macro modeled
at 1.0 mW, 12 mW for two links. The logic power comes from the activity of
the workload run. The drop of the chip grid adds to this one, so the 3% is
the block's share.

Threshold voltages
------------------

LVT is the main threshold voltage. RVT serves paths with wide slack. SLVT is
used only where LVT cannot close a path, and at most 25% of the cells are
SLVT.

After the clock tree, a scan flip-flop becomes RVT where every path through
it keeps the slack that holds its clock's worst path of release 1.0 (17, 87
and 180 ps at SS for clk_f, clk_h and clk_q) with both ends swapped, and 20
ps more for the estimates: 75, 145 and 240 ps. An RVT flip-flop takes about
5% less energy an edge at TT and launches about 30 ps later at SS, and
about 8 ps later at FF, which also spares hold cells.

Spare cells
-----------

Spare cells let a logic fix be made in the metal layers alone. They stand
in groups, and every group holds what one bit of a counter fix or of an
enable fix needs.

=======  ===========  ==========  ==============================================
Kind     Cell         Area        Use in a fix
=======  ===========  ==========  ==============================================
dffhqn   DFFHQNx1     0.292 um^2  a new register bit
aoi22    AOI22x1      0.146 um^2  2-to-1 select, with the inverter on the select
oai22    OAI22x1      0.146 um^2  2-to-1 select of the other polarity
nand2    NAND2x1      0.087 um^2  carry or enable term
nor2     NOR2x1       0.087 um^2  carry, clear or enable term
buf      BUFx2        0.073 um^2  drive for a net that the fix loads
inv      INVx1        0.044 um^2  select or output inversion
tie      TIELOx1      0.044 um^2  holds every input of the group low
group                 0.918 um^2
=======  ===========  ==========  ==============================================

The kit has no 2-to-1 multiplexer, so a select is built from AOI22 or OAI22
and the inverter. The flip-flop is a plain DFFHQNx1 without a scan pin, so
it joins no chain. Its clock and data inputs are tied low like every other
input, so it is neither a clock tree sink nor a timing endpoint. The logic
cells and the tie cell are dont_touch, to keep the repairs from removing or
sizing them. The flip-flop is not, because the clock tree builder stops at
a dont_touch flip-flop.

The count is sized from a counter fix. Outside the 16-bit error counters of
link_registers, the widest counter of a link is the 7-bit wait_count of
codeword_buffer. Widening such a counter, or giving it a new enable or
clear, takes a select and a carry or enable term for every bit, and a
flip-flop for a new bit, which is one group per bit. An enable added to a
register takes the same per bit. A fix is made in one unit and repeated in
every link, so seven groups must lie within reach of every unit. With one
group for every 100 um^2 of placed cells, any 700 um^2 of logic holds
about seven groups, and at the core's density of 52% to 56% that logic fills a
square of about 36 um. The three-link block places 11,906 um^2 of cells in
the areas below (r29), which gives 120 groups of 960 cells and 110.2 um^2.
``SPARE_GROUPS`` in flow/config.mk holds the count. The two-link block takes
the same setting, which there gives one group for every 67 um^2 (r29).

Release 2.0's layout is 12,329.2 um^2 against the goal of 12,330 um^2. The
held-register gates free 148.25 um^2 on a layout (r26), so the 120 groups
fit: the release 2.1 layout is 12,217.6 um^2 with them (s15).

The groups are distributed over the areas in proportion to their cell area
after global placement, with at least one in each. A link's column north of
the band runs between the middles of the channels that part its stacks from
those of its neighbours. Within an area the cells are halved along the
longer side by area until each part takes one group, which stands at the
cell nearest to the part's centre whose row is free. Outside the fences a
row inside a region does not count as free. A group in a fence joins the
fence's group, so that the placer keeps it inside.

============================  ==================  ======
Area                          Cells at global     Groups
                              placement (um^2)
============================  ==================  ======
link 0 column (north_link0)   1,647               17
link 1 column (north_link1)   2,150               22
link 2 column (north_link2)   3,631               37
south band, link 0            833                 8
south band, link 1            838                 8
south band, link 2            834                 8
solver region                 1,973               20
total                         11,906              120
============================  ==================  ======

Spare cells are named spare_<area>_<index>_<kind>, for example
spare_south_link1_3_aoi22, and the region check leaves them out by that
prefix. The cells of a group must lie within 10 um of each other, measured
as the sum of the x and y distances between their centres. The floorplan
check requires every group of the setting to be complete, placed and tied,
and within its fence or, outside the fences, within its link's column.

Three-link derivative
---------------------

The chip carries twelve links. The released block has two, so six blocks
serve them. The derivative adelboden_fec3 carries three links and 18 macros,
and four blocks serve the chip. It is a second configuration of the same
RTL: its top (rtl/derivative/adelboden_fec3.v) holds the two-link top as
u_fec with LINKS = 3 and has the same ports, three links wide. Its level,
sign-off configuration, top cell and hand-off views are named
adelboden_fec3, and ``make ... LEVEL=adelboden_fec3`` builds it into
build/adelboden_fec3. The bench takes the link count from the define LINKS.
Clocks, modes, uncertainties, corners, port budgets, the 16 scan ports and
the reset scheme are those of the two-link block.

Every change that only three links need sits behind LINKS > 2, and the
two-link netlist is proved equal to that of release 1.1 register by register
(``make release-equivalence``). At three links the solver has the transport
stages described in section Solver and slots. The constraints find the
divider's gates by a pattern that matches at either level, and the flow's
scripts find every name below the prefix that leads to the divider's clk_h
gate (flow/hierarchy.tcl) and stop when a lookup finds nothing.

=========================================  =======================  =======================
Figure                                     adelboden_fec            adelboden_fec3
=========================================  =======================  =======================
LINKS                                      2                        3
cells in the first synthesis               50,618                   72,004
cells with the transport stages                                     73,807
cells with the held-register gates                                  71,956
flip-flops                                 9,092                    14,271
macros                                     12                       18
outline at 52%, scan flip-flops            205.2 x 102.6 um         248.4 x 124.2 um
pins, north, south, notch face             295, 321, 38             442, 481, 39
pin pitch, north and south                 0.69 um, 0.41 um         0.56 um, 0.33 um
clock gates                                33                       105 (57 held-register)
solver rotation                            28 cycles                42 cycles
SOLVER_WAIT                                43 cycles                59 cycles
receive latency, schedule                  70 cycles                86 cycles
buffer margin                              40 clk_h cycles          32 clk_h cycles
scan chain length                          566 or 567               889 or 890
macro power in the IR drop model           12 mW                    18 mW
blocks for the chip's twelve links         6                        4
=========================================  =======================  =======================

The links go west to east. Link 0 takes the west part of the die and link 1
the middle, and link 2 the east part, with its clk_h logic and its macros
above the notch. The south band west of the notch takes the three links'
PMA-side units in columns under their own PMA pin groups. The solver's cells
get an inclusive region in the middle of the die on top of the south band,
reserved before the stacks stand. The stacks of links 0 and 1 are packed
from the west edge, and the region takes the width from a channel east of
them to a channel short of the notch's inner corner, at the core's mean
utilization. Its height follows from the solver's area. Link 2's gearbox
buses bend around the inner corner, which is kept free. The result stage's
far-end registers stay outside the region, so that the placer stands them
by the Chien units.

Each link's north logic is left to the placer. The rows west of the solver's
region hold 5,820 um^2 after the stacks of links 0 and 1, against 4,551 um^2
of the two links' north cells, so columns sized from the unit areas either
send part of link 1 east of the region or move the region to the foot of
link 1's column. The second arrangement was built and shortens link 1's
transmit chain from 183 to 78 um, but takes clk_f to 397 ps at SS and the
cell area over its goal (runs/r25_link_columns.rst). Link 1's transmit chain
therefore stands east of the region, with 90 ps of slack at placement on its
route to the RS encoder. Region fences keep the tree's buffers out, so a
column could bound placement only.

The clk_f insertion of 334 ps at SS is set by the stage count. Every sink is
six to eight cells from the pin, the tree builder pads the short branches
up to the deepest ones, and those are the divided clocks to the macros:
the root buffer, the divider gate, four repeaters across the die, a
codeword buffer gate and a leaf (runs/r24_clock_insertion.rst,
``make clock-segments``). The tree builder's settings do not lower it.

A clock trunk ahead of the tree builder was built and set aside
(runs/r27_clock_trunk.rst). It places a root buffer beside the clk_f pin
and one behind each divider gate, a tap for each clock in each sixth of the
die half way to its loads, the trunk gates at the middle of their sinks with
a copy in every sixth that holds 64 of their sinks, and a register tap for
the ungated registers and the gates of at most 32 sinks. Every gate output
and every register tap goes to the tree builder. A balancing step moves each
gate of at most 32 sinks to the net ahead of its leaf buffer and delays the
early trees, gates behind gates included, to the latest tree. The divided
clocks still need the divider gate and a root buffer ahead of their taps, so
at the tree stage the trunk reached 359 ps on clk_f and 400 ps on clk_h at
SS after balancing, against 347 ps for the tree builder's own tree, with
about 60 um^2 more cell area. The flow therefore keeps the tree builder's
tree, and the trunk's scripts are kept with the run record as a patch.

The tree builder does not always keep its own skew bound. On
adelboden_fec3's placement it left the clk_f and clk_h sinks 89 ps apart by
its estimate, against 60 ps, and hold repair paid for that skew with hold
buffers on every crossing between the two. Directly after the tree, before
any other step, the flow therefore evens the tree out in rounds, each kept
only where the worst slack does not suffer (flow/cts_repair.tcl,
runs/r37_clock_tree_evened.rst). Skew within one clock may grow by it, up
to 69 ps on clk_f, inside the 80 ps limit.

The tree builder's cells join no placement group, so legalizing put those
whose loads lie in a fence (the solver's region, the south band columns,
the divider box) on the fence's edge, up to 30 um from their loads. With
the held-register gates in the solver's region this made the latest clk_f
sinks 345.7 ps at SS. After the tree, and ahead of the repairs, every tree
cell whose loads all lie in one fence joins that fence's group and is
placed at the middle of its loads (flow/clock_fences.tcl), which took the
latest clk_f sink to about 326 ps on a trial layout.

::

     north edge:  fr link 0           | fr link 1            | fr link 2          clk_h_out
    H +----------------------------------------------------------------------------------+
      | link 0 coding, decoding   | link 1 coding,  |        | link 2 coding, decoding,    |
      | Chien, Forney             | decoding        | solver | Chien, Forney               |
      | [stacks, link 0]  [stacks, link 1]          | region |   [stacks, link 2]          |
      |---------------------------------------------|        +--------+--------------------| 0.4 H
      | link 0 symbol path | link 1 symbol path | link 2 symbol path  | notch,             |
      | PMA registers      |                    | divider             | clock unit         |
    0 +-----------------------------------------------------------------+------------------+
       south edge: pma link 0 | pma link 1 | pma link 2 | clk_q_out    0.65 W               W

Held-register gates
~~~~~~~~~~~~~~~~~~~

At three links and more, registers that load seldom and hold otherwise take
their clock through clock gates of their own, and synthesis removes their
hold multiplexers. Each gate is a clock_gate instance named u_held_gate in a
generate block g_held_*, on the clock that its register had before, and it
serves at most 32 flip-flops. A wider register is split into slices of at
most 32, each behind its own gate with the same enable. A gate opens on the
register's enable or on its synchronous reset, which the register keeps. The
pending request in link_registers belongs to the configuration path. Its
gate is on the root clk_h and opens on the register's own take strobe, so a
disabled link still answers requests. The test enable of every gate is
scan_en, as on the other gates, so every gated flip-flop shifts in shift
mode and captures only when its gate opens.

==============  ==========================  ==========  =======  ===============================================  =====
Unit            Register                    Flip-flops  Clock    Gate opens on                                    Gates
==============  ==========================  ==========  =======  ===============================================  =====
syndrome_unit   syn_value                   140         gclk_f   sum_last and load_enable                         5
bm_solver       holding, per link           140         clk_f    load_in or the link's reset                      5
bm_solver       lambda_slot and omega_slot  150         clk_f    result_write or the link's reset                 5
codeword_lock   align_word, align_slip      14          gclk_f   retry or rst_dp                                  1
codeword_lock   base_word, base_slip        14          gclk_f   lose or rst_dp                                   1
codeword_lock   step_word, step_bit         13          gclk_f   lose, retry with step_down or step_wrap, rst_dp  1
link_registers  pend_status, pend_addr,     24          clk_h    take                                             1
                pend_tag
==============  ==========================  ==========  =======  ===============================================  =====

The counts are per link, 495 flip-flops and 19 gates, which makes 1,485 and
57 at three links (runs/r26_held_registers.rst). The gates in syndrome_unit
and codeword_lock follow the link's clk_f gate, so their flip-flops sit
behind two gates in series. No data path starts at a gated clock, and every
register stays in its clock domain, so the gates add no crossing. At two
links the registers keep their enables and the netlist stays equal to
release 1.1's. RTL freeze of release 2.1 is at commit a95d9ac, the last
commit that changes a file under rtl/.

Metal revision (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 of adelboden_fec3 added the counter hold register (address
0x06, doc/interface.rst) to release 2.1 in the metal layers alone, so a chip
built on 2.1's base layers took it with new masks from V0 to M4. The change
lives in eco/: a patch of link_registers.v, of the model and of the bench,
which make applies to a copy in build/adelboden_fec3_eco1, and the scripts
that put the register into 2.1's routed database. The receive verdict's
correction changes the solver and the Chien unit, which no metal change can
reach, so the level adelboden_fec3_eco1 is now laid out from the patched
copy like the other levels, and the metal-only scripts (eco/metal.mk,
eco/layout.mk and the scripts they call, with the configuration
eco/adelboden_fec3_eco1_metal.toml) run at commit ea6eef4, outside the build.
This section describes that metal revision.

The base is frozen. The RTL, constraints, flow and synthesis script of 2.1
stay as released, and ``make finish LEVEL=adelboden_fec3`` rebuilds 2.1's
routed database, byte for byte in its DEF (runs/r30_base_rebuild.rst). The
revision starts from that database. Outline, pins, ports, placement, fill,
the clock tree and every cell stay where they are, and the wires, vias and
shapes of V4 and every layer above it stay as they are. The frozen check of
the sign-off holds all of these, with the three new clock sinks excepted.

The patched RTL is synthesized with the locked script into
build/adelboden_fec3_eco1/synth, which is the reference of the equivalence
check. No cell of that netlist enters the layout. The logic of each link is
mapped by hand onto the nets of 2.1's netlist (eco/hold_logic.py) and built
from the spares of the link's column. eco/map_spares.py places every cell on
the nearest free spare of its kind, the flip-flop and the event gates first,
and writes the connection table eco/hold_table.tsv (link, function, spare
instance, pin, net, tap). A NAND2 or NOR2 may be an OAI22 or AOI22 with its
inputs tied in pairs, and an inverter a NAND2 or NOR2. eco/check_logic.py
simulates every register's next state of 2.1's netlist with the table
applied against the resynthesized patched RTL, from random and from biased
request states, before any layout.

==================  ======================================================  =================================
Function            Cells of a link                                         Reads in 2.1's netlist
==================  ======================================================  =================================
write decode        2 NAND2, NOR2 (link 2: 3 NAND2, 2 INV at the AND gate   request bits 16 to 18, the
                    of the write status, with the control enable narrowed   zero-bit and opcode terms, the
                    back to 0x00)                                           write status
write status        NOR2, INV into pend_status[1] (links 0 and 1)           the write status
read status         NAND2 or NOR2 on one input of the read status gate      request bits 16 and 17
hold register       NAND2, INV (take and write), OAI22 select, NOR2 clear,  take, request bit 24, the
                    DFFHQNx1 on control's clk_h leaf, INV                   configuration reset
read value          2 NAND2, NOR2 (address 0x06), AOI22 into bit 0 ahead    pend_addr terms, the read value
                    of the zeroing (link 1: AOI22 and INV)                  of bit 0
counter enables     NOR2 and INV for each of the three events               corrected, uncorrectable and
                                                                            lock-loss events
==================  ======================================================  =================================

A link takes 19 to 21 logic cells and one flip-flop, 68 spare cells in 18
groups for the three links (runs/r31_hold_mapping.rst). The flip-flop keeps
the bit inverted on QN. The events are gated where they enter the counters,
and in three places the netlists of the links call for another point. Link
1's lock-loss net lands on M5 at both counter pins, so the gate reads the
output of the counter's inverter instead. Link 2's write status reaches the
control enable across the flip-flop's own pin, so the decode of 0x00 is
widened to 0x06 at its gate and the control enable is narrowed back. Link
1's corrected event has no legal access beside the neighbours of its six
counter pins, so the flip-flop's output moves to a new net and the old net,
with its six pins, is driven by the gated event.

The layout step (eco/layout_eco.py and eco/layout.mk, runs/e01 and r32)
applies the table to 2.1's DEF. A net that loses pins keeps its wiring up to
the pins that stay, and the step stops if that would remove anything on V4
or above. A net that gains pins keeps all its wiring and gets one branch from
a tap on M2 to M4, which for a net that is also cut is chosen before the cut
near the pins it loses. The changed nets are routed on M2 to M4 in a scratch
layout in which every other net is special wiring, the router's branches are
spliced into the DEF, and the result is read into the database of the flow
variant eco1, whose report and GDS steps are the flow's own. 147 nets change
(counted before the run), and the sign-off's goal holds nets_rerouted to
that count.

The event paths are clk_f to clk_h crossings timed in one clk_f period. At
the cut points 2.1 had at least 144.9 ps of setup at SS, which leaves room for
the two gates and their wire (r31), and the gates stand in the groups nearest
the counters. The hold flip-flop's data comes from clk_h registers of the same
leaf through at least three gates. The new flip-flops have no scan pin and
join no chain. The test-mode net runs only in the south band by the clock
divider, more than 50 um from every link's spares, so the hold term is not
forced off in test mode. In scan capture the flip-flops' value is not
controlled, and every stuck-at fault in the logic they feed up to the next
registers counts as not covered: 5,244 faults in 588 cells over the three
links, an upper bound from eco/scan_cover.py (r32).

25G speed grade (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip variant runs its lanes at 25.78125 Gbit/s with the same coding, so
clk_f is the lane rate over 20. Release 3.0 is the three-link block at that
rate as new base layers and a level of its own, adelboden_fec3_25g, whose top
module is still adelboden_fec3. It has the function of release 2.2 (the
counter hold included), the outline and pin positions of release 2.1, and
the same cycles at every port, so one chip floorplan, LEF, software and
latency budget in cycles serve both grades.

=========  ================  ===========  ===================  =================
Clock      24G grade         25G grade    Setup uncertainty    Hold uncertainty
=========  ================  ===========  ===================  =================
clk_f      822 ps            775.8 ps     25 ps                8 ps
clk_h      1,644 ps          1,551.6 ps   49 ps                8 ps
clk_q      3,288 ps          3,103.2 ps   99 ps                8 ps
=========  ================  ===========  ===================  =================

The uncertainties keep their absolute values, 3.2% of the new periods,
because the chip's clock jitter does not shrink with the period. The port
budgets also keep their absolute values, so the block's own share of each
interface falls with the period.

=============  ======================  ============  ================  ================
Interface      Clock                   Chip's delay  Block, 24G grade  Block, 25G grade
=============  ======================  ============  ================  ================
pma_rx_data,   clk_q                   1,480 ps      1,808 ps          1,623.2 ps
pma_tx_data
fr_*           clk_h                   820 ps        824 ps            731.6 ps
=============  ======================  ============  ================  ================

The block's share is the period less the chip's delay, before uncertainty.
A crossing from clk_f into clk_h or clk_q is timed in one clk_f period, so it
loses 46.2 ps like every clk_f path, while clk_h paths lose 92.4 ps and clk_q
paths 184.8 ps.

Release 2.1's routed database timed at the new clocks failed six clk_f
endpoints by at most 6.5 ps, in the codeword lock's slip path and the Chien
and Forney power stage, and every clk_h and clk_q path kept at least 39 ps
(runs/r33_wall.rst). The grade therefore changes no RTL. It is synthesized
and laid out from release 2.2's patched copy of the sources with its own
constraints (constraints/25g/func.sdc, where the clock period and the reset
bound are the only lines that differ) and its own flow settings
(flow/config_25g.mk, taken after flow/config.mk): the clock tree is built
from LVT buffers, which brought clk_f insertion at SS from 362.9 to 273.6 ps
against the 350 ps limit (runs/r34_grade_layouts.rst). The ECO repairs setup
to 5, 10 and 10 ps above the constraints on clk_f, clk_h and clk_q, and its
pins come from release 2.1's routed DEF like those of the other three-link
levels (flow/pins_fec3.tsv, written from that DEF by scripts/pin_table.py).

Since the RTL is that of release 2.2, the cycles at the ports are too:
receive latency 86 clk_f cycles, SOLVER_WAIT 59, the Chien and Forney lags of
5 and 3 cycles, the codeword period of 264 cycles, and the first transmit
word 16 clk_q edges after the reset release. The locked benches check all
of them on the grade's sources and netlists. No define selects a 25G
structure, and the synthesized netlists of release 2.1 and of the two-link
block are unchanged.

The bench counts clk_f cycles by dividing simulated time by the period. At
775.8 ps the half period of 387.9 ps cannot be kept at 1 ps resolution, so
the count would run one cycle ahead from cycle 1,939. The grade's bench is
therefore release 2.2's patched bench with a time precision of 100 fs
(grade/tb_25g.patch, applied by make grade-copy to the level's own copy),
and it runs at 775.8 ps.

The 25G grade keeps the targets below, with these exceptions: cell area at
most 12,950 um^2 (5% above release 2.0's figure) and workload power at TT at
most 70.91 mW (2.0's figure scaled by the clock, the same energy per
codeword).

Targets
-------

Timing is checked at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

======================================  =============================================================
Target                                  Limit
======================================  =============================================================
setup and hold                          met in func and shift modes
setup uncertainty                       25, 49 and 99 ps (3% of each period), 120 ps in shift mode
hold uncertainty                        8 ps
PMA ports                               1,480 ps input and output delay on clk_q
framer ports                            820 ps input and output delay on clk_h
insertion delay                         350 ps on clk_f, 420 ps on clk_h and clk_q
skew                                    80 ps per clock
launch to capture skew                  80 ps on every crossing
SLVT share                              25% of cells
static IR drop                          3% per rail, each macro at 1.0 mW
throughput                              one codeword per 264 clk_f cycles on every link
receive latency                         100 clk_f cycles, identical after every reset and relock
routing layers                          M1 to M7
======================================  =============================================================

The locked limits of each level add goals taken from a signed-off layout of that level, so that no later
layout exceeds it: the two-link block's die area at most 21,054 um^2, cell area at most 8,470 um^2 and workload
power at most 44.06 mW (signoff/adelboden_fec.limits.toml), and the three-link block's at most 30,852 um^2,
12,330 um^2 and 66.92 mW (signoff/adelboden_fec3.limits.toml).

Verification
------------

A reference model of the whole transmit and receive chain writes the known
answer vectors in tests/cases. The self-checking testbench loops PMA
transmit to PMA receive, with chosen bit offsets and symbol errors, and
checks every received word, the configuration responses and the counters.
It has twelve runs.

================  ===================================================================================
Run               Covers
================  ===================================================================================
workload          sustained traffic on every link, prints ``FIGURE codeword_cycles``
errors            up to 7 symbol errors per codeword, corrected words and counters
correctable       known-answer codewords with 1 to 7 errors, one link with fec_enable = 0
uncorrectable_a   known-answer codewords with 8 to 15 errors, delivered words and counters
uncorrectable_b   the second half of the same codewords
uncorrectable_c   a second stream in which three codewords in every four carry 8 to 15 errors
offsets           all 80 bit offsets, and relocks from offset 79 to 0 and from 0 to 79
config            requests in every ready cycle, discarded requests, disable and enable
resets            rst_n and each rst_link_n alone in mid-traffic, an access right after each release,
                  divider phase and release edge equal over 20 rst_n pulses
hyperframe        hyperframe starts and control words at shifting positions inside codewords
hunt              a hunt far below the start alignment, lock losses on the other link
zeroline          an all-zero line never gains lock
================  ===================================================================================

Over uncorrectable_a, uncorrectable_b and uncorrectable_c each link sees
514 distinct codewords with 8 to 15 symbol errors. In the hunt run link 0
sees its line 160 bits below A_init, and its hunt steps down across two PMA
word boundaries before it locks. Link 1 meanwhile loses its lock twice on
zero codewords, and the words delivered around each loss are checked.

Release 2.2 adds a thirteenth run, hold, in the patched bench (eco/tb.patch),
which the sign-off takes as an extra bench of the same top. It checks the
counter hold register on all three links: reset value, read-back, ignored
bits, counts held over uncorrectable and corrected codewords and a lock
loss with exact values, clearing reads while held, counting after release,
rst_n and rst_link_n clearing the bit, a link disable keeping it, and error
responses that read 0. In the patched bench the register model knows 0x06,
and a random write to 0x06 in the config run keeps bit 0 at 0, so the
twelve released runs count as before.

A run is selected with ``+test=NAME``, and every run that decodes prints
``FIGURE rx_latency_cycles``, which is 70 in every run at two links and 86
at three. Every run also
checks that clk_q_out rises at least 4 and clk_h_out at least 2 clk_f
cycles after its previous rise.

The project's own checks cover what the sign-off command does not measure.

===================  ===================================================================================
Target               Covers
===================  ===================================================================================
make xstate          four-state reset simulation (tb/xstate_tb.sv) from unknown values
make xstate-netlist  the same on the final netlist, for the metal revision
make scan-shift      shift through all 16 chains of the final netlist
make decode-test     solver and Chien/Forney unit test over every slot phase
make clock-report    insertion and skew per clock, crossing skew per clock pair, at SS and FF
make vt-share        SLVT share of the placed cells
make clock-checks    forwarded clock spacing from every divider state, gated clocks of a disabled link
make relock-report   divider phases and receive latency over 20 resets of each kind and 20 relocks, on the
                     RTL and on the final netlist
make hunt-test       a hunt through every alignment and back to the start alignment, at the ports
===================  ===================================================================================

The four-state simulation starts from unknown values and runs through the
first lock and codewords with 7 and 9 symbol errors. It checks that no
control output is unknown from the release clear on, and that a second
rst_n in mid-traffic brings the outputs to their reset values. The decode
unit test runs the known-answer syndromes of tests/cases, six locators of degree
above 7 among them, through the solver and chien_forney in every slot
phase and checks the results and verdicts against the model. The clock
report counts from the clk_f pin without derates, with the macro clock
pins among the sinks. The floorplan rules are checked by the floorplan
check in ``make ci``.

The hunt test (tb/hunt_tb.sv) loops every link back through one clk_q
register. After a first release, which must lock on candidate 1, a second
rst_n pulse is given, and one bit is inverted in each of the first four
codewords, so that candidate 1 fails and every other alignment fails on
valid codewords. Link 0 sees the line at A0, link 1 at A0 + 1 and link 2 at
A0 - 1, so they must lock on candidates 5,282, 5,283 and 5,284, the first
three after the order starts again. The testbench steps through the hunt
order and the judging rule of the interface (Codeword lock) to find the
codeword that gains the lock, and checks the first fr_rx_valid to the clk_f
cycle, the first delivered codeword and 240 delivered words, and status
reads of locked = 0 during the hunt and 1 after it. It runs in Verilator
and in the four-state simulator. ``make hunt-test-bad`` runs it on a copy
of the RTL whose order tries A0 + 2,641 and A0 - 2,641 before it starts
again at A0, and passes only when the testbench fails there. Both run in ``make ci``. A hunt
takes about 2.1 million clk_f cycles, about a minute in Verilator, which is
too long for the sign-off's bench, so the sign-off's mutant draw does not
use this test.

Layout flow
-----------

The flow runs synthesis, floorplan, placement, clock tree, global and
detailed routing, fill, a post-route ECO and finish. Each stage saves its
database, and a stage is redone only when the content of its inputs
changes. The routed stages are timed on the parasitics extracted from their
DEF, in both modes at SS and FF, as the sign-off times them, and their
reports agree with the sign-off's worst slack within 5 ps on every clock
but for hold on the pma_rx_data paths. There the router's timer gives no
credit for the clock path that the input delay's reference pin shares with
the capture register, and reads up to 23 ps less hold than the sign-off.

The ECO stage works on the routed database. It times both modes at both
corners, repairs slew, capacitance, setup and hold by sizing and buffer
insertion, routes the changed nets incrementally and fails on any router
violation. Its hold repair aims 11.0 ps above the constraints (section
Clocking). In the three-link block the setup repair also keeps
each functional clock within 3 ps of release 2.0's worst slack (clk_f 21,
clk_h 84 and clk_q 256 ps). The repair sees these targets as setup
uncertainty of the functional mode, which is set back to the constraints'
values after it. The reset broadcast from the divider to the PMA
registers is buffered anew in every layout, and on a trial layout it took
clk_q from 259 to 205 ps before the ECO.
