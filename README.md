# Adelboden-FEC

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error correction for CPRI option-10 links of a
fronthaul chip, implemented as one flat block in ASAP7. Each link codes, scrambles, transcodes and RS-encodes the
framer's words towards the PMA. On the receive side it locks to the codewords, corrects up to seven symbols and
decodes back to framer words, at a fixed latency. The receive paths share one inversionless Berlekamp-Massey
solver in fixed slots. The block runs on clk_f (1,216.512 MHz) and on clk_h and clk_q, which clock gates divide
from it on the block. The number of links is the top parameter `LINKS`, with six 32x46 register-file macros per
link.

Four levels are built from one commit, each laid out from its own synthesized netlist:

| level | what it is | links, macros | clk_f |
|---|---|---|---|
| `adelboden_fec3_eco1` | the chip's block: three links with the counter hold register (function of release 2.2) | 3, 18 | 1,216.512 MHz |
| `adelboden_fec3` | three links without the counter hold (function of release 2.1) | 3, 18 | 1,216.512 MHz |
| `adelboden_fec3_25g` | the 25G speed grade of the chip's block (function of release 3.0) | 3, 18 | 1,289.0625 MHz |
| `adelboden_fec` | the released two-link block | 2, 12 | 1,216.512 MHz |

The chip places four three-link blocks for its twelve links. All three-link levels share the outline
(248.4 x 124.2 um) and the pin positions of release 2.1, and every level has the same cycles at its ports as its
release. This commit lays out every level again with the corrected receive verdict: a codeword is correctable
only when the Berlekamp-Massey register length L is at most 7, the degree of Lambda equals L and the Chien search
finds L roots (`doc/interface.rst`, section Correction and counters; `runs/r36_verdict_layouts.rst`).

![adelboden_fec3_eco1: the units on the final layout, with the clock tree in white](doc/layout_units_fec3_eco1.png)

## Status

The figures below come from the layouts built from commit `202674f`, each signed off whole with `signoff run ...
--record` and checked with the project's own checks of `make signoff` (runs s30 to s33,
`runs/r37_clock_tree_evened.rst`). Later commits change documents, run records, pictures, `runs/signoff.csv`,
and where the clock tree hook takes its command from; a clean clone of the later commit rebuilds every level's
final DEF byte for byte. Every level gives **SIGNOFF PASS** and passes the project's own checks, so the design is
signed off at every level. The hunt test (`make hunt-test`), which joined the own checks after those runs, passes
at every level on the RTL of this commit and fails at every level on a copy whose candidate order wraps late
(run b03, `runs/b03_hunt_order.rst`).

| target (specification) | limit | adelboden_fec3_eco1 | adelboden_fec3 | adelboden_fec3_25g | adelboden_fec |
|---|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (s32) | SIGNOFF PASS, 29 checks (s30) | SIGNOFF PASS, 29 checks (s33) | SIGNOFF PASS, 29 checks (s31) |
| setup, worst, SS, 5% OCV | >= 0 | +38.8 ps (clk_f; by the views clk_h +88.2, clk_q +274.5) | +34.6 ps (clk_f; by the views clk_h +98.6, clk_q +254.7) | +35.1 ps at 775.8 ps (clk_f; by the views clk_h +56.9, clk_q +220.3) | +32.2 ps (clk_f; by the views clk_h +60.4, clk_q +210.7) |
| hold at FF, func / shift | >= 0, aim 9.6 ps | +10.8 / +10.8 ps | +11.1 / +11.1 ps | +11.0 / +11.0 ps | +11.1 / +11.1 ps |
| insertion clk_f / clk_h / clk_q at SS | 350 / 420 / 420 ps | 343.4 / 320.4 / 312.7 ps | 317.0 / 313.4 / 284.8 ps | 283.7 / 277.0 / 273.8 ps | 279.5 / 264.5 / 263.0 ps |
| skew per clock; worst crossing, SS | 80 ps; 80 ps | 66.0 / 40.1 / 17.5 ps; 39.8 ps | 68.8 / 51.6 / 18.6 ps; 49.3 ps | 38.3 / 36.6 / 14.2 ps; 36.3 ps | 35.6 / 36.4 / 17.4 ps; 51.9 ps |
| SLVT share | 25% of cells | 4.8% of 81,030 | 4.4% of 81,179 | 3.9% of 81,526 | 2.6% of 56,194 |
| workload power at TT; static IR drop | goal; 3% | 64.42 mW; 0.62% | 64.69 mW; 0.52% | 66.40 mW; 0.67% | 43.12 mW; 0.81% |
| cell area | goal | 12,310 um2 | 12,301 um2 | 12,347 um2 | 8,371 um2 |
| receive latency, codeword period | 100 cycles, identical; 264 | 86, 264, spread 0 | 86, 264, spread 0 | 86, 264, spread 0 | 70, 264, spread 0 |
| bench; coverage lines / branches | all runs pass; 90% | 15 of 15, at gate level 24 of 24; 98.8% / 96.5% | 15 of 15, at gate level 24 of 24; 98.8% / 96.5% | 15 of 15, at gate level 24 of 24; 98.8% / 96.5% | 15 of 15, at gate level 24 of 24; 98.2% / 96.4% |
| mutants all / control; planted faults | 85%, 70%; caught | 30 of 30, 17 of 20; 14 of 14 | 30 of 30, 17 of 20; 13 of 13 | 30 of 30, 17 of 20; 15 of 15 | 28 of 30, 17 of 20; 13 of 13 |
| project's own checks (`make signoff`) | pass | pass; hold run 8 of 8 | pass | pass; hold run 8 of 8 | pass |

