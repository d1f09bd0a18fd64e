h01: receive latency and clock phases after resets and relocks
================================================================

``make relock-report`` simulates the RTL and the netlist written from the r14 final layout database
(6_final.odb) with the same testbench, ``tb/relock_tb.sv``. The netlist runs in four states from unknown values,
with the kit's cell models and the macro model ``tb/models/fakeregfile_32x46.v``. Both links loop pma_tx_data back
to pma_rx_data through one clk_q register and a far-end bit offset, and the framer offers a numbered data word in
every cycle. Each run has 80 events: 20 rst_n pulses, 20 rst_link_n pulses of each link, and 20 relocks that
alternate between the links. A relock is started either by a slip of the far end's offset or by four zero
codewords, and the lock is regained at an offset 1 to 4 bits away (offsets 0 to 14 over the run). The pin
changes fall on random clk_f cycles with a fixed seed.

Each event gives one row. The edge is the release R of a reset, found from the rise of fr_tx_ready, or the anchor
of the codeword that gained the lock. The clk_h_out and clk_q_out columns give every rise in the 64 clk_f cycles
from the edge on, as clk_f cycles modulo 4 from the latest rst_n release, with the number of rises. The latency is
counted from a codeword's anchor to the clk_h_out edge that captures its first word, over the 16 codewords after
each event on the links it reset (32 for rst_n). A codeword counts only once its 80 words have arrived in order,
and every word must carry the next number. The run fails if any row's phases or latencies differ from the first
row's, if a row's edge is not a clk_q_out rise, or if fewer than 80 rows are written.

Both tables are identical line for line, and every row has the same phases and a latency of 70 cycles. R comes 21
clk_f edges after the rst_n pin, and 13 to 16 after a link's pin, as the interface states. Excerpt of the RTL
table (``build/reports/relock_rtl.txt``):

.. code-block:: text

   row  event                                edge  from pin  clk_h_out  clk_q_out  latency  codewords
     1  rst_n 1                              5002        21  0 2 (32)   0 (16)     70              32
     2  rst_link_n[0] 1                      9934        15  0 2 (32)   0 (16)     70              16
     3  rst_link_n[1] 1                     14862        15  0 2 (32)   0 (16)     70              16
    58  rst_n 20                           286465        21  0 2 (32)   0 (16)     70              32
    59  rst_link_n[0] 20                   291417        13  0 2 (32)   0 (16)     70              16
    60  rst_link_n[1] 20                   296337        16  0 2 (32)   0 (16)     70              16
    61  relock 1 link 0 slip 0 to 4        305745         -  0 2 (32)   0 (16)     70              16
    63  relock 3 link 0 zeros 4 to 2       321849         -  0 2 (32)   0 (16)     70              16
    80  relock 20 link 1 zeros 14 to 11    476193         -  0 2 (32)   0 (16)     70              16
   RELOCK 80 rows, 0 failures

Excerpt of the netlist table (``build/reports/relock_netlist.txt``):

.. code-block:: text

   row  event                                edge  from pin  clk_h_out  clk_q_out  latency  codewords
    37  rst_n 13                           182742        21  0 2 (32)   0 (16)     70              32
    38  rst_link_n[0] 13                   187690        13  0 2 (32)   0 (16)     70              16
    39  rst_link_n[1] 13                   192638        13  0 2 (32)   0 (16)     70              16
    66  relock 6 link 1 slip 6 to 8        347625         -  0 2 (32)   0 (16)     70              16
    67  relock 7 link 0 zeros 4 to 0       358277         -  0 2 (32)   0 (16)     70              16
    68  relock 8 link 1 zeros 8 to 11      367425         -  0 2 (32)   0 (16)     70              16
   RELOCK 80 rows, 0 failures

Each view simulates about 480,000 clk_f cycles. On 4 threads the RTL took 5 s and the netlist 34 to 35 s from an
empty simulator cache, and writing the netlist took about 1 s, so the 16 codewords after each event were not cut.

The check was seen to fail three ways. With ``RELOCK_LATENCY=71`` every row fails against that expected value.
A copy of the RTL outside the repository, in which link 1's fr_rx outputs pass one more clk_h register, gives
``70 72`` in the rst_n rows and 72 in link 1's rows, and 60 rows fail against the first. A database path that
does not exist stops the target before it simulates. In each case the recipe exits with 1 and make stops.

The run leaves out the following:

- Every reset returns the far end to offset 0, so each hunt after a release locks on its first candidate.
- The relocks stay between offsets 0 and 14 and never cross a PMA word boundary. The testbench's offsets run
  covers those.
- Link disable and enable, FEC off, configuration traffic and symbol errors are not among the events.
- One seed was run, and the simulation has zero delay and no SDF timing.
