include = ["signoff/adelboden_fec3.limits.toml", "signoff/adelboden_fec3.setup.toml"]
design = "designs/adelboden_fec3_eco1.json"

# release 2.2: the three-link top with the counter hold (the patched copy of the sources), laid out with the
# outline and pin positions of release 2.1

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/adelboden_fec3_eco1/synth/adelboden_fec3.v"
def = "build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def"
gds = "build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.gds"

# the hold run of the patched bench; the twelve released runs are the design's own
[[extra_bench]]
top = "adelboden_fec_tb"
files = ["tb/models/*.v", "build/adelboden_fec3_eco1/patched/tb/adelboden_fec_tb.sv"]
defines = { LINKS = 3 }
plusargs = ["+test=hold"]

# design review faults of release 2.1 that apply to this level, each planted again in a copy of the project; the
# patched copy of the sources is written again in the copy, so an RTL fault reaches the patched design

# R1: the divider stops clk_h and clk_q while the block reset is held, so their registers see no edge in reset
[[fault]]
patch = "tests/cases/fault_R1_divider_stopped.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=resets"

# R2: in a damaged copy of the final DEF, the write clock gate of one macro is an ICGx1 that drives the macro
# pin with no tree buffer; the clock report at SS fails clk_h on parasitics extracted from the damaged copy
[[fault]]
name = "R2_weak_macro_clock_gate"
needs = ["build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def", "build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.spef"]
build = "python3 tests/cases/fault_R2_weak_macro_clock_gate.py build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def && DEF=build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def SPEF=build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.spef openroad -no_init -exit tests/cases/fault_extract_spef.tcl"
command = "make clock-report LEVEL=adelboden_fec3_eco1 FINAL_SPEF=build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.spef"
says = "FAIL clock clk_h"

# R5: the verdict comes from the locator degree, not the Chien root count
[[fault]]
patch = "tests/cases/fault_R5_degree_verdict.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=uncorrectable_a"

# R6: bit offset 0 selects the previous PMA word
[[fault]]
patch = "tests/cases/fault_R6_offset_zero.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=offsets"

# R7: a request is taken while a response is pending and overwrites it, planted in the RTL patch of the revision
[[fault]]
patch = "tests/cases/fault_R7_request_overrun_eco1.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=config"

# S1: a configuration request also enters the reserve and takes a line slot
[[fault]]
patch = "tests/cases/fault_S1_request_slot.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=hyperframe"

# S2: the count of nonzero received symbols is ignored, so an all-zero line gains and keeps lock
[[fault]]
patch = "tests/cases/fault_S2_zero_line_lock.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=zeroline"

# S3: a disabled link holds fr_tx_ready low, so the request that enables it cannot be taken
[[fault]]
patch = "tests/cases/fault_S3_disabled_ready.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=resets"

# S4: in a damaged copy of the final DEF, the block reset bypass takes the inverted rst_n pin in place of the
# last synchronizer stage
[[fault]]
name = "S4_raw_reset"
needs = ["build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def"]
build = "python3 tests/cases/fault_S4_raw_reset.py build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def"
fails = "crossings:reset/rst_n"

# S6: a one-cycle divider clear restarts the phase without parking the divided clocks
[[fault]]
patch = "tests/cases/fault_S6_divider_restart.patch"
build = "make eco-copy LEVEL=adelboden_fec3_eco1"
fails = "bench:run/test=resets"

# C1: no bypass of the holding register, so a load in the cycle before its slot waits a rotation; the decode
# unit test at three links, which drives all 42 slot phases, catches it
[[fault]]
patch = "tests/cases/fault_C1_no_slot_bypass.patch"
command = "make decode-verilator LEVEL=adelboden_fec3_eco1"
says = "DECODE FAIL cycle"

# G1: the reset synchronizer's test-mode bypass is a plain multiplexer, which synthesis merges into the
# divider's clear logic; the synthesized netlist stands in for the final DEF
[[fault]]
patch = "tests/cases/fault_G1_merged_bypass.patch"
needs = ["build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def"]
build = "make synth LEVEL=adelboden_fec3_eco1 SYNTH_THREADS=4 && TOP=adelboden_fec3 NETLIST=build/adelboden_fec3_eco1/synth/adelboden_fec3.v DEF=build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/6_final.def openroad -no_init -exit tests/cases/fault_netlist_def.tcl"
fails = "crossings:reset/rst_n"

# H1: in a damaged copy of the placed design, both lock-up latches are bypassed; the
# floorplan check, which requires the latch on the tree that the chain leaves, fails it
[[fault]]
name = "H1_no_lockup"
needs = ["build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/2_floorplan.def", "build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/3_place.def"]
build = "make floorplan-damage LEVEL=adelboden_fec3_eco1 CASE=tests/cases/bad_floorplan_no_lockup.tcl"
command = "make floorplan-check LEVEL=adelboden_fec3_eco1"
says = "without a lock-up latch"

# P1: one pin moved by four tracks along its edge in a damaged copy of the placed design; the floorplan check
# compares every pin with the pin table of release 2.1
[[fault]]
name = "P1_pin_moved"
needs = ["build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/2_floorplan.def", "build/adelboden_fec3_eco1/flow/results/asap7/adelboden_fec3/base/3_place.def"]
build = "make floorplan-damage LEVEL=adelboden_fec3_eco1 CASE=tests/cases/bad_floorplan_pin_moved.tcl"
command = "make floorplan-check LEVEL=adelboden_fec3_eco1"
says = "FAIL pins:"
