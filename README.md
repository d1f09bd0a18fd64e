# Adelboden-FEC

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error correction for CPRI option-10 links of a
fronthaul chip, implemented as one flat block, `adelboden_fec`, in ASAP7. Each link codes, scrambles, transcodes
and RS-encodes the framer's words towards the PMA. On the receive side it locks to the codewords, corrects up to
seven symbols and decodes back to framer words, at a fixed latency. The receive paths share one inversionless
Berlekamp-Massey solver in fixed slots. The block runs on clk_f (1,216.512 MHz) and on clk_h and clk_q, which
clock gates divide from it on the block. The number of links is the top parameter `LINKS`; the first synthesis
gave 50,618 cells at two links and 71,894 at three, against the plan's 52,000 at three, so the released block,
`adelboden_fec`, has two, with six 32x46 register-file macros per link (`runs/r00_links.rst`). The three-link
derivative `adelboden_fec3` is a second configuration of the same RTL, with 18 macros, so that four blocks serve
the chip's twelve links instead of six (section [Three-link derivative](#three-link-derivative)).

![Final layout of release 1.1, 205.2 x 102.6 um, with the notch at the southeast corner](doc/layout.png)

![The units of release 1.1 in colour, with the clock tree in white](doc/layout_units.png)

**Release 1.1** is built from commit `1dc9d7e` (tag `v1.1`). The whole sign-off (`signoff`, version 1.6d) gives
**SIGNOFF PASS** on a clean rebuild of commit `20d8c85`, with the outline, cell area and power goals, the planted
faults and the lock (run s06, figures recorded in `runs/signoff.csv`), and `signoff run --release` on 1.1 gives
SIGNOFF PASS with 30 checks passed, 13 planted faults caught and nothing open (run s07). Against release 1.0 it has
881 hold buffers instead of 3,705, 55,194 placed cells instead of 58,280, and 42.90 mW of workload power instead of
44.06, with every worst slack of 1.0 kept or improved (`runs/s06_signoff_record.rst`, `runs/r18_hold_recovery.rst`,
`runs/r19_power.rst`). **Release 1.0** was built from commit `f7e661f` (tag `v1.0`, runs s04 and s05). The figures
below come from s06 unless the table says otherwise.

