s24 to s29: whole sign-off of the four layouts with the corrected receive verdict
==================================================================================

Each level of r36 was signed off whole with ``signoff run signoff/LEVEL.toml --record`` (version 1.6d) in the
project checkout, and the project's own checks of ``make signoff`` were run on the same layouts. Release 2.2's
metal revision was signed off again at its own commit with the frozen check narrowed (s25).

s24: adelboden_fec3_eco1 with the flag version of the fix
----------------------------------------------------------

The first full layout of release 2.2's level, with the verdict flag found in the solver (commit 429dabc), passed
every check but the goals: ``fail cell_area_um2: 12344 (at most 12330)``. Hold at FF was 9.6 ps in functional
mode, at scan_in[15], the first run with the ECO's aim of 11.0 ps. The layout was replaced (r36).

s25: release 2.2's metal revision with the frozen check narrowed
----------------------------------------------------------------

In a clone at ea6eef4, ``make finish LEVEL=adelboden_fec3_eco1`` rebuilt release 2.1's database and the metal
fix with the final DEFs of r30 and s18 (9ee10f03... and c144d1a8...), and eco/adelboden_fec3_eco1_metal.toml,
whose ``[frozen]`` exceptions now name only the three hold flip-flops of eco/hold_table.tsv
(spare_north_link0_9_dffhqn, spare_north_link1_20_dffhqn, spare_north_link2_34_dffhqn), was copied over
signoff/adelboden_fec3_eco1.toml. The whole sign-off gave ``SIGNOFF PASS adelboden_fec3_eco1: 30 passed``, with
``PASS frozen 14 of 14 items passed`` and ``clock_tree: frozen.except allows 3 changes``, faults 15 of 15, goals
10 of 10 and record 18 of 18. The lock check was not applicable, because the clone lies outside the project's
folder.

Results
-------

Runs s26 (adelboden_fec3_eco1), s27 (adelboden_fec3_25g), s28 (adelboden_fec) and s29 (adelboden_fec3), on the
layouts of r36 built from b431fd9, with ``-j 6`` to ``-j 10``:

===========================  ==================  ==================  ==================  ==================
figure                       fec3_eco1 (s26)     fec3 (s29)          fec3_25g (s27)      fec (s28)
===========================  ==================  ==================  ==================  ==================
verdict                      PASS, 29 passed     OPEN, 28 passed     PASS, 29 passed     PASS, 29 passed
setup, worst, func SS        49.4 ps             30.9 ps             35.1 ps             28.2 ps
setup, shift SS              217.4 ps            141.0 ps            252.7 ps            232.3 ps
hold FF, func / shift        11.0 / 10.4 ps      11.1 / 11.1 ps      11.0 / 11.0 ps      11.4 / 11.4 ps
clk_f arrival SS / FF        306.2 / 169.5 ps    303.5 / 165.3 ps    254.0 / 153.6 ps    261.9 / 141.3 ps
workload power at TT         64.26 mW            64.32 mW            66.40 mW            42.96 mW
static IR drop               0.59%               0.60%               0.67%               0.81%
cell area, goal              12,296 / 12,330     12,346 / 12,330     12,347 / 12,950     8,358 / 8,470
cells synthesized, placed    72,297, 80,584      72,460, 81,592      72,653, 81,530      50,456, 56,101
receive latency, period      86, 264             86, 264             86, 264             70, 264
coverage lines / branches    98.78 / 96.52%      98.77 / 96.49%      98.78 / 96.52%      98.20 / 96.42%
mutants all / control        30/30, 17/20        30/30, 17/20        30/30, 17/20        27/30, 17/20
planted faults               14 of 14            13 of 13            15 of 15            13 of 13
===========================  ==================  ==================  ==================  ==================

The only failing item is ``fail cell_area_um2: 12346 (at most 12330)`` of s29, shown as open because of its row in
signoff/pending (r36 gives the cause and the attempts). Every hold end keeps 9.6 ps or more at FF, the aim of the
ECO's 11.0 ps: the worst is 10.4 ps at pma_rx_data[228] in shift mode (s26). The faults check took 4,314 s of
the 25G grade's 90 minutes.

Mutants: the three-link levels leave the survivors of earlier releases (rtl/link_control.v:54,
rtl/rx_symbol_gearbox.v:66, rtl/tx_ingress.v:87). The two-link draw changed with the RTL and leaves six:
rtl/link_control.v:77, rtl/rx_symbol_gearbox.v:67, rtl/clock_divider.v:55, rtl/chien_forney.v:41,
rtl/codeword_lock.v:158 and rtl/detranscoder.v:36. On copies of the RTL with the change in every instance,
``make clock-checks`` fails on link_control.v:77 (``CLOCKS FAIL link 0 gated clock gclk_h changed to 0 while the
link is disabled``) and on clock_divider.v:55 (``CLOCKS FAIL clk_h_out rose 1 clk_f cycles after its previous
rise``), and the decode unit test passes on chien_forney.v:41: pair_index feeds only the last-pair compare, and
with bit 7 of its increment inverted it alternates between n + 1 and n + 1 with bit 7 inverted, which reads 263
exactly at pair 263. No better test was written for the other three in this work.

Views: ``make views`` wrote the hand-off views of each level (v07 adelboden_fec3_eco1, v08 adelboden_fec3_25g,
v09 adelboden_fec3, v10 adelboden_fec); timed alone they agree with the sign-off's worst slacks within 0.3 ps.
The LEF of each three-link level has the 964 pins of release 2.1's views with every pin block identical
(``make views-pins`` against the LEF written from release 2.1's layout rebuilt at ea6eef4).

Own checks
----------

On each layout: ``make xstate xstate-netlist scan-shift decode-test clock-checks clock-report vt-share
ci-floorplan relock-report``, and ``make -j 4 hold-run`` for the levels with the counter hold.

========================  ================  ================  ================  ================
check                     fec3_eco1         fec3              fec3_25g          fec
========================  ================  ================  ================  ================
four-state reset, RTL     XSTATE PASS       XSTATE PASS       XSTATE PASS       XSTATE PASS
four-state, final netlist XSTATE PASS       XSTATE PASS       XSTATE PASS       XSTATE PASS
scan shift                14,257 bits       14,260 bits       14,257 bits       16,535 bits
decode unit test          DECODE PASS       DECODE PASS       DECODE PASS       DECODE PASS
clock checks              3 of 3            3 of 3            3 of 3            3 of 3
clock report SS, FF       0 failures        0 failures        0 failures        0 failures
SLVT share                3.5%              3.6%              3.9%              3.0%
floorplan check           17 of 17          17 of 17          17 of 17          14 of 14
reset and relock report   100 rows, PASS    100 rows, PASS    100 rows, PASS    80 rows, PASS
hold run                  8 of 8                              8 of 8
========================  ================  ================  ================  ================

Not run
-------

The sign-off's release bars (``--release``) were not run on these layouts, and no release tag was made.
``make hold-report`` stops on adelboden_fec3's layout (r36). ``make signoff`` as one command was not run; its
parts were run level by level as above.
