# Adelboden-FEC

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error correction for CPRI option-10 links of a
fronthaul chip, implemented as one flat block, `adelboden_fec`, in ASAP7. Each link codes, scrambles, transcodes
and RS-encodes the framer's words towards the PMA. On the receive side it locks to the codewords, corrects up to
seven symbols and decodes back to framer words, at a fixed latency. The receive paths share one inversionless
Berlekamp-Massey solver in fixed slots. The block runs on clk_f (1,216.512 MHz) and on clk_h and clk_q, which
clock gates divide from it on the block. The number of links is the top parameter `LINKS`; the first synthesis
gave 50,618 cells at two links and 71,894 at three, against the plan's 52,000 at three, so it is 2, with six
32x46 register-file macros per link (`runs/r00_links.rst`).

![Final layout, 205.2 x 102.6 um, with the notch at the southeast corner](doc/layout.png)

The whole sign-off (`signoff`, version 1.6d) gives **SIGNOFF PASS** on a clean rebuild of commit `ca1898b`, ECO
stage included, with the outline goal and twelve planted faults of the review findings (run s04 in `runs/`, figures
recorded in `runs/signoff.csv`). **Release 1.0** is built from commit `f7e661f` (tag `v1.0`):
`signoff run --release` gives SIGNOFF PASS with 30 checks passed and nothing open (run s05), and `make views` wrote
its hand-off views. The figures below come from s04 unless the table says otherwise.

| target (specification) | limit | measured | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +17.1 ps, clk_h +86.8 ps, clk_q +179.5 ps | s04, sign-off slack |
| hold, func, FF and SS | >= 0 | +8.0 ps (FF), +18.4 ps (SS) | s04, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +187.9 ps (SS), hold +2.7 ps (FF) | s04, sign-off slack |
| port budgets (pma 1,480 ps on clk_q, fr 820 ps on clk_h) | as set | met, port skew 15.8 ps | s04, sign-off sdc and clocks |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 318 / 308 / 314 ps (SS), 174 / 170 / 174 ps (FF) | `make clock-report`, s04 |
| skew per clock | 80 ps | 23.4 / 21.0 / 16.4 ps (SS) | `make clock-report`, s04 |
| launch-to-capture skew per crossing | 80 ps | 40.9 ps worst (clk_f to clk_h, SS), 19.6 ps (FF) | `make clock-report`, s04 |
| SLVT share | 25% of cells | 1.8% of 58,280 | `make vt-share`, s04 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 0.81% (5.7 mV) | s04, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 70 in every bench run, and after 80 resets and relocks on the RTL and the final netlist | s04 bench, `make relock-report` |
| codeword period | 264 clk_f cycles | 264, largest interval on any link | s04, bench |
| outline (RTL freeze) | die at most 21,054 um2 | 205.2 x 102.6 um, 21,053.5 um2 | s04, sign-off goals |
| utilization of the L-shaped core at the floorplan | 52% | 51.7% | floorplan check, s04 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | s04 |
| cells | about 52,000 (ceiling 104,000) | 50,807 synthesized, 58,280 placed with hold buffers | s04 |
| placed timing, SS, ideal clocks (within 5% of each period) | -41 / -82 / -164 ps | +22.7 / +79.2 / +296.6 ps | r14, flow report after placement |

The clock report counts from the clk_f port without derates, with macro clock pins among the sinks. The macro
has a typical timing view only, so figures on macro paths are estimates.

## Status

Closed: the RTL at two links, the self-checking testbench (12 runs, all BENCH PASS in about 25 s), coverage
(98.2% of lines, 96.6% of branches), mutants (27 of 30 caught in the draw over all modules against a bar of 26,
17 of 20 in control logic against 14), equivalence of the placed netlist, the layout through GDS with a post-route
ECO stage, and the whole sign-off with the outline goal and the planted faults of twelve review findings
(`doc/design_review.rst`). The flow's own timing of the routed stages agrees with the sign-off's within 5 ps
except on port hold paths, where it is the more pessimistic (`runs/r15_timing_agreement.rst`). The project's own
checks pass on the s04 layout: the four-state reset test (`make xstate`), the scan shift through all 16 chains
(`make scan-shift`), the decode unit test (`make decode-test`), the clock checks from every divider state and on
a disabled link (`make clock-checks`), the clock report at SS and FF, the SLVT share and the floorplan check.
`make views` writes the hand-off views, which reproduce the sign-off's worst slacks in OpenSTA from the views
alone, and the reset and relock report (`runs/v01_views.rst`, `runs/h01_relock.rst`).

RTL freeze is at commit `2f0efdd`. Later RTL changes need a reason from a report, a review finding or a failing
test.

Open:

- The R5 case of a locator of degree 8 cannot be built, because the result register holds eight coefficients; the
  solver marks a longer locator, and the unit test covers six such cases from the reference model.
- Two mutant survivors of the sign-off's draw (rtl/clock_divider.v:55 and rtl/link_control.v:77) are caught only
  by `make clock-checks`, because the sign-off bench sees the ports alone; four more change no port in a run from
  reset (`runs/mutants.rst`).
- The planted fault of review row R2 (a weak clock gate on a macro clock pin) is caught by the project's clock
  report only; the sign-off clocks and electrical checks pass it.
- From 512 of the divider's power-up states clk_q_out rises once without clk_h_out before the first reset
  (`make clock-checks`); every state is cleared by the first release.
- The timing models cover functional mode, and relate every arc to clk_f (`doc/integration.rst`).
- The IR drop figure feeds the grid over the block's M6 pin shapes; the chip's own drop comes on top.

## Build and test

```
make ci        # what continuous integration runs (.ci/run installs what it needs and calls it)
make finish    # synthesis, floorplan, placement, clock tree, routing, fill, ECO and GDS into build/
make signoff   # the whole sign-off on the final layout, then the project's own checks
make views     # hand-off views in build/views: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of both modes,
               # the clock report and the reset and relock report
make xstate scan-shift decode-test clock-checks clock-report vt-share relock-report   # the project's own checks
```

`make ci` runs the sign-off's lock, design, bench, mutants and coverage checks beside the flow through global
placement, the placed design's constraint, macro and supply checks, the equivalence proof and its check on a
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
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the four-state, scan and decode tests, and simulation models of the kit cells and macro |
| `tests/cases/` | generated vectors and the damaged inputs of the checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | floorplan, power grid, scan, clock tree and repair hooks for the flow |
| `scripts/` | floorplan, placement, clock and threshold-voltage checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
| `tools/` | tool bindings |
