Adelboden-FEC interface
=======================

Adelboden-FEC has one clock input, clk_f, from which it derives clk_h (half
rate) and clk_q (quarter rate). The framer ports of every link are sampled
and launched on clk_h rising edges and the PMA ports on clk_q rising edges.
Every output port is driven straight from a register, and every input port
goes straight into a register. Link n uses the slices given in the table.

============  ====  ===========  =============  =======  ============================================
Port          Dir   Width        Link n         Clock    Function
============  ====  ===========  =============  =======  ============================================
clk_f         in    1                                    line clock, 1,216.512 MHz
rst_n         in    1                           async    block reset, active low
rst_link_n    in    LINKS        [n]            async    link reset, active low
test_mode     in    1                           static   shift mode, changed only while rst_n is low
scan_en       in    1                           clk_f    scan shift enable
scan_in       in    16                          clk_f    scan chain inputs
scan_out      out   16                          clk_f    scan chain outputs, 0 in the RTL
fr_tx_data    in    64 x LINKS   [64n+63:64n]   clk_h    framer word to transmit
fr_tx_ctrl    in    8 x LINKS    [8n+7:8n]      clk_h    control flags of that word
fr_tx_valid   in    LINKS        [n]            clk_h    word offered
fr_tx_ready   out   LINKS        [n]            clk_h    word taken at the next edge when offered
fr_rx_data    out   64 x LINKS   [64n+63:64n]   clk_h    received word or configuration response
fr_rx_ctrl    out   8 x LINKS    [8n+7:8n]      clk_h    control flags of that word
fr_rx_valid   out   LINKS        [n]            clk_h    word present
pma_tx_data   out   80 x LINKS   [80n+79:80n]   clk_q    PMA transmit word
pma_rx_data   in    80 x LINKS   [80n+79:80n]   clk_q    PMA receive word
clk_h_out     out   1                                    clk_h forwarded to the framer side
clk_q_out     out   1                                    clk_q forwarded to the PMA side
============  ====  ===========  =============  =======  ============================================

When fr_rx_valid is low, fr_rx_data and fr_rx_ctrl are all zeros.

clk_h_out and clk_q_out carry clk_h and clk_q, which are clk_f pulses passed
by clock gates. Each pulse is one clk_f high phase (411 ps), every 1,644 ps
on clk_h_out and every 3,288 ps on clk_q_out. Data at the ports is launched
and captured on rising edges only. Both clocks run while the block is in
reset, and in shift mode both carry clk_f. Their phases and the two clears
at each rst_n are given in Adelboden-FEC specification, section Resets.

Framer handshake
----------------

fr_tx_ready is a register. A word offered with fr_tx_valid high in a clk_h
cycle in which fr_tx_ready is high is taken at the clk_h edge that ends the
cycle. A word offered with fr_tx_ready high is always taken, and a word
offered with fr_tx_ready low is not taken. The receive port has no ready
signal, and the framer must take every word that fr_rx_valid marks.

Framer words
------------

A framer word has 64 data bits and 8 control flags. Byte k is data[8k+7:8k],
and ctrl[k] = 1 marks byte k as a control character. Byte 0 is first in
time. Each word on fr_tx becomes one 66b block, which holds a 2-bit sync
header and a 64-bit payload p[63:0] with payload bit 0 first in time. The
header marks the block as data or control. It is not sent on the line, where
the transcoding flags carry it. In a control block p[7:0] is the block type,
and in a type 0x1E block code k occupies the 7 bits p[8+7k+6:8+7k].

Words are coded as follows, one block per word and in order. In a word with
fr_tx_ctrl = 0xFF, code k is 0x00 when byte k is 0x07 (idle) and 0x1E
otherwise (error).