Goals: cell area at most 12,330 um2 for the three-link levels at 1,216.512 MHz, 12,950 um2 at the 25G grade and
8,470 um2 for two links; workload power at most 66.92, 70.91 and 44.06 mW. Setup and hold are the sign-off's
worst slack over every clock; insertion, skew and crossing skew come from `make clock-report`, which counts from
the clk_f pin without derates. The macro has a typical timing view only, so figures on macro paths are
estimates. Sign-off figures are recorded in `runs/signoff.csv`; the runs are listed in `runs/runs.csv`.

Open:

- `adelboden_fec3_eco1` reaches 343.4 ps of clk_f insertion at SS, inside the 350 ps limit but above the 330 ps
  aimed at. The tree is evened out after the tree builder (flow/cts_repair.tcl), which keeps the crossings
  within 52 ps but lets the skew within clk_f reach 68.8 ps at adelboden_fec3, inside the 80 ps limit.
- The same three mutants of the sign-off's draw survive at every three-link level: rtl/link_control.v:54 (gate
  enable set while stopped) is caught only by `make clock-checks`; rtl/rx_symbol_gearbox.v:66 (gb_deliver
  inverted) turns back before every clk_h edge that reads it, which is argued from the RTL alone; and
  rtl/tx_ingress.v:87 (entry 3's write enable of the transmit reserve stuck at 1) writes only an empty entry,
  which `make reserve-proof` proves harmless and no bench test can show (`runs/r35_grade_verification.rst`).
  Release 3.0's release run drew a fourth, the patched link_registers.v:126 (the counter hold's write condition
  stuck at 0 on link 2), which the twelve design runs cannot catch, since they never write the hold register; no
  better test has been written for it.
- The sign-off simulates the twelve design runs at gate level, not the hold run, which `make hold-run` runs on
  the synthesized and final netlists outside it.
- The 25G grade's bench is its own copy at 100 fs time precision, because the locked bench cannot run at
  775.8 ps: its cycle count drifts from a clock whose half period it rounds (review row L6).
- At two links the sign-off's draw leaves five survivors. rtl/link_control.v:77 (enable_f inverted in link 1's
  gate enable) is caught by `make clock-checks` (disabled_gates fails on a copy with the change).
  rtl/chien_forney.v:41 (bit 7 of pair_index's increment inverted) changes no port: pair_index feeds only the
  last-pair compare, and it then alternates between n + 1 and n + 1 with bit 7 inverted, so it still reads 263
  exactly at pair 263 (the decode test passes on the changed copy). rtl/rx_symbol_gearbox.v:67 (gb_deliver's
  clk_h edge term inverted), rtl/codeword_lock.v:158 (bit 0 of queue_read after a loss inverted) and
  rtl/detranscoder.v:36 (~gb_first stuck at 1 in emit) have no better test yet. The draw passes its bars (28 of
  30 and 17 of 20).
- The hunt test runs on the RTL only, and outside the sign-off's bench, whose 40 s allow no hunt through every
  alignment (about a minute in Verilator), so the sign-off's mutant draw does not use it.
- The hand-off views of this commit's layouts are written by `make views` (runs v11 to v14). The integration
  notes give their figures in section Layouts; the sections after it describe release 2.1's layout (s15, v04),
  whose pins every three-link level keeps.
- Earlier items that still hold: the clock trunk ahead of the tree builder was set aside (review row E4); each
  link's north logic is left to the placer, and link 1's transmit chain stands east of the solver's region
  (row F1); the bench's twelve runs take up to about 37 s of the 40 s allowed on a loaded machine (row F4); the
  workload carries no errors, so most held registers load once a codeword; the planted faults R2 and H1 are caught
  by the project's clock report and floorplan check only; from 512 of the divider's power-up states clk_q_out
  rises once without clk_h_out before the first reset; the floorplan check cannot see that the spare cells are
  dont_touch; the timing models cover functional mode only; and the IR drop figure feeds the grid over the
  block's M6 pin shapes, so the chip's own drop comes on top.

## Earlier releases

| release | level | commit (tag) | record |
|---|---|---|---|
| 3.0 | `adelboden_fec3_25g` | `4fb21bb` (`v3.0`) | `runs/s21_release_3_0.rst` |
| 2.2 | `adelboden_fec3_eco1`, a metal revision of 2.1 | `530dabf` (`v2.2`) | `runs/s18_release_2_2.rst` |
| 2.1 | `adelboden_fec3` | `587b7bb` (`v2.1`) | `runs/s15_release_2_1.rst` |
| 2.0 | `adelboden_fec3` | `915b795` (`v2.0`) | `runs/s12_release_2_0.rst` |
| 1.1 | `adelboden_fec` | `1dc9d7e` (`v1.1`) | `runs/s06_signoff_record.rst`, `runs/s07_release.rst` |
| 1.0 | `adelboden_fec` | `f7e661f` (`v1.0`) | `runs/s04_signoff_record.rst`, `runs/s05_release.rst` |

Each of these carries the receive verdict that this commit corrects. Release 2.2 was built as a change in the
masks V1 to M4 on release 2.1's routed database. Its scripts stay in `eco/` (`eco/metal.mk` with
`eco/layout.mk`, `eco/hold_logic.py`, `eco/hold_table.tsv` and the Python steps beside them) and its
configuration in `eco/adelboden_fec3_eco1_metal.toml`, outside the build and CI: they run at commit `ea6eef4`,
where `make finish LEVEL=adelboden_fec3_eco1` rebuilds release 2.1 and the metal fix with the same final DEFs as
before, and with `eco/adelboden_fec3_eco1_metal.toml` copied over `signoff/adelboden_fec3_eco1.toml` the whole
sign-off, whose frozen check excepts only the three hold flip-flops, gives SIGNOFF PASS (run s25).

