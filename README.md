# Adelboden-FEC

Adelboden-FEC is the 64b/66b line coder and RS(528,514) forward error correction for CPRI option-10 links of a
fronthaul chip, implemented as one flat block in ASAP7. Each link codes, scrambles, transcodes and RS-encodes the
framer's words towards the PMA, and on the receive side locks to the codewords, corrects up to seven symbols and
decodes back to framer words. The receive paths share one Berlekamp-Massey solver. The block runs on clk_f
(1,216.512 MHz) and on clk_h and clk_q, which are divided from it on the block. The number of links is the top
parameter `LINKS`.

The specification and interface are in `doc/`, the reference model in `model/`, the RTL in `rtl/`, the testbench
in `tb/`, the constraints in `constraints/` and the layout scripts in `flow/`. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

## Tests

```
make ci
```

This is what continuous integration runs (`.ci/run` installs the packages it needs and calls it). It checks the
design and the testbench with the sign-off command, runs the reference model's self-tests, takes the flow through
global placement, checks the placed design's constraints, macros and supplies, proves the placed netlist equal to
the RTL, runs the early sign-off on the placed DEF, and holds the placed design to the floorplan and scan rules.
Every step writes under `build/ci/`.
