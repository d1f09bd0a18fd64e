# Adelboden-FEC

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error correction for CPRI option-10 links of a
fronthaul chip, implemented as one flat block in ASAP7. Each link codes, scrambles, transcodes and RS-encodes the
framer's words towards the PMA. On the receive side it locks to the codewords, corrects up to seven symbols and
decodes back to framer words, at a fixed latency. The receive paths share one inversionless Berlekamp-Massey
solver in fixed slots. The block runs on clk_f (1,216.512 MHz) and on clk_h and clk_q, which clock gates divide
from it on the block. The number of links is the top parameter `LINKS`, with six 32x46 register-file macros per
link.

Two configurations of the same RTL are signed off. **Release 2.0** is `adelboden_fec3`, three links and 18
macros, the chip's block: four of them serve the chip's twelve links. **Release 1.1** is `adelboden_fec`, two
links and 12 macros, which stays buildable beside it (`runs/r00_links.rst` gives the link counts' first
syntheses).

![Final layout of release 2.0, 248.4 x 124.2 um, with the notch at the southeast corner](doc/layout_fec3.png)

## Release 2.0, three links

Release 2.0 is built from commit `915b795` (tag `v2.0`). From that commit `make finish
LEVEL=adelboden_fec3` rebuilds the layout of s10 exactly, and the whole sign-off (`signoff`, version 1.6d) gives
**SIGNOFF PASS** with the lock, the die area, cell area and power goals and the 13 planted faults, and records
its figures in `runs/signoff.csv` (run s12). `signoff run --release` then gives SIGNOFF PASS with nothing open
(run s13). The project's own checks pass on the same layout, and `make views LEVEL=adelboden_fec3` writes the
hand-off views, which reproduce the sign-off's worst slacks (run v03). RTL freeze of this configuration is at
commit `9af7d39`. The chip's integration notes are `doc/integration.rst`.