## Build and test

```
make ci        # what continuous integration runs for every level (.ci/run installs what it needs and calls it)
make finish    # every level: synthesis, floorplan, placement, clock tree, routing, fill, ECO and GDS
make signoff   # every level: finish, the whole sign-off, then the project's own checks
make views     # hand-off views of every level in its build folder: GDS, LEF, SS and FF Liberty, netlist, SPEF,
               # the SDC of both modes, the clock report and the reset and relock report
make xstate xstate-netlist scan-shift decode-test clock-checks clock-report vt-share ci-floorplan relock-report
make hunt-test hunt-test-bad             # the hunt through every alignment, on the RTL and on a copy that wraps late
make hold-run LEVEL=adelboden_fec3_eco1   # the counter hold run on the synthesized and final netlists (also 25G)
make hold-report worst-paths power-table clock-segments units-picture spare-list   # reports of the layout
make release-equivalence   # the two-link netlist against release 1.1's, register by register
make wall LEVEL=adelboden_fec3_25g        # release 2.1's routed database timed at the 25G clocks
make views-pins LEVEL=adelboden_fec3_25g  # the LEF's pin blocks against those of adelboden_fec3's views
make pin-table LEVEL=adelboden_fec3_25g   # the pin table written again from adelboden_fec3's routed DEF and compared
make reserve-proof reserve-proof-bad      # the proof of the transmit reserve's surviving mutant, and its bad case
```

Without a LEVEL, `make finish`, `make signoff` and `make views` take `adelboden_fec`, `adelboden_fec3`,
`adelboden_fec3_eco1` and `adelboden_fec3_25g` in turn, and every other target takes the two-link block in
`build/`. `LEVEL=adelboden_fec3` builds into `build/adelboden_fec3`, and so on. `make signoff` runs, for each
level, the whole sign-off and then the four-state reset test on the RTL and on the final netlist, the scan shift
through every chain, the decode unit test, the clock checks, the clock report, the SLVT share, the floorplan
check, the reset and relock report, the hunt test and, for the levels with the counter hold, the hold run. Release 2.2's patched
copy of the sources (`eco/`: the counter hold as patches of the RTL, the model and the bench) is written into
`build/adelboden_fec3_eco1/patched`, and the 25G grade builds from it with its own constraints
(`constraints/25g/`), flow settings (`flow/config_25g.mk`) and bench copy (`grade/tb_25g.patch`).

`make ci` writes the patched copy, then runs the four levels side by side on four threads each: the sign-off's
lock, design, bench, mutants and coverage checks beside the flow through global placement, the placed design's
constraint, macro and supply checks, the equivalence proof and its check on a damaged copy, the early sign-off
on the placed DEF, the floorplan check, also on damaged copies, and the hunt test with its check on a copy of
the RTL whose candidate order wraps late. It ends with a line `ci: N passed, M failed`.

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
| `designs/` | the three-link levels' design files (the two-link block's is `design.json`) |
| `eco/` | release 2.2's patches of the RTL, model and bench, and its metal-only scripts, outside the build |
| `grade/` | the 25G grade's patch of its bench copy |
| `runs/` | run table and records |
| `tools/` | tool bindings |
