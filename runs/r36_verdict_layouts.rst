r36: the receive verdict from the register length, and new layouts of every level
==================================================================================

Two inputs gave a wrong receive verdict at every level. With S_7 alone (or S_8, S_9, S_10 alone, or S_0 with
one of them) Berlekamp-Massey ends with register length L = 8 and Lambda = 1 + x^8. The solver marked a length
above 7 by zeroing Lambda_0, which left Lambda all zero, and chien_forney took an all-zero Lambda for a result in
reset: degree 0, no roots, correctable, counted nowhere. With S_0 alone L is 1 and Lambda is a constant, and one
real error at c_374 with S_0 disturbed gives L = 2 with a Lambda of degree 1 and its root. The verdict compared
the root count with the degree of Lambda, so the first was correctable with nothing counted and the second
counted one corrected symbol. Neither has a codeword within 7 symbols, and four of either in a row kept the lock.

Fix
---

A codeword is now correctable only when L <= 7, the degree of Lambda equals L and the root count equals L. The
step counter of the solver's array ends at 14 - 2L (checked on 20,000 syndrome sets against the model's
Berlekamp-Massey), so the solver passes L as res_length, 4 bits a link, registered with Lambda and Omega, and
still zeroes Lambda_0 for a length above 7. chien_forney compares L with the degree of Lambda that it already
finds. The reference model uses the same rule; the locked vectors do not change under it.

The first version passed a one-bit flag, with the degree of Lambda found in the solver from the array's
registers (commit 429dabc). It added load to the array's iteration path, and the two three-link levels came out
on either side of the cell area goal (below). chien_forney already holds the degree, so the solver now passes L
alone (commit b431fd9).

The decode unit test keeps its 62 cases and adds 26 from the corrected model: S_7 to S_10 alone, S_0 with S_8 to
S_10, S_0 to S_6 alone, one error with a disturbed syndrome (the case at c_374 and three random ones), and eight
random draws of one to seven errors with one syndrome disturbed. It checks res_length against the model's L.

=====================================================  ==============================  ==============================
decode unit test (make decode-test)                    two links                       three links
=====================================================  ==============================  ==============================
RTL before the fix (ea6eef4)                           154 failures, DECODE FAIL       231 failures, DECODE FAIL
RTL with L passed as 0 up to 7 (damaged copy)                                          115,341 failures
RTL of this run, Verilator and the four-state run      265,682 checks, DECODE PASS     540,432 checks, DECODE PASS
=====================================================  ==============================  ==============================

The failures on the old RTL are verdicts and counter events (``link 0 codeword 168: done 1 correctable 1 roots
0, expected correctable 0 roots 0``); no result or corrected pair differs, since delivery does not change.

Flow changes
------------

The ECO's hold repair aims at 11.0 ps (flow/eco.tcl), the 9.6 ps that every end must keep at sign-off plus the
1.4 ps by which the router's timer read more hold than sign-off's (r15). The aim of 9.8 ps kept only 8.4 ps, which
is what release 2.1 read at pma_rx_data[131] in shift mode. On release 2.2's layout the ECO with 9.8 and with
11.0 ps differ by 3.4 um2 of cells (12,298.0 against 12,301.4 um2 by the DEF's cell count), so the aim costs
almost no area.

Every level is laid out from its synthesized netlist. Release 2.2 (adelboden_fec3_eco1) was a metal revision on
release 2.1's routed database, mapped onto 2.1's net names; the verdict changes the solver and the Chien unit, so
it is now laid out in full from its patched copy, and its metal-only scripts stay in eco/ outside the build. All
three-link levels place their pins from release 2.1's pin table.

Release 2.2's first full layout had spare group north_link0_6 at the east edge of link 0's column, and the
legalizer moved its free flip-flop 0.02 um across (x 47.25 against 47.23 um), which the floorplan check's spares
item failed. flow/spare_cells.tcl now keeps north groups a micron inside their column; the other levels' final
DEFs did not change.

Layouts
-------

``make finish LEVEL=... FLOW_THREADS=4 SYNTH_THREADS=4`` for each level, side by side, about 10 minutes each.

===================  ==========  ==================================  ==========  ==========  ==================
level                final DEF   synthesized cells, area (um2)       cell area   hold cells  clk_h to clk_f skew
===================  ==========  ==================================  ==========  ==========  ==================
adelboden_fec        e4aacaa1    50,468, 8,148.9                     8,358.4     836         37.7 ps
adelboden_fec3       0188b4f4    72,478, 11,939.7                    12,346      1,591       54.8 ps
adelboden_fec3_eco1  54c355f3    72,315, 11,927.6                    12,296      1,283       41.8 ps
adelboden_fec3_25g   4b44c285    72,671, 11,952.1                    12,347      1,242       36.3 ps
===================  ==========  ==================================  ==========  ==========  ==================

Cell area is the sign-off's figure, hold cells count the kit's hold buffer cells in the final DEF, and the skew
is the clock report's launch-to-capture skew at SS. Release 2.1's layout, rebuilt from ea6eef4, has 71,956
synthesized cells of 11,893.1 um2, 12,217.6 um2 of cells and 1,011 hold cells.

adelboden_fec3 misses its goal
------------------------------

The three-link levels share the goal of at most 12,330 um2 of cells. adelboden_fec3 reaches 12,346 um2. Against
release 2.1's layout its placed netlist is 52 um2 larger (synthesis lands 47 um2 higher with the corrected RTL),
and the clock tree stage adds 71 um2 more. The tree has 50.3 ps of clk_f skew against 38.7 in 2.1 and 54.8 ps on
the clk_h to clk_f crossing against 41.8 in release 2.2's level, and hold repair inserts 1,470 hold buffers where
2.1 had 952: 253 on the transmit symbol gearbox's accumulators, which clk_f captures from clk_h (36 in 2.1), 103
on the solver's holding registers (14) and 55 on the receive gearbox's windows (15).

==================================================================  =============================================
attempt                                                             adelboden_fec3 cell area
==================================================================  =============================================
L passed as a flag with the degree found in the solver (429dabc)    about 12,320 um2 by the DEF count; release
                                                                    2.2's level then missed with 12,344
L passed to chien_forney (b431fd9)                                  12,346 um2; release 2.2's level 12,296
pins placed by the flow after global placement, as in release 2.1   about 12,334 um2 by the DEF count
clock tree skew bound 40 ps instead of 60                           the same tree and final DEF: the builder keeps
                                                                    63 ps back for a tree with skew and passes
                                                                    the bound either way
==================================================================  =============================================

None reached the goal at both three-link levels, and no change to the tree builder moved the tree. The miss
stands in signoff/pending with its figure.

Not checked
-----------

``make hold-report`` stops on adelboden_fec3's final layout, where a hold cell drives an output port, which its
script cannot class. The hold cell counts above come from the DEF.
