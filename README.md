# Adelboden-FEC

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error correction for CPRI option-10 links of a
fronthaul chip, implemented as one flat block in ASAP7. Each link codes, scrambles, transcodes and RS-encodes the
framer's words towards the PMA. On the receive side it locks to the codewords, corrects up to seven symbols and
decodes back to framer words, at a fixed latency. The receive paths share one inversionless Berlekamp-Massey
solver in fixed slots. The block runs on clk_f (1,216.512 MHz) and on clk_h and clk_q, which clock gates divide
from it on the block. The number of links is the top parameter `LINKS`, with six 32x46 register-file macros per
link.

Three configurations of the same RTL are signed off. **Release 3.0** is `adelboden_fec3_25g`, the 25G speed grade of
the three-link block: the function of release 2.2 at 1,289.0625 MHz (clk_f 775.8 ps), on new base layers with the
outline and pin positions of release 2.1 and the same cycles at every port. **Release 2.2** is `adelboden_fec3`,
three links and 18 macros, the chip's block at 1,216.512 MHz: four of them serve the chip's twelve links. It is a
metal revision of **release 2.1**, which adds the counter hold register on 2.1's base layers. Releases 2.1 and 2.0
of the same level stay beside it, and **release 1.1** is `adelboden_fec`, two links and 12 macros, which stays
buildable beside them (`runs/r00_links.rst` gives the link counts' first syntheses).

![Release 3.0: the units of the 25G grade on its final layout, with the clock tree in white](doc/layout_units_fec3_25g.png)

## Release 3.0, the 25G speed grade

Release 3.0 is built from commit `4fb21bb` (tag `v3.0`). A chip variant runs its lanes at 25.78125 Gbit/s,
so clk_f is 775.8 ps, clk_h 1,551.6 ps and clk_q 3,103.2 ps, with the uncertainties and port budgets of the 24G
grade in picoseconds. The level `adelboden_fec3_25g` keeps the top module `adelboden_fec3` and is built with
`make finish LEVEL=adelboden_fec3_25g` into `build/adelboden_fec3_25g` from release 2.2's patched copy of the
sources, so its function is 2.2's and its RTL is unchanged: release 2.1's routed database timed at the new clocks
failed only six clk_f endpoints, by at most 6.5 ps (`runs/r33_wall.rst`), so no RTL change and no added cycle
was needed. The grade has its own constraints (`constraints/25g/`), flow settings (`flow/config_25g.mk`: an LVT
clock tree, which took clk_f insertion at SS from 362.9 to 273.6 ps, `runs/r34_grade_layouts.rst`) and pin
table (`flow/pins_fec3.tsv`, every pin placed before global placement at its position in release 2.1's routed
DEF). Its bench is release 2.2's patched bench at 100 fs time precision (`grade/tb_25g.patch`), since at 1 ps the
bench's cycle count drifts from a 387.9 ps half period. The whole sign-off of `adelboden_fec3_25g` gives
**SIGNOFF PASS** with its goals and 15 planted faults and records its figures (run s21), and `signoff run
--release` (run s22, on the layout rebuilt from `4fb21bb` with the same final DEF) gives SIGNOFF PASS with
nothing open: 30 passed, record 18 of 18, faults 15 of 15, goals 6 of 6. From the same commit release 2.1's and 2.2's final
DEFs equal those of r30 and s18, release 2.2's release run passes again (run s23), and the two-link and 2.1
netlists are byte for byte those built before (`runs/s21_release_3_0.rst`).

| target | limit | measured, release 3.0 (s21) | release 2.2 (s18) |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +41.8 ps, clk_h +52.4 ps, clk_q +219.7 ps (at 775.8 / 1,551.6 / 3,103.2 ps) | +40.4, +61.6, +256.2 ps at 822 ps |
| hold, func FF / shift FF | >= 0, aim 9.6 ps | +9.8 ps / +9.6 ps | +9.8 / +7.5 ps |
| insertion clk_f / clk_h / clk_q at SS | 350 / 420 / 420 ps; aim 330 ps | 273.6 / 280.7 / 267.7 ps | 326.4 / 322.4 / 326.3 ps |
| skew per clock, crossing skew at SS | 80 ps; aims 45 and 50 ps | 33.8 / 42.1 / 14.8 ps; 46.5 ps | 38.7 / 40.8 / 27.4 ps; 48.5 ps |
| SLVT share | 25% of cells | 4.2% of 81,368 (LVT 13.0%) | 3.8% of 80,032 |
| workload power at TT, IR drop | 70.91 mW, 3% | 66.17 mW, 0.67% | 64.12 mW, 0.61% |
| cell area, die | 12,950 um2, 30,852 um2 | 12,312.2 um2, 30,851.3 um2 | 12,217.6 um2, the same |
| pins | every pin at its v04 position | 962 signal pins from the table, LEF pin blocks equal to v04's (`make views-pins`) | |
| receive latency, codeword period | 100 and 264 cycles, spread 0 | 86, 264, 0 | 86, 264 |
| bench, coverage, mutants | 12 runs and the hold run; 90%; 26 of 30, 14 of 20 | 13 pass; 98.8% / 96.5%; 30 of 30, 17 of 20 | the same |
| hold run at gate level | passes | 4 of 4 on each of the synthesized and final netlists (`make hold-run`) | 4 of 4 on each |
| hold buffers | counted against 2.1's 952 | 980 | 952 |
| cells | ceiling 144,000 | 73,394 synthesized, 81,368 placed | 72,130, 80,032 |

## Release 2.2, a metal revision of release 2.1

Release 2.2 is built from commit `530dabf` (tag `v2.2`). It adds the counter hold register at address 0x06
(`doc/interface.rst`, section Counter hold) to release 2.1 in the masks V1 to M4 alone: 68 spare cells in 18 groups
make the register of each link, 147 nets change on M2 to M4, and every cell, the fill, the pins, the clock tree but
for three new sinks and every shape from V4 up stay as in release 2.1. The change is a patch of the RTL, the model
and the bench in `eco/`, applied to a copy in the build folder, the logic mapped onto 2.1's nets
(`eco/hold_logic.py`, the table `eco/hold_table.tsv`), and a scripted metal-only step that routes the table into
2.1's routed database with every other wire held (`eco/layout.mk`). `make finish LEVEL=adelboden_fec3_eco1`
rebuilds 2.1's database, which equals the one built from tag `v2.1` (`runs/r30_base_rebuild.rst`), and routes the
fix into it. The sign-off configuration `adelboden_fec3_eco1` takes 2.1's locked limits and goals, the frozen check
against 2.1's database and two faults of its own; it gives **SIGNOFF PASS** with its record (run s18), and
`signoff run --release` gives SIGNOFF PASS with nothing open (run s19). From the same commit release 2.1
(`adelboden_fec3`) passes its whole sign-off with its record check against s15 (run s20). The records are
`runs/r31_hold_mapping.rst`, `runs/r32_metal_fix_layout.rst` and `runs/s18_release_2_2.rst`.

| target | limit | measured, release 2.2 (s18) | release 2.1 (s15) |
|---|---|---|---|
| frozen base | no cell added, removed or moved; V4 to M7 unchanged | 0, 0, 0; V4 to M7 0 changes | |
| nets rerouted | at most the 147 counted before the run | 147 | |
| setup, func, SS, 5% OCV | >= 0 | clk_f +40.4 ps, clk_h +61.6 ps, clk_q +256.2 ps | +40.4, +83.8, +256.2 ps |
| hold, func FF / shift FF | >= 0 | +9.8 ps / +7.5 ps | +9.8 / +8.4 ps |
| new paths (`make eco-paths`) | >= 0 | setup +61.4 ps (SS), hold +33.4 ps (FF), hold flip-flops +58.2 ps | |
| insertion clk_f / clk_h / clk_q at SS | 350 / 420 / 420 ps | 326.4 / 322.4 / 326.3 ps | 326.4 / 322.3 / 326.3 ps |
| workload power at TT, IR drop | 66.92 mW, 3% | 64.12 mW, 0.61% | 64.11 mW, 0.61% |
| cell area, die | 12,330 um2, 30,852 um2 | 12,217.6 um2, 30,851.3 um2 | the same |
| receive latency, codeword period | 100, 264 cycles | 86, 264 | 86, 264 |
| bench, coverage, mutants | 13 runs; 90%; 26 of 30, 14 of 20 | 13 pass (gate level: 12 by sign-off, hold by hand); 98.8% / 96.5%; 30 of 30, 17 of 20 | 12 runs; 30, 18 |
| faults | caught | 15 of 15 (K6: a moved base cell fails frozen, an enable on its tie fails equiv) | 13 |
| stuck-at faults not covered by scan | counted | at most 5,244 behind the hold flip-flops | |

The views of release 2.2 are written by `make views LEVEL=adelboden_fec3_eco1` (run v05). Its picture, with the
spare cells in use and the changed nets, is `doc/layout_fec3_eco1.png`.

## Release 2.1, three links

Release 2.1 is built from commit `587b7bb` (tag `v2.1`); it is the base layers of release 2.2. Against release 2.0 it puts 1,485 held registers behind
57 clock gates of their own (RTL behind LINKS > 2, freeze at commit `a95d9ac`), places the clock tree's cells
inside the fences of their loads, pads each shared macro input net once for hold, and adds 120 spare groups for
fixes in the metal layers. From that commit `make finish LEVEL=adelboden_fec3` builds the layout, the whole
sign-off (`signoff`, version 1.6d) gives **SIGNOFF PASS** with the lock, the die area, cell area and power goals
and the 13 planted faults, and records its figures in `runs/signoff.csv` (run s15). `signoff run --release`
then gives SIGNOFF PASS with nothing open (run s16). The project's own checks pass on the same layout, and `make
views LEVEL=adelboden_fec3` writes the hand-off views (run v04). The record is `runs/s15_release_2_1.rst`, and the
chip's integration notes are `doc/integration.rst`.

| target (specification) | limit | measured, release 2.1 | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +40.4 ps, clk_h +83.8 ps, clk_q +256.2 ps | s15 slack, `make worst-paths` |
| hold, func, FF and SS | >= 0 | +9.8 ps (FF), +20.7 ps (SS) | s15, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +246.5 ps (SS), hold +8.4 ps (FF) | s15, sign-off slack |
| port budgets (pma 1,480 ps on clk_q, fr 820 ps on clk_h) | as set | met, port skew 21.6 ps | s15, sign-off sdc and clocks |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 326 / 322 / 326 ps (SS), 182 / 182 / 182 ps (FF) | `make clock-report`, s15 |
| skew per clock | 80 ps | 38.7 / 40.8 / 27.4 ps (SS), 33.9 / 23.5 / 28.5 ps (FF) | `make clock-report`, s15 |
| launch-to-capture skew per crossing | 80 ps | 48.5 ps worst (clk_f to clk_h, SS), 25.4 ps (FF) | `make clock-report`, s15 |
| SLVT share | 25% of cells | 3.8% of 80,032 | `make vt-share`, s15 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 0.61% (4.2 mV) | s15, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 86 in every bench run, and after 100 resets and relocks on the RTL and the final netlist | s15 bench, `make relock-report` (v04) |
| codeword period | 264 clk_f cycles | 264, largest interval on any link | s15, bench |
| outline (RTL freeze of 2.0) | die at most 30,852 um2 | 248.4 x 124.2 um, 30,851.3 um2 | s15, sign-off goals |
| cell area (2.0's figure) | at most 12,330 um2 | 12,217.6 um2, with 120 spare groups (110.2 um2) | s15, sign-off goals |
| workload power at TT (2.0's figure) | at most 66.92 mW | 64.11 mW, of which 29.79 mW the 18 macros | s15, sign-off goals, `make power-table` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | s15 |
| cells | ceiling 144,000 | 71,938 synthesized, 80,032 placed, 952 of them hold buffers | s15, `make hold-report` |
| scan | 16 chains | 889 or 890 flip-flops each, two lock-up latches | `make scan-shift`, s15 |

The clock report counts from the clk_f port without derates, with macro clock pins among the sinks. The macro
has a typical timing view only, so figures on macro paths are estimates. Every worst slack of release 2.0 is kept
within 5 ps or improved. The ECO holds each functional clock within 3 ps of release 2.0's setup slack, since the
reset broadcast from the divider is buffered anew in every layout.

The derivative holds the two-link top as `u_fec` with LINKS = 3 (`rtl/derivative/adelboden_fec3.v`) and is built
with `LEVEL=adelboden_fec3` into `build/adelboden_fec3`. At three links the solver registers the syndromes at its
input and the results at the far end, so the receive latency is 86 cycles (`runs/r21_derivative_paths.rst`,
review row D1), and the solver's cells hold a region in the middle of the die, with the stacks of links 0 and 1
west of it and link 2's above the notch (`runs/r22_derivative_first_pass.rst`).

## Release 2.0, three links

Release 2.0 is built from commit `915b795` (tag `v2.0`, runs s12 and s13, views v03, `runs/s12_release_2_0.rst`;
RTL freeze at commit `9af7d39`). Its figures: setup +24.0 / +87.3 / +259.1 ps on clk_f / clk_h / clk_q and +209.3
ps in shift mode at SS, hold +9.6 ps at FF, clk_f insertion 334 ps at SS, 12,329.2 um2 of cells, 66.91 mW,
1.22% of IR drop, 81,666 placed cells of which 1,327 hold buffers.

## Release 1.1, two links

Release 1.1 is built from commit `1dc9d7e` (tag `v1.1`). The whole sign-off gives **SIGNOFF PASS** on a clean
rebuild of commit `20d8c85` with its outline, cell area and power goals, the planted faults and the lock (run
s06, figures in `runs/signoff.csv`), and `signoff run --release` gives SIGNOFF PASS with nothing open (run s07).
Release 1.0 was built from commit `f7e661f` (tag `v1.0`, runs s04 and s05). RTL freeze of the two-link block is at
commit `2f0efdd`; release 1.1 changes no RTL.

| target (specification) | limit | measured, release 1.1 | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +30.7 ps, clk_h +96.8 ps, clk_q +282.7 ps | s06 slack, r20 |
| hold, func, FF and SS | >= 0 | +9.6 ps (FF), +19.9 ps (SS) | s06, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +254.4 ps (SS), hold +9.0 ps (FF) | s06, sign-off slack |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 283 / 285 / 289 ps (SS), 163 / 155 / 159 ps (FF) | `make clock-report`, s06 |
| launch-to-capture skew per crossing | 80 ps | 41.4 ps worst (clk_q to clk_f, SS), 20.3 ps (FF) | `make clock-report`, s06 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 0.90% (6.3 mV) | s06, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 70 in every bench run and after 80 resets and relocks | s06 bench, `make relock-report` (s07) |
| outline, cell area, workload power | 21,054 um2, 8,470 um2, 44.06 mW | 21,053.5 um2, 8,224.6 um2, 42.90 mW | s06, sign-off goals |
| cells | about 52,000 (ceiling 104,000) | 50,807 synthesized, 55,194 placed, 881 of them hold buffers | s06, `make hold-report` |

The two-link block built from release 2.1's commit is not release 1.1. Its netlist is that of release 2.0's
commit byte for byte and is proved equal to release 1.1's register by register (`make release-equivalence`), but
the solver's text of 2.0 makes synthesis write other gates than 1.1's, and its layout takes the flow of 2.1. It
passes the whole sign-off with its own goals, planted faults and the record check against 1.1 (run s17, not
recorded): setup +26.6 ps at SS, hold +10.0 ps at FF, 8,355.8 um2 of cells, 43.01 mW. Release 2.0's commit gave
less margin than 1.1 on clk_h, clk_q and in shift mode for reasons read in `runs/r23_two_link_margins.rst`.
Release 1.1 stays the two-link release.

## Status

Closed: the RTL at two and three links, the self-checking testbench (12 runs at either link count, all BENCH
PASS), coverage, mutants, equivalence of the placed netlist, the layout through GDS with a post-route ECO stage,
and the whole sign-off of both levels with their goals and the planted faults of the review findings
(`doc/design_review.rst`). The project's own checks pass on the release 2.1 layout: the four-state reset test
(`make xstate`), the scan shift through all 16 chains (`make scan-shift`), the decode unit test over every slot
phase (`make decode-test`), the clock checks from every divider state and on a disabled link (`make
clock-checks`), the clock report and the clock tree by segment at SS and FF (`make clock-report clock-segments`),
the SLVT share, the floorplan check with its spares item, the reset and relock report, the hold-buffer report,
the worst paths, power by group and the spare list. Release 2.2 adds the counter hold as a metal revision of 2.1
with the frozen check, the hold run, the logic check of its connection table against the patched RTL, and the
four-state reset test on its final netlist (`make xstate-netlist`); the same own checks pass on its layout.
Release 3.0 closes the 25G grade with no RTL change: the same own checks pass on its layout, the floorplan check
gains the pin-position item, `make hold-run` runs the hold run at gate level on the synthesized and final
netlists of releases 2.2 and 3.0, and `make views-pins` shows the LEF's pin blocks equal to release 2.1's.

Open:

- Release 3.0: rtl/tx_ingress.v:87 (entry 3's write enable of the transmit reserve stuck at 1) survives the
  mutant draw. No bench test can show it at a port, since that entry is empty whenever it is written; `make
  reserve-proof` proves the module's outputs unchanged under the datapath reset's guard and fails on entry 2
  (`runs/r35_grade_verification.rst`). rtl/link_control.v:54 is caught only by `make clock-checks`, and
  rtl/rx_symbol_gearbox.v:66 is argued from the RTL alone.
- Release 3.0: the draw of the release run s22 left a fourth survivor, the patched link_registers.v:126 (the counter
  hold's write condition `take & write_hold` stuck at 0, link 2). The sign-off's mutants run the twelve design
  runs, which never write the hold register; the hold run, which checks that write with exact values, is not in
  the draw. No better test has been written for it yet.
- Release 3.0: the sign-off simulates the twelve design runs at gate level, not the hold run, which `make
  hold-run` covers outside it.
- Release 3.0: the grade's bench is its own copy at 100 fs time precision; the locked bench cannot run at
  775.8 ps, because its cycle count drifts from a clock whose half period it rounds (review row L6).
- Release 3.0: every clk_f crossing into clk_h and clk_q keeps one clk_f period, so the worst clk_h path is a
  crossing with 52.4 ps at SS (61.6 ps in release 2.2 at 822 ps).
- Release 2.2: the worst hold in shift mode at FF is 7.5 ps, at the input port fr_tx_valid[1] into link 1's
  in_valid, 2.1 ps under the aim of 9.6 ps; link 1's clk_h leaf, which gained the hold flip-flop, is the likely
  cause and was not traced (`runs/s18_release_2_2.rst`). Release 3.0 keeps 9.6 ps there.
- Release 2.2: the three hold flip-flops are in no scan chain and the test-mode net is out of their reach, so up
  to 5,244 stuck-at faults of the counter logic they feed are not covered by scan (`eco/scan_cover.py`, review
  row K5). Release 3.0 has the same logic in its base layers, synthesized from the patched RTL, and shares this.
- Release 2.2: near link 1's registers the column has few spare groups, so some of its cells stand 20 to 35 um
  away and clk_h keeps 61.6 ps of setup (83.8 in 2.1); one spare AOI22 has a pin the router cannot reach
  (`eco/spares_avoided.txt`). The metal-only step takes one tap a net and repairs only the bare-via line ends that
  its cuts leave; the rule check around the change finds the rest (`runs/e01_eco_route.rst`).

- The clock trunk ahead of the tree builder was built and set aside at the tree stage: four trunks came out later
  than the builder's own tree (`runs/r27_clock_trunk.rst`, review row E4). With the tree cells placed inside the
  fences of their loads, clk_f insertion is 326 ps at SS against 350 ps, 7 ps below release 2.0's, where the
  trunk aimed at about 300 ps; clk_q is 326 ps against the aim of 321.
- Release 2.1's north and south pins keep their edges, layers, order by link and counts, but their positions
  moved from release 2.0's with the new netlist, because the pin placer set them at the floorplan; clk_h_out,
  clk_q_out and the notch face pins stand where they stood. The chip takes them from the LEF of v04. Release 3.0
  places every pin at its v04 position from a table, so both grades share one LEF pin map.
- Release 2.1: the worst hold in shift mode at FF is 8.4 ps, at the input port pma_rx_data[131], 1.2 ps under
  release 2.0's 9.6 ps and under the aim of 9.6 ps for every endpoint other than the macro inputs. The sign-off times the
  shift-mode input ports from another reference register than the constraints that the ECO reads, whose timer
  read 9.8 ps there (`runs/s15_release_2_1.rst`).
- The macro inputs keep a median 30.9 ps of FF hold with their hold cells (308 of the 952 hold buffers) against an
  aim of 13 ps, because the extracted routes read about 10 ps more hold there than the global-route estimates and
  hold cells come in 6 to 8 ps steps (`runs/r28_macro_hold.rst`). Their FF figures rest on the typical-only
  macro view.
- Each link's north logic is left to the placer. Link 1's transmit chain stands east of the solver's region,
  about 180 um from its RS encoder. Three column floorplans were built and set aside: the rows west of the
  solver's region cannot hold two links' north logic in the locked outline, and the floorplan that moves the
  region to the foot of link 1's column takes clk_f to 397 ps and the cell area over its goal
  (`runs/r25_link_columns.rst`, review row F1). The floorplan check has no column item.
- The bench's twelve runs take 15 to 23 s at low load and reach about 37 s of the 40 s allowed on a loaded
  machine, since the design's evaluation is about 98% of their instructions (`runs/b02_bench_time.rst`, review
  row F4).
- The workload carries no errors, so most held registers load once a codeword rather than never; only the lock's
  hunt registers never load in it (`runs/r26_held_registers.rst`). No test shows at the ports the reset term of
  the solver's holding and result-stage gates, since a stale value after a link reset is overwritten before it
  is read.
- The R5 case of a locator of degree 8 cannot be built, because the result register holds eight coefficients;
  the solver marks a longer locator, and the unit test covers six such cases from the reference model.
- Two mutant survivors of the sign-off's draw at three links: rtl/link_control.v:54 is caught only by `make
  clock-checks`, because the sign-off bench sees the ports alone, and rtl/rx_symbol_gearbox.v:66 changes a
  register that no clk_h capture reads before it returns, so no port shows it (`runs/r26_held_registers.rst`).
- The planted fault of review row R2 (a weak clock gate on a macro clock pin) is caught by the project's clock
  report only; that of H1 (lock-up latches bypassed) by the floorplan check only.
- From 512 of the divider's power-up states clk_q_out rises once without clk_h_out before the first reset
  (`make clock-checks`); every state is cleared by the first release.
- The floorplan check reads the DEF, which carries no dont_touch marks, so it cannot see that the spare logic
  cells are dont_touch (`runs/r29_spare_cells.rst`).
- The timing models cover functional mode and relate every arc to clk_f (`doc/integration.rst`).
- The IR drop figure feeds the grid over the block's M6 pin shapes; the chip's own drop comes on top.

## Build and test

```
make ci        # what continuous integration runs for every level (.ci/run installs what it needs and calls it)
make finish    # synthesis, floorplan, placement, clock tree, routing, fill, ECO and GDS
make signoff   # the whole sign-off on the final layout, then the project's own checks
make views     # hand-off views in build/views (build/adelboden_fec3/views): GDS, LEF, SS and FF Liberty, netlist,
               # SPEF, the SDC of both modes, the clock report and the reset and relock report
make release-equivalence   # the two-link netlist against release 1.1's, register by register
make xstate scan-shift decode-test clock-checks clock-report vt-share relock-report   # the project's own checks
make hold-report worst-paths power-table clock-segments units-picture   # hold buffers by class, worst paths, power by group, clock tree by segment
make spare-list LEVEL=adelboden_fec3   # spare groups of the final layout by location and kind, for the integration notes
make finish LEVEL=adelboden_fec3_eco1  # release 2.1's database, then the metal fix of release 2.2 as the flow variant eco1
make signoff LEVEL=adelboden_fec3_eco1 # its whole sign-off and own checks (make xstate-netlist among them)
make eco-copy eco-table eco-paths eco-picture LEVEL=adelboden_fec3_eco1   # patched copy, table check, new paths, picture
make eco-layout-checks   # the metal-only step on its bad inputs
make finish LEVEL=adelboden_fec3_25g  # release 3.0, the 25G grade, from release 2.2's patched copy
make signoff LEVEL=adelboden_fec3_25g # its whole sign-off and own checks
make wall LEVEL=adelboden_fec3_25g    # release 2.1's routed database timed at the 25G clocks, by clock and path class
make hold-run LEVEL=adelboden_fec3_25g   # the hold run on the synthesized and final netlists (also for adelboden_fec3_eco1)
make views views-pins LEVEL=adelboden_fec3_25g   # its views, and their pin blocks against release 2.1's
make pin-table LEVEL=adelboden_fec3_25g   # the pin table written again from release 2.1's routed DEF and compared
make reserve-proof reserve-proof-bad      # the proof of the transmit reserve's surviving mutant, and its bad case
```

`LEVEL=adelboden_fec3_25g` selects release 3.0, built into `build/adelboden_fec3_25g` from release 2.2's patched
copy of the sources. `LEVEL=adelboden_fec3_eco1` selects release 2.2, built into `build/adelboden_fec3_eco1` on top of
`build/adelboden_fec3`. `LEVEL=adelboden_fec3` selects the derivative, built into `build/adelboden_fec3`; without a LEVEL `make finish`,
`make signoff` and `make views` take the three levels in turn, and every other target the two-link block in `build/`.

`make ci` first writes release 2.2's patched copy, which the 25G grade is built from. It then runs, for the three
levels side by side on four threads each, the sign-off's lock, design, bench, mutants and coverage checks
beside the flow through global placement, the placed design's constraint, macro and supply checks, the equivalence proof and its check on a
damaged copy, the early sign-off on the placed DEF, and the floorplan check, also on two damaged copies (three at
the 25G grade, whose pins must keep the positions of its pin table). Beside
them it runs the lock, design, bench and mutants checks on the patched copy. It ends with a
line `ci: N passed, M failed`.

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the step each
runs are listed in [tools/README.rst](tools/README.rst). `build/` is a link to a folder under `/var/cache` in a
working tree, and a plain folder in a fresh clone.

## Contents

| folder | what it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | reference model of the transmit and receive chain, and the vector generators |
| `rtl/` | the RTL, one module per file; `rtl/derivative/` the three-link top |
| `tb/` | the testbench, the four-state, scan and decode tests, and simulation models of the kit cells and macro |
| `tests/cases/` | generated vectors and the damaged inputs of the checks |
| `constraints/` | SDC for the func and shift modes; `constraints/25g/` those of the 25G grade |
| `flow/` | floorplan, power grid, scan, clock tree and repair hooks for the flow |
| `scripts/` | floorplan, placement, clock and threshold-voltage checks, hold, path and power reports |
| `signoff/` | sign-off configuration and the specification's limits of each level |
| `designs/` | the derivative's design files, of release 2.1, the metal revision and the 25G grade (the two-link block's is `design.json`) |
| `eco/` | the metal revision: patches of the RTL, model and bench, the logic and its connection table, the metal-only step |
| `grade/` | the 25G grade's patch of its bench copy |
| `runs/` | run table and records |
| `tools/` | tool bindings |
