b03: hunt through every alignment
=================================

The interface (Codeword lock) gives the hunt order from a start alignment A0 as A0, A0 + 1, A0 - 1 and so on,
with A0 + 2,640 tried twice as candidates 5,280 and 5,281 before the order starts again at A0. No test reached
candidate 5,282. The sign-off's bench hunts at most a few hundred candidates, and the model does not run a hunt
against the RTL. A copy of rtl/codeword_lock.v whose wrap term at line 62 compares step_bit with 1 in place of 0
tries A0 + 2,641 and A0 - 2,641 as candidates 5,282 and 5,283 and comes back to A0 only as candidate 5,284. It
passed every test of ``make ci``.

Test
----

tb/hunt_tb.sv loops every link from pma_tx_data to pma_rx_data through one clk_q register and offers a data word
in every framer cycle, each word a function of its link, run and index. A first rst_n pulse must lock on
candidate 1. A second one starts the hunt run: one bit (bit 33 of word 20) is inverted in each of the first four
transmitted codewords, so candidate 1 fails, and the line of link 0 is at A0, that of link 1 at A0 + 1 and that
of link 2 at A0 - 1. The testbench steps through the interface's order and its rule for the codeword on which a
candidate is judged, in received bit positions from A_init, and finds the codeword that gains the lock and its
anchor. It then checks the first fr_rx_valid to the clk_f cycle, which transmitted codeword is delivered first,
240 delivered words, three status reads with locked = 0 during the hunt and one with locked = 1 after the lock,
and that fr_rx_valid stays low until then. A watchdog ends the run 200,000 clk_f cycles after the interface's
bound of 2,788,368.

``make hunt-test`` runs it in Verilator and in the four-state simulator at the level's link count, on the level's
sources (the patched link_registers.v for adelboden_fec3_eco1 and adelboden_fec3_25g). ``make hunt-test-bad``
writes the copy above under the build folder, checks that line 62 is the only change, and passes only when both
simulators fail on it with a HUNT FAIL line (a time-out does not count). ``make ci`` runs both at every level
beside the function checks, and ``make signoff`` runs ``make hunt-test``.

Results
-------

Run b03, on the sources of commit e94257d, every level, 4 threads a simulator:

=================  ==========  =================  =================  ==================  ====================
link (3 links)     line        gaining candidate  gaining codeword   first fr_rx_valid   measured
=================  ==========  =================  =================  ==================  ====================
reference, each    A0          1                  0                  R + 682             R + 682
hunt, link 0       A0          5,282              7,922              R + 2,092,090       R + 2,092,090
hunt, link 1       A0 + 1      5,283              7,923              R + 2,092,358       R + 2,092,358
hunt, link 2       A0 - 1      5,284              7,924              R + 2,092,882       R + 2,092,882
=================  ==========  =================  =================  ==================  ====================

At two links the reference locks at R + 666 and links 0 and 1 at R + 2,092,074 and R + 2,092,342, 16 cycles
less at the lower receive latency. From the anchor of candidate 1 to that of candidate 5,282 the hunt takes
2,091,408 clk_f cycles against the interface's bound of 2,788,368 for 5,281 candidates. The same figures come
from both simulators at all four levels.

On the copy that wraps late every link locks three codewords later, at adelboden_fec3 for example::

    HUNT FAIL link 0 first delivered codeword is transmitted codeword 7926, expected 7923: the lock was gained on codeword 7925, not on codeword 7922 of candidate 5282
    HUNT FAIL hunt: link 0 first fr_rx_valid at R + 2092882, expected R + 2092090, 792 clk_f cycles (198 clk_q cycles) late
    HUNT FAIL hunt: link 2 first fr_rx_valid at R + 2093674, expected R + 2092882, 792 clk_f cycles (198 clk_q cycles) late
    HUNT FAIL 6 failures

The two-link levels give the same lines for links 0 and 1 (4 failures).

=====================  ==============  =========================  ===================
level                  Verilator run   four-state simulator run   bad copy
=====================  ==============  =========================  ===================
adelboden_fec          45 s            5 s                        fails, 4 failures
adelboden_fec3         67 s            7 s                        fails, 6 failures
adelboden_fec3_eco1    59 s            5 s                        fails, 6 failures
adelboden_fec3_25g     67 s            7 s                        fails, 6 failures
=====================  ==============  =========================  ===================

Each Verilator build takes about another 30 to 45 s. Two levels ran side by side.

The interface text of the judging rule now reads "starts no earlier than bit 1 of the PMA word after the anchor
word", and it says that the first candidate is judged on the first codeword at A_init; the reference run shows
both: the reference and hunt runs agree with them to the clk_f cycle.

Not run
-------

The hunt test runs on the RTL, not on the synthesized or final netlists. It is not part of the sign-off's bench,
whose twelve runs must stay within 40 s together, so the sign-off's mutant draw does not see it. It checks only
the restart of the order and the first three candidates after it, and a lock loss followed by a full hunt is not
simulated. The time at which locked reads 1 relative to the gaining anchor is not given by the interface, so the
status reads are taken only well before the gain and after the first delivered codeword.