| target (specification) | limit | measured, release 1.1 | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +30.7 ps, clk_h +96.8 ps, clk_q +282.7 ps | s06 slack, r20 |
| hold, func, FF and SS | >= 0 | +9.6 ps (FF), +19.9 ps (SS) | s06, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +254.4 ps (SS), hold +9.0 ps (FF) | s06, sign-off slack |
| port budgets (pma 1,480 ps on clk_q, fr 820 ps on clk_h) | as set | met, port skew 16.2 ps | s06, sign-off sdc and clocks |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 283 / 285 / 289 ps (SS), 163 / 155 / 159 ps (FF) | `make clock-report`, s06 |
| skew per clock | 80 ps | 16.1 / 20.6 / 15.7 ps (SS), 29.6 / 14.2 / 16.3 ps (FF) | `make clock-report`, s06 |
| launch-to-capture skew per crossing | 80 ps | 41.4 ps worst (clk_q to clk_f, SS), 20.3 ps (FF) | `make clock-report`, s06 |
| SLVT share | 25% of cells | 3.4% of 55,194 | `make vt-share`, s06 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 0.90% (6.3 mV) | s06, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 70 in every bench run, and after 80 resets and relocks on the RTL and the final netlist | s06 bench, `make relock-report` (s07) |
| codeword period | 264 clk_f cycles | 264, largest interval on any link | s06, bench |
| outline (RTL freeze) | die at most 21,054 um2 | 205.2 x 102.6 um, 21,053.5 um2 | s06, sign-off goals |
| cell area (release 1.0's figure) | at most 8,470 um2 | 8,224.6 um2 | s06, sign-off goals |
| workload power at TT (release 1.0's figure) | at most 44.06 mW | 42.90 mW | s06, sign-off goals, `runs/r19_power.rst` |
| utilization of the L-shaped core at the floorplan | 52% | 51.7% | floorplan check, s06 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | s06 |
| cells | about 52,000 (ceiling 104,000) | 50,807 synthesized, 55,194 placed, 881 of them hold buffers | s06, `make hold-report` |
| scan | 16 chains | 566 or 567 flip-flops each, two lock-up latches | `make scan-shift`, s06 |

The clock report counts from the clk_f port without derates, with macro clock pins among the sinks. The macro
has a typical timing view only, so figures on macro paths are estimates.

## Three-link derivative

![Final layout of the three-link derivative, 248.4 x 124.2 um](doc/layout_fec3.png)

`adelboden_fec3` holds the two-link top as `u_fec` with LINKS = 3 (`rtl/derivative/adelboden_fec3.v`) and is
built with `LEVEL=adelboden_fec3` into `build/adelboden_fec3`. Its first synthesis gave 72,004 cells. The placed
clk_f paths missed by 127 ps, every failing end in the solver array reached from a link's syndrome load, so at
three links only the solver registers the syndromes at its input and the results at the far end, and the receive
latency is 86 cycles instead of 84 (`runs/r21_derivative_paths.rst`, review row D1). The two-link netlist of
this commit is proved equal to release 1.1's register by register (`make release-equivalence`). The solver's
cells hold a region in the middle of the die, with the stacks of links 0 and 1 west of it and link 2's above the
notch. The first full pass (s08) failed the sign-off on clock slew at TT and the project's clock report on clk_f
insertion, both in link 2's south column; with the clock gates sized from ICGx4 up and leaves of 32 sinks the
layout was built again (`runs/r22_derivative_first_pass.rst`). RTL freeze of the derivative is at commit `9af7d39`.

The whole sign-off gives **SIGNOFF PASS** on the layout built from commit `ee2f4de` in a clean clone (run s10,
28 checks passed with the 13 planted faults, figures recorded in `runs/signoff.csv` and equal to those of the
first pass, s09), and the project's own checks pass on it (`runs/s10_rebuild_both_levels.rst`). `make views
LEVEL=adelboden_fec3` writes its hand-off views, which reproduce the sign-off's worst slacks within 0.05 ps
(`runs/v02_views_derivative.rst`). The derivative is not released, and its locked limits have no outline, cell
area or power goal yet. Figures come from s10 and the project's reports on the same layout.

| target (specification) | limit | measured, adelboden_fec3 | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +24.0 ps, clk_h +87.3 ps, clk_q +259.1 ps | s10 slack, `make worst-paths` |
| hold, func, FF and SS | >= 0 | +9.6 ps (FF), +17.2 ps (SS) | s10, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +209.3 ps (SS), hold +9.6 ps (FF) | s10, sign-off slack |
| port budgets (pma 1,480 ps on clk_q, fr 820 ps on clk_h) | as set | met, port skew 24.5 ps | s10, sign-off sdc and clocks |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 334 / 326 / 321 ps (SS), 187 / 186 / 176 ps (FF) | `make clock-report`, s10 |
| skew per clock | 80 ps | 45.7 / 35.9 / 16.6 ps (SS), 37.1 / 25.2 / 17.7 ps (FF) | `make clock-report`, s10 |
| launch-to-capture skew per crossing | 80 ps | 46.2 ps worst (clk_h to clk_f, SS), 33.6 ps (FF) | `make clock-report`, s10 |
| SLVT share | 25% of cells | 4.4% of 81,666 | `make vt-share`, s10 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 1.22% (8.5 mV) | s10, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 86 in every bench run, and after 100 resets and relocks on the RTL and the final netlist | s10 bench, `make relock-report` (v02) |
| codeword period | 264 clk_f cycles | 264, largest interval on any link | s10, bench |
| outline | none locked yet | 248.4 x 124.2 um, 30,851 um2 | s10, `runs/r21_derivative_paths.rst` |
| utilization of the L-shaped core at the floorplan | 52% | 52.1% | floorplan check, s10 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | s10 |
| cells | ceiling 144,000 | 73,789 synthesized, 81,666 placed, 1,327 of them hold buffers | s10, `make hold-report` |
| workload power at TT | none locked yet | 66.91 mW, of which 29.79 mW the 18 macros | s10, sign-off power |
| scan | 16 chains | 889 or 890 flip-flops each, two lock-up latches | `make scan-shift`, s10 |

## Status

Closed: the RTL at two links, the self-checking testbench (12 runs, all BENCH PASS in about 25 s), coverage
(98.2% of lines, 96.6% of branches), mutants (27 of 30 caught in the draw over all modules against a bar of 26,
17 of 20 in control logic against 14), equivalence of the placed netlist, the layout through GDS with a post-route
ECO stage, and the whole sign-off with the outline, cell area and power goals and the planted faults of the
review findings (`doc/design_review.rst`). Release 1.1 recovered at their causes the hold buffers, area and power
that release 1.0's margins had cost (`runs/r17_hold_buffers.rst`, `runs/r18_hold_recovery.rst`): hold repair
aims 3 ps above the constraints before routing and 9.5 ps in the ECO on the extracted routes, the kit's hold
cells are allowed for hold repair, the 16 scan chains are of equal length with lock-up latches between clock
trees and are ordered after the tree by clock arrival, and scan flip-flops with wide slack are RVT. The project's
own checks pass on the s06 layout: the four-state reset test (`make xstate`), the scan shift through all 16
chains (`make scan-shift`), the decode unit test (`make decode-test`), the clock checks from every divider state
and on a disabled link (`make clock-checks`), the clock report at SS and FF, the SLVT share and the floorplan
check. `make views` writes the hand-off views and the reset and relock report.

RTL freeze is at commit `2f0efdd`; release 1.1 changes no RTL. The derivative's transport stages (commit
`9af7d39`) change the text of the solver and the buffer's read-back delay behind LINKS > 2 only; the two-link
netlist then has other cells (50,324 against 50,819) and the same registers, proved equal to release 1.1's by
`make release-equivalence`, and the two-link block rebuilt from commit `ee2f4de` passes the whole sign-off with
its goals and planted faults (run s11). Later RTL changes need a reason from a report, a
review finding or a failing test.

Open:

- The R5 case of a locator of degree 8 cannot be built, because the result register holds eight coefficients; the
  solver marks a longer locator, and the unit test covers six such cases from the reference model.
- Two mutant survivors of the sign-off's draw (rtl/clock_divider.v:55 and rtl/link_control.v:77) are caught only
  by `make clock-checks`, because the sign-off bench sees the ports alone; four more change no port in a run from
  reset (`runs/mutants.rst`).
- The planted fault of review row R2 (a weak clock gate on a macro clock pin) is caught by the project's clock
  report only; the sign-off clocks and electrical checks pass it. That of H1 (lock-up latches bypassed) is caught
  by the floorplan check only, since the scan shift test runs without delays.
- From 512 of the divider's power-up states clk_q_out rises once without clk_h_out before the first reset
  (`make clock-checks`); every state is cleared by the first release.
- The macro inputs end at a median 58 ps of hold with their hold cells, where they need about 14 ps; meeting their
  hold where the shared write data branches was not tried (`runs/r18_hold_recovery.rst`).
- The timing models cover functional mode, and relate every arc to clk_f (`doc/integration.rst`).
- The IR drop figure feeds the grid over the block's M6 pin shapes; the chip's own drop comes on top.
- The two-link block rebuilt from the derivative's commits passes the whole sign-off (s11) but keeps less margin
  than release 1.1 on clk_h (65.0 against 96.8 ps), clk_q (245.2 against 282.7 ps) and shift setup (163.9
  against 254.4 ps); its release stays release 1.1 from commit `1dc9d7e`.
- Derivative: link 1's transmit chain stands east of the solver region beside link 2's receive logic, 180 um from
  its RS encoder (90 ps of slack at placement); nothing bounds a link's north logic to a column
  (`runs/r21_derivative_paths.rst`). Its 1,327 hold buffers grow with the macro and port counts from the two-link block's (`runs/s10_rebuild_both_levels.rst`), and its macro inputs are over-padded as at two links.
- Derivative: the three-link bench takes 30 to 37 s of the 40 s that the sign-off allows for the twelve runs.
- Derivative: the outline goal on die area is not in its locked limits yet; the outline is 248.4 x 124.2 um,
  30,851 um2 (`runs/r21_derivative_paths.rst`).

## Build and test

```
make ci        # what continuous integration runs for both levels (.ci/run installs what it needs and calls it)
make finish    # synthesis, floorplan, placement, clock tree, routing, fill, ECO and GDS
make signoff   # the whole sign-off on the final layout, then the project's own checks
make views     # hand-off views in build/views (build/adelboden_fec3/views): GDS, LEF, SS and FF Liberty, netlist,
               # SPEF, the SDC of both modes, the clock report and the reset and relock report
make release-equivalence   # the two-link netlist against release 1.1's, register by register
make xstate scan-shift decode-test clock-checks clock-report vt-share relock-report   # the project's own checks
make hold-report worst-paths power-table units-picture   # hold buffers by class, worst paths, power by group
```

`LEVEL=adelboden_fec3` selects the derivative, built into `build/adelboden_fec3`; without it `make finish`,
`make signoff` and `make views` take both levels in turn, and every other target the two-link block in `build/`.

`make ci` runs, for both levels side by side, the sign-off's lock, design, bench, mutants and coverage checks
beside the flow through global placement, the placed design's constraint, macro and supply checks, the equivalence proof and its check on a
damaged copy, the early sign-off on the placed DEF, and the floorplan check, also on a damaged copy. It ends with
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