| target (specification) | limit | measured, release 2.0 | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +24.0 ps, clk_h +87.3 ps, clk_q +259.1 ps | s12 slack, `make worst-paths` |
| hold, func, FF and SS | >= 0 | +9.6 ps (FF), +17.2 ps (SS) | s12, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +209.3 ps (SS), hold +9.6 ps (FF) | s12, sign-off slack |
| port budgets (pma 1,480 ps on clk_q, fr 820 ps on clk_h) | as set | met, port skew 24.5 ps | s12, sign-off sdc and clocks |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 334 / 326 / 321 ps (SS), 187 / 186 / 176 ps (FF) | `make clock-report`, s12 |
| skew per clock | 80 ps | 45.7 / 35.9 / 16.6 ps (SS), 37.1 / 25.2 / 17.7 ps (FF) | `make clock-report`, s12 |
| launch-to-capture skew per crossing | 80 ps | 46.2 ps worst (clk_h to clk_f, SS), 33.6 ps (FF) | `make clock-report`, s12 |
| SLVT share | 25% of cells | 4.4% of 81,666 | `make vt-share`, s12 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 1.22% (8.5 mV) | s12, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 86 in every bench run, and after 100 resets and relocks on the RTL and the final netlist | s12 bench, `make relock-report` (v03) |
| codeword period | 264 clk_f cycles | 264, largest interval on any link | s12, bench |
| outline (RTL freeze) | die at most 30,852 um2 | 248.4 x 124.2 um, 30,851.3 um2 | s12, sign-off goals |
| cell area (s10's figure) | at most 12,330 um2 | 12,329.2 um2 | s12, sign-off goals |
| workload power at TT (s10's figure) | at most 66.92 mW | 66.91 mW, of which 29.79 mW the 18 macros | s12, sign-off goals |
| utilization of the L-shaped core at the floorplan | 52% | 52.1% | floorplan check, s12 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | s12 |
| cells | ceiling 144,000 | 73,789 synthesized, 81,666 placed, 1,327 of them hold buffers | s12, `make hold-report` |
| scan | 16 chains | 889 or 890 flip-flops each, two lock-up latches | `make scan-shift`, s12 |

The clock report counts from the clk_f port without derates, with macro clock pins among the sinks. The macro
has a typical timing view only, so figures on macro paths are estimates.

The derivative holds the two-link top as `u_fec` with LINKS = 3 (`rtl/derivative/adelboden_fec3.v`) and is built
with `LEVEL=adelboden_fec3` into `build/adelboden_fec3`. At three links the solver registers the syndromes at its
input and the results at the far end, so the receive latency is 86 cycles (`runs/r21_derivative_paths.rst`,
review row D1), and the solver's cells hold a region in the middle of the die, with the stacks of links 0 and 1
west of it and link 2's above the notch (`runs/r22_derivative_first_pass.rst`).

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

The two-link block built from release 2.0's commit is not release 1.1. Its netlist is proved equal to release
1.1's register by register (`make release-equivalence`), but the solver's new text makes synthesis write other
gates, and its layout passes the whole sign-off with its own goals and planted faults (run s14, not recorded) with
less margin: setup 33.0 / 65.0 / 245.2 ps on clk_f / clk_h / clk_q and 163.9 ps in shift mode, against 1.1's
30.7 / 96.8 / 282.7 and 254.4 ps. The tree stage's repair makes one clk_h chain RVT, the placer puts the roots
of link 0's reset tree 25 um further north, and the repair buffers link 1's reset fan-out under a shift bound
that it does not time (`runs/r23_two_link_margins.rst`). Release 1.1 stays the two-link release.

## Status

Closed: the RTL at two and three links, the self-checking testbench (12 runs at either link count, all BENCH
PASS), coverage, mutants, equivalence of the placed netlist, the layout through GDS with a post-route ECO stage,
and the whole sign-off of both levels with their goals and the planted faults of the review findings
(`doc/design_review.rst`). The project's own checks pass on the release 2.0 layout: the four-state reset test
(`make xstate`), the scan shift through all 16 chains (`make scan-shift`), the decode unit test over every slot
phase (`make decode-test`), the clock checks from every divider state and on a disabled link (`make
clock-checks`), the clock report and the clock tree by segment at SS and FF (`make clock-report clock-segments`),
the SLVT share, the floorplan check, the reset and relock report, the hold-buffer report, the worst paths and
power by group.

Open:

- Release 2.1 adds 120 spare groups for fixes in the metal layers (specification section Spare cells). With them
  the three-link layout is 12,421.2 um2 of cells against the goal of 12,330 um2 (`runs/r29_spare_cells.rst`),
  so the count must come down to what the RTL's clock gating frees. That layout has not been signed off.
- Each link's north logic is left to the placer. Link 1's transmit chain stands east of the solver's region,
  about 180 um from its RS encoder (90 ps of slack at placement). Three column floorplans were built and set
  aside: the rows west of the solver's region cannot hold two links' north logic in the locked outline, and the
  floorplan that moves the region to the foot of link 1's column takes clk_f to 397 ps and the cell area over
  its goal (`runs/r25_link_columns.rst`, review row F1). The floorplan check has no column item.
- clk_f insertion is 334 ps at SS against 350 ps. It is set by six to eight cells from the pin to every sink;
  the tree builder's settings do not lower it, and a trunk estimated at about 260 ps was not built
  (`runs/r24_clock_insertion.rst`, review row F2).
- The bench's twelve runs take 18 to 23 s at low load and reach about 37 s of the 40 s allowed on a loaded
  machine, since the design's evaluation is about 98% of their instructions (`runs/b02_bench_time.rst`, review
  row F4).
- The macro inputs end at a median 50 ps of hold with their hold cells in release 2.0 (617 of the 1,327 hold
  buffers). The flow now pads each shared macro input net once, by its worst pin. On the layout of r28 they end
  at a median 34.1 ps (479 of 1,227 hold buffers) against an aim of 13 ps, because the extracted routes read
  about 10 ps more hold there than the global-route estimates. That layout loses 5.5 ps of setup on clk_h and
  40.9 ps on clk_q to margin-only hold cells on crossings from clk_f at global route (`runs/r28_macro_hold.rst`).
- The R5 case of a locator of degree 8 cannot be built, because the result register holds eight coefficients;
  the solver marks a longer locator, and the unit test covers six such cases from the reference model.
- Two mutant survivors of the sign-off's draw (rtl/clock_divider.v:55 and rtl/link_control.v:77) are caught only
  by `make clock-checks`, because the sign-off bench sees the ports alone (`runs/mutants.rst`).
- The planted fault of review row R2 (a weak clock gate on a macro clock pin) is caught by the project's clock
  report only; that of H1 (lock-up latches bypassed) by the floorplan check only.
- From 512 of the divider's power-up states clk_q_out rises once without clk_h_out before the first reset
  (`make clock-checks`); every state is cleared by the first release.
- The timing models cover functional mode and relate every arc to clk_f (`doc/integration.rst`).
- The IR drop figure feeds the grid over the block's M6 pin shapes; the chip's own drop comes on top.

## Build and test

```
make ci        # what continuous integration runs for both levels (.ci/run installs what it needs and calls it)
make finish    # synthesis, floorplan, placement, clock tree, routing, fill, ECO and GDS
make signoff   # the whole sign-off on the final layout, then the project's own checks
make views     # hand-off views in build/views (build/adelboden_fec3/views): GDS, LEF, SS and FF Liberty, netlist,
               # SPEF, the SDC of both modes, the clock report and the reset and relock report
make release-equivalence   # the two-link netlist against release 1.1's, register by register
make xstate scan-shift decode-test clock-checks clock-report vt-share relock-report   # the project's own checks
make hold-report worst-paths power-table clock-segments units-picture   # hold buffers by class, worst paths, power by group, clock tree by segment
make spare-list LEVEL=adelboden_fec3   # spare groups of the final layout by location and kind, for the integration notes
```

`LEVEL=adelboden_fec3` selects the derivative, built into `build/adelboden_fec3`; without it `make finish`,
`make signoff` and `make views` take both levels in turn, and every other target the two-link block in `build/`.

`make ci` runs, for both levels side by side, the sign-off's lock, design, bench, mutants and coverage checks
beside the flow through global placement, the placed design's constraint, macro and supply checks, the equivalence proof and its check on a
damaged copy, the early sign-off on the placed DEF, and the floorplan check, also on two damaged copies. It ends with
a line `ci: N passed, M failed`.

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
| `constraints/` | SDC for the func and shift modes |
| `flow/` | floorplan, power grid, scan, clock tree and repair hooks for the flow |
| `scripts/` | floorplan, placement, clock and threshold-voltage checks, hold, path and power reports |
| `signoff/` | sign-off configuration and the specification's limits of each level |
| `designs/` | the derivative's design file (the two-link block's is `design.json`) |
| `runs/` | run table and records |
| `tools/` | tool bindings |
