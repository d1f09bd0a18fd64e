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

The whole sign-off (`signoff`, version 1.6d) gives **SIGNOFF PASS** on the layout built from commit `2f0efdd`
(run s02 in `runs/`), and again with the final testbench of commit `cee6427` (run s03, same figures). The figures
below come from those runs unless the table says otherwise.

| target (specification) | limit | measured | source |
|---|---|---|---|
| setup, func, SS, 5% OCV | >= 0 | clk_f +17.1 ps, clk_h +86.8 ps, clk_q +179.5 ps | s02, sign-off slack |
| hold, func, FF and SS | >= 0 | +8.0 ps (FF), +18.4 ps (SS) | s02, sign-off slack |
| setup and hold, shift at 4.0 ns | >= 0 | setup +187.9 ps (SS), hold +1.1 ps (FF) | s02, sign-off slack |
| port budgets (pma 1,480 ps on clk_q, fr 820 ps on clk_h) | as set | met, port skew 15.8 ps | s02, sign-off sdc and clocks |
| insertion delay clk_f / clk_h / clk_q | 350 / 420 / 420 ps | 318 / 305 / 312 ps (SS), 173 / 167 / 173 ps (FF) | `make clock-report`, r14 |
| skew per clock | 80 ps | 24.5 / 22.0 / 15.7 ps (SS) | `make clock-report`, r14 |
| launch-to-capture skew per crossing | 80 ps | 44.3 ps worst (clk_f to clk_h, SS), 21.0 ps (FF) | `make clock-report`, r14 |
| SLVT share | 25% of cells | 1.8% of 58,280 | `make vt-share`, r14 |
| static IR drop, each macro at 1.0 mW | 3% per rail | 0.81% (5.7 mV) | s02, sign-off ir |
| receive latency | 100 clk_f cycles, identical | 70 in every run, spread 0 | s02, bench |
| codeword period | 264 clk_f cycles | 264 | s02, bench |
| utilization of the L-shaped core at the floorplan | 52% | 51.7% | `make ci` floorplan check, r14 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | s02 |
| cells | about 52,000 (ceiling 104,000) | 50,807 synthesized, 58,280 placed with hold buffers | s02 |
| placed timing, SS, ideal clocks (within 5% of each period) | -41 / -82 / -164 ps | +22.7 / +79.2 / +296.6 ps | r14, flow report after placement |

The clock report counts from the clk_f port without derates, with macro clock pins among the sinks. The macro
has a typical timing view only, so figures on macro paths are estimates.

## Status

Closed: the RTL at two links, the self-checking testbench (12 runs, all BENCH PASS in about 25 s), coverage
(98.2% of lines, 96.6% of branches), mutants (27 of 30 caught in the draw over all modules against a bar of 26,
17 of 20 in control logic against 14; each survivor changes nothing at the ports in a run that starts from reset,
see `runs/mutants.rst`), equivalence of the placed netlist, the
layout through GDS, and the whole sign-off. The project's own checks pass on the r14 layout: the four-state reset
test (`make xstate`), the scan shift through all 16 chains (`make scan-shift`), the decode unit test
(`make decode-test`), the clock report at SS and FF and the SLVT share.

RTL freeze is at commit `2f0efdd`. Later RTL changes need a reason from a report, a review finding or a failing
test.

Open:

- The R5 case of a locator of degree 8 cannot be built, because the result register holds eight coefficients; the
  solver marks a longer locator, and the unit test covers six such cases from the reference model.
- No ECO stage was needed: the routed layout met every check, so `flow/` has no ECO script yet.
- The IR drop figure feeds the grid over the block's M6 pin shapes; the chip's own drop comes on top.

## Build and test

```
make ci        # what continuous integration runs (.ci/run installs what it needs and calls it)
make finish    # synthesis, floorplan, placement, clock tree, routing, fill and GDS into build/
make signoff   # the whole sign-off on the final layout, then the project's own checks
make views     # hand-off views in build/views: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of both modes
make xstate scan-shift decode-test clock-report vt-share   # the project's own checks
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