===========  =================  =========================  ================================================
fr_tx_ctrl   fr_tx_data         Word                       Block sent
===========  =================  =========================  ================================================
0x00         any                data                       data block, p = data
0x01         data[7:0] = 0xFB   hyperframe start           control, type 0x78, p = {data[63:8], 8'h78}
0x01         data[7:0] = 0x9C   CPRI control word          control, type 0x4B, p = {data[63:8], 8'h4B}
0x01         data[7:0] = 0x5C   configuration request      none, the word goes to the configuration path
0x01         other data[7:0]    error                      control, type 0x1E, every code 0x1E
0xFF         any                idle or error characters   control, type 0x1E, p = {code7 .. code0, 8'h1E}
other        any                error                      control, type 0x1E, every code 0x1E
none         none               underrun                   control, type 0x1E, every code 0x00 (idle)
===========  =================  =========================  ================================================

An underrun is a block that the encoder must send while the reserve holds no
word. It is sent as an idle block.

Each received block becomes one framer word, as follows. A configuration
response has fr_rx_ctrl = 0x01 and byte 0 = 0x5C, which no received block
can produce.

===================  ===========  ==========================================
Block received       fr_rx_ctrl   fr_rx_data
===================  ===========  ==========================================
data                 0x00         p
control, type 0x78   0x01         {p[63:8], 8'hFB}
control, type 0x4B   0x01         {p[63:8], 8'h9C}
control, type 0x1E   0xFF         byte k = 0x07 if code k = 0x00, else 0xFE
any other type       0xFF         every byte 0xFE
===================  ===========  ==========================================

Line format
-----------

Code
~~~~

Symbols are elements of GF(2^10) with the primitive polynomial x^10 + x^3 +
1 (0x409) and alpha = 0x002. The code is RS(528,514) with t = 7 and the
generator g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^13).

A codeword has the symbols c_0 to c_527, sent in that order, and c_s is the
coefficient of x^(527-s). The message symbols m_0 to m_513 are c_0 to c_513.
The parity is p(x) = x^14 m(x) mod g(x), with m(x) the sum of m_i x^(513-i),
and c_514 to c_527 are the coefficients of x^13 to x^0 of p(x). The
syndromes are S_j = c(alpha^j) for j = 0 to 13, and all of them are zero for
a valid codeword.

Bit order
~~~~~~~~~

Every symbol is sent with its bit 0 first. Message bit j (j = 0 to 5139) is
bit (j mod 10) of symbol m_(j div 10), so the line carries the message bits
in order, followed by the 140 parity bits. The message holds 20 transcoded
blocks of 257 bits. Transcoded block i occupies message bits 257i to 257i +
256, with its bit x[0] first.

A PMA word has 80 bits, with bit 0 first in time. The transmitter places the
first bit of every codeword at bit 0 of a PMA word, and a codeword is 66 PMA
words.

Scrambler
~~~~~~~~~

The scrambler is self-synchronous with the polynomial 1 + x^39 + x^58. It
acts on payload bits only, in time order (bit 0 of each payload first), and
its state runs on from block to block. With in_i the payload bits and out_i
the scrambled bits::

    out_i = in_i XOR out_(i-39) XOR out_(i-58)

After each release R the transmit state is 58 past output bits of 1. The
descrambler computes in_i = out_i XOR out_(i-39) XOR out_(i-58) from the
received scrambled bits.

Transcoding
~~~~~~~~~~~

Transcoding acts on the scrambled blocks. Four consecutive blocks B0 to B3
(B0 first) form one 257-bit block x[0] to x[256], and the first block of
every codeword starts a group of four.

* When all four are data blocks, x[0] = 1, and x[1+64k] to x[64+64k] hold
  the payload of Bk, payload bit 0 first.
* Otherwise x[0] = 0, and x[1+k] is 1 when Bk is a data block and 0 when it
  is a control block (k = 0 to 3). The payloads of B0 to B3 follow in order
  from x[5]. The first control block (lowest k) contributes only its payload
  bits 4 to 63. Its bits 0 to 3, the low nibble of the scrambled block type,
  are dropped.

The receiver rebuilds the dropped nibble from the high nibble of the type.
Payload bits 4 to 7 of that block are descrambled with the earlier received
bits, which gives the high nibble h of the type. The full type follows from
h by the table below. The scrambled low nibble bit i (i = 0 to 3) is then
type[i] XOR out_(i-39) XOR out_(i-58), where the out bits are scrambled bits
of the previous block. The block then passes the descrambler as if it had
never been compressed.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
h      0    1    2    3    4    5    6    7    8    9    A    B    C    D    E    F
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
type   00   1E   2D   33   4B   55   66   78   87   99   AA   B4   CC   D2   E1   FF
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The transmitter never sends a block with x[0] = 0 and all four flags x[1] to
x[4] set. The receiver delivers such a block as four error words (fr_rx_ctrl
= 0xFF, every byte 0xFE). Its bits x[1+64k] to x[64+64k] are taken as the
payload of Bk, as in an all-data block, so that the descrambler history
follows the received line bits.

Transmitter
-----------

tx_ingress holds a reserve of 4 words. fr_tx_ready is high when the reserve
can take a word in that cycle. The encoder takes 80 words in every 132 clk_h
cycles on a fixed schedule, so a framer that offers a word in every cycle in
which fr_tx_ready is high causes no underrun.

A configuration request (fr_tx_ctrl = 0x01 and data[7:0] = 0x5C) is taken
for the configuration path and never enters the reserve. It uses no line
slot, and the words around it keep their places on the line. While the link
is disabled, fr_tx_ready stays high, data words are taken and discarded, and
requests are executed and answered.

The transmit frame counts clk_q cycles from the release R, with cycle 0
starting at edge R. The first PMA word of codeword 0 is on pma_tx_data in
cycle T_TX = 16 (the output register is loaded at edge R + 16), and the
first word of codeword k in cycle 16 + 66k. pma_tx_data is 0 from the reset
to cycle 15 and while the link is disabled. The data words taken appear on
the line in order, none lost or repeated, with idle blocks only where an
underrun occurred. Requests and the data words taken while the link is
disabled do not appear.

The encoder's schedule counts clk_h cycles from R, with cycle 0 starting at
edge R. The slots of codeword k start at cycle 21 + 132k. The 66b blocks
4i to 4i + 3 of a codeword, which form transcoded block i (i = 0 to 19),
fill slots floor(257 i / 40) to floor(257 i / 40) + 3 of its 132 cycles, in
order. In each slot the oldest word of the reserve is taken at the clk_h
edge that ends the cycle and becomes the next block. A slot that finds the
reserve empty sends the idle block of an underrun in that place. A word
taken on fr_tx at the edge that ends cycle c can fill a slot from cycle c +
2 on.

Receiver
--------

pma_rx_data is captured at every clk_q rising edge. The received bit stream
is the concatenation of the captured words, bit 0 of each first. An
alignment is a codeword start position in that stream, counted modulo the
codeword length (5,280 alignments). Inside the block an alignment is held as
the PMA word that holds the codeword's last bit and a slip offset of 1 to
80, which is one more than the position of that last bit in its word.

The anchor of a codeword is the clk_q rising edge that captures the PMA word
holding its last bit.

Codeword lock
~~~~~~~~~~~~~

=======  ======================================  ===========================================
State    Entered                                 Left
=======  ======================================  ===========================================
HUNT     at every release R, with A0 = A_init,   to LOCKED when a candidate passes
         or after 4 consecutive bad codewords,
         with A0 = the locked alignment
LOCKED   from HUNT                               to HUNT after 4 consecutive bad codewords,
                                                 by a reset, or by link disable
=======  ======================================  ===========================================

After every release R the hunt starts at the alignment A_init. At A_init a
codeword starts at bit 0 of the word that is on pma_rx_data during clk_q
cycle 17 after R (captured at the edge that ends that cycle), and every 66
words after it, and the first candidate is judged on that first codeword. A
loopback from pma_tx_data to pma_rx_data through one clk_q register
therefore locks on the first candidate.

From a start alignment A0 the candidates are A0, A0 + 1, A0 - 1, A0 + 2, A0
- 2 and so on, modulo 5,280, where + means that the codeword starts later in
the stream. The 5,280th candidate is A0 + 2,640. It is tried once more, and
the order then starts again at A0.

A candidate that follows a failed one is judged on the first whole codeword
at its alignment that starts no earlier than bit 1 of the PMA word after the
anchor word of the failed codeword. Its anchor therefore comes 67 to 132
clk_q cycles after that of the failed codeword, and each candidate takes at
most two codeword periods (528 clk_f cycles). After a lock loss, A0 is
judged on the third codeword after the fourth bad one. A full hunt over all
alignments, 5,281 candidates, takes at most 2,788,368 clk_f cycles (2.29
ms). A candidate passes when all 14 syndromes are zero and at least 8 of its
528 received symbols are nonzero. A pass takes the link to LOCKED at that alignment. A
failed candidate is followed by the next one.

While LOCKED, every codeword read back is judged when its Chien search ends.
It is bad when it is uncorrectable or when fewer than 8 of its received
symbols are nonzero. After 4 consecutive bad codewords the link returns to
HUNT with A0 = the locked alignment, and the lock-loss counter counts 1.
rst_n, rst_link_n and link disable clear the lock without counting a lock
loss. The status register shows LOCKED as locked = 1.

Delivery
~~~~~~~~

The codeword that gains the lock is read back, which primes the descrambler,
but it is not delivered, and fr_rx_valid stays low for its 80 words. Every
later codeword whose anchor falls while the link is LOCKED is delivered, 80
words in order, including the bad codewords that end the lock.

The 80 words of a codeword go out on 80 of the 132 clk_h cycles of its
period, on a fixed pattern relative to its anchor. The other 52 cycles are
free for configuration responses.

Receive latency
~~~~~~~~~~~~~~~

The receive latency is the number of clk_f cycles from a codeword's anchor
to the clk_h rising edge at which the framer captures the first word of that
codeword (fr_rx_valid high). It has one fixed value for every alignment,
slot phase, FEC enable setting, relock and reset, and it is at most 100. The
schedule in Adelboden-FEC specification, section Receive latency, gives 70
cycles at two links (adelboden_fec), 86 at three (adelboden_fec3) and 100 at
four.

Correction and counters
~~~~~~~~~~~~~~~~~~~~~~~

The solver gives the error locator Lambda, the evaluator Omega and the
register length d of the Berlekamp-Massey algorithm, the number of errors
that Lambda assumes. The Chien search tests the 528 positions, where the
position of symbol c_s is X = alpha^(527-s), and Forney gives the error
value at each root. A codeword is correctable when the degree of Lambda
equals d, d <= 7 and the number of roots found among the 528 positions
equals d. It is then delivered corrected. Otherwise
it is uncorrectable and is delivered with the corrections that its roots
gave when d <= 7, or uncorrected when d > 7. A root at which the derivative
of Lambda is zero leaves its symbol unchanged.

The counters are updated when a codeword's Chien search ends, at the clk_h
edge SOLVER_WAIT + 277 clk_f cycles after its anchor (320 cycles at two
links and 336 at three, with SOLVER_WAIT from Adelboden-FEC specification,
section Solver and slots). They count
every codeword that is read back, which is the codeword that gains the lock
and every delivered one. Each counter holds at 0xFFFF. In release 2.2 of
adelboden_fec3 nothing is added while the counter hold bit is 1 (section
Counter hold).

========================  ========  =====================================================
Counter                   Address   Added at the end of the Chien search
========================  ========  =====================================================
corrected symbols         0x02      the number of roots, for a correctable codeword
corrected codewords       0x03      1, for a correctable codeword with at least one root
uncorrectable codewords   0x04      1, for an uncorrectable codeword
lock losses               0x05      1, when LOCKED goes to HUNT after 4 bad codewords
========================  ========  =====================================================

With fec_enable = 0 the symbols are delivered as received. Syndromes,
solver, Chien search, verdicts, counters, lock and latency are the same as
with fec_enable = 1.

Configuration
-------------

Requests and responses are framer words with fr_tx_ctrl = 0x01 and
fr_rx_ctrl = 0x01. A request is answered on fr_rx of the same link.

============  ==============================  ===========================================================
Field         Request (fr_tx, ctrl = 0x01)    Response (fr_rx, ctrl = 0x01)
============  ==============================  ===========================================================
data[7:0]     0x5C                            0x5C
data[15:8]    opcode: 0x01 read, 0x02 write   status
data[23:16]   address                         address of the request
data[55:24]   write data                      read value, register value after a write, 0 after an error
data[63:56]   tag                             tag of the request
============  ==============================  ===========================================================

=======  ===================================================================================
Status   Meaning
=======  ===================================================================================
0x81     read done
0x82     write done
0x80     error: unknown opcode, unknown address or write to a read-only register, no effect
=======  ===================================================================================

The registers are per link and 32 bits wide, and unused bits read 0. Bits
31:2 of a write to control and bits 31:1 of a write to counter hold are
ignored.

========  ========================  ====================================  ====================  ======
Address   Name                      Bits                                  Access                Reset
========  ========================  ====================================  ====================  ======
0x00      control                   bit 0 link_enable, bit 1 fec_enable   read, write           0x3
0x01      status                    bit 0 locked                          read                  0x0
0x02      corrected symbols         15:0                                  read, clear on read   0x0
0x03      corrected codewords       15:0                                  read, clear on read   0x0
0x04      uncorrectable codewords   15:0                                  read, clear on read   0x0
0x05      lock losses               15:0                                  read, clear on read   0x0
0x06      counter hold              bit 0 hold                            read, write           0x0
========  ========================  ====================================  ====================  ======

Counter hold exists in release 2.2 of adelboden_fec3 only. In release 2.1
and in adelboden_fec, 0x06 is an unknown address, and a read or write of it
is answered with status 0x80 and has no effect.

A link has one request outstanding at a time. A request is executed at the
second clk_h edge after the edge at which it is taken on fr_tx. A write to
control or counter hold takes effect at that execution edge. The response is
pending from the edge at which its request is taken to the edge at which the
response is launched on fr_rx. It is launched at the first clk_h edge after
the execution edge at which no data word is launched on fr_rx, so at the
edge after execution at the earliest. That is within one codeword period
(132 clk_h cycles) of the request while the link is locked, and at most 4
clk_h cycles after the request when no data words are delivered. The value
of a read is taken in the cycle before the launch edge, and a clear-on-read
counter is cleared at the launch edge.

Counter hold
~~~~~~~~~~~~

The four counters of a link are read with four requests, and each response
can take up to one codeword period while the link is locked, so the four
counts cover four different intervals. Release 2.2 of adelboden_fec3 adds
the counter hold register, which lets software read the four counts of one
interval. While its bit is 1, the end of a Chien search and a lock loss add
nothing to any of the link's counters. A read of a counter still returns
the count and clears it.

A snapshot is taken in three steps. Software writes 1 to 0x06, reads 0x02
to 0x05 and then writes 0 to 0x06. The four counts then cover the same
interval, from the execution edge of the previous write of 0 to that of the
write of 1. Codewords whose Chien search ends while the bit is 1 are never
counted, and a lock loss in that time is not counted either. The lock, the
delivery and the status register are not affected by the bit.

Software written for release 2.1 never sets the bit. It tells the two
revisions apart by a read of 0x06, which is answered with status 0x81 in
release 2.2 and with status 0x80 in release 2.1.

A new value of the bit applies from the clk_h edge after the execution edge
of its write. The table gives the outcome at the edges.

==================================  ======================================================
Case                                Outcome
==================================  ======================================================
write of 0x06 at the edge where     a write of 1 still counts that codeword and a write
a Chien search ends                 of 0 does not, because the old value of the bit applies
counter at 0xFFFF while held        the counter keeps 0xFFFF until it is read, and it
                                    holds at 0xFFFF as before once the bit is 0
clearing read while held            the response carries the count and the counter is
                                    left at 0, where it stays until the bit is 0
rst_n while held                    the bit is cleared with control on every link,
                                    and counting resumes after the release R
rst_link_n[n] while held            the bit of link n is cleared with its control, the
                                    other links keep theirs
link disable while held             the bit stays 1 and the counters keep their values,
                                    also after the link is enabled again
request to 0x06 with another        status 0x80 with value 0, and the bit is unchanged
opcode than read or write
response to a write of 0x06         status 0x82 with the new value of the bit
==================================  ======================================================

Resets
------

The release R of a link is the clk_q rising edge at which every register of
the link, in all three clock domains, first samples its reset deasserted.
fr_tx_ready rises at R, so that a word offered in the first clk_h cycle
after R is taken at the next clk_h edge. The transmit frame (T_TX) and the
hunt start (A_init) count from R.

There is no reset of one clock domain alone. Each event below resets the
clk_f, clk_h and clk_q registers of its scope together, and they leave reset
together at R. The configuration path (request decoding, registers,
responses) is reset only by rst_n and rst_link_n[n] and never takes the link's
clock gates.

==================  ==========================================  =====================================
Event               What is reset                               Ports of the link
==================  ==========================================  =====================================
rst_n low           every link, the solver slot counter,        fr_tx_ready 0, fr_rx_valid 0 with
                    the divider, every configuration register   fr_rx_data and fr_rx_ctrl 0,
                                                                pma_tx_data 0
rst_link_n[n] low   link n datapath and configuration path,     as for rst_n, on link n only
                    its solver holding and result registers
link disable        link n datapath, lock cleared               fr_tx_ready 1, data words discarded,
                                                                requests executed and answered,
                                                                pma_tx_data 0, fr_rx_valid only
                                                                for responses
link enable         link n datapath until the new release R     fr_tx_ready 0 until R, then as after
                                                                a reset
==================  ==========================================  =====================================

The outputs reach these values within 8 clk_f cycles of a reset pin falling.
After rst_n rises, R is the 21st clk_f rising edge, counting from the first
edge after the pin change. After rst_link_n[n] rises, R is the first clk_q
rising edge after the 12th clk_f edge, counted in the same way. If
rst_link_n[n] rises while rst_n is low, or before the 16th clk_f edge after
rst_n rises, link n leaves reset at rst_n's release R. rst_n must
be low for at least 16 clk_f cycles, and test_mode changes only while rst_n
is low.

In a four-state simulation that starts from unknown values, the 8-cycle rule
holds from the second rst_n assertion on. The first assertion cannot clear
the divider, so the divided clocks stay unknown until the release, and every
register and output is known from the divider clear at the release on.

When a link is disabled (link_enable written to 0), its datapath is reset.
Within 12 clk_f cycles of the edge at which the request is taken,
pma_tx_data is 0 and delivery has stopped. The counters keep their values.
A codeword whose counters would change after the clk_h edge that follows
the execution edge of the disable is not counted. fr_tx_ready is high from
the clk_h edge after the execution edge. When the link is enabled again,
fr_tx_ready goes low at the clk_h edge after the execution edge. R is the
first clk_q rising edge at least 11 clk_f cycles after the execution edge
of the enable and at least 20 after that of the disable, which is 12 or 14
cycles after the enable when the two execution edges are at least 8 clk_f
cycles apart. The testbench finds R from the rise of fr_tx_ready.

A reset or a disable in mid-traffic loses the following words of the link.

* Every framer word taken before the event and not yet sent on the line,
  including the words in the reserve, and the rest of the codeword on
  pma_tx_data. The far end sees that codeword as bad.
* The rest of the codeword being delivered on fr_rx, and every codeword
  received but not yet delivered.
* With rst_n or rst_link_n, a pending configuration response and a request
  not yet executed. A disable loses neither.

After the release the link hunts from A_init, and the codeword that gains
the lock is not delivered.

Contention
----------

The table gives the outcome wherever two requests can meet on one address or
resource of a link, or states that the order is free.

=============================  ===================================================
Requests that meet             Outcome
=============================  ===================================================
buffer read and write          never on one address (Adelboden-FEC specification,
                               section Receive latency)
syndromes of several links     no contention, each link has its own slot in a
for the solver                 fixed rotation and its own holding register
request taken while a          the request is discarded, with no effect and
response is pending, 2 or      no response
more clk_h edges before its
launch edge
request taken at the launch    the request is executed and answered
edge of the pending response
or one clk_h edge before it
response and data word         the data word goes first, the response waits
for one fr_rx cycle            for the next cycle without a data word
counter clear and increment    the response carries the count before the
at one edge                    edge, the counter then holds the increment
counter at 0xFFFF and          the counter holds 0xFFFF
increment
status read and lock change    the response carries the value of the cycle
at one edge                    before the launch edge
write to control and its       the response carries the value after the
own response                   write, also when the write disables the link
fec_enable write during        fec_enable is sampled once per codeword, when
a read-back                    its first symbol pair reaches chien_forney
                               (Adelboden-FEC specification, section Receive
                               latency). The codeword is delivered with all
                               its corrections or with none, and its verdict
                               and counts are unaffected.
link disable while a           the response is sent, because the configuration
response is pending            path keeps running
rst_n or rst_link_n while      the response is lost
a response is pending
rst_n, rst_link_n or link      the words listed under section Resets are lost
disable in mid-traffic
rst_link_n of one link         other links and the solver slots run on
                               undisturbed
request in the first clk_h     taken, executed and answered
cycle after R
request offered while the      not taken, because fr_tx_ready is low
link is in reset
lock loss while codewords      every codeword whose anchor fell while
are delivered                  LOCKED is delivered in full
=============================  ===================================================
