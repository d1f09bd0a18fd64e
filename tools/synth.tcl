# usage: gatesyn tools/synth.tcl NETLIST REPORT_DIR, with the SYNTH_* variables of tools/tools.mk
lassign $argv netlist reports
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries: main threshold voltage first, macro last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay one to one with the RTL, storing the RTL's polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# layout estimate figures of the level, which replace the tool's defaults
if {$::env(SYNTH_ESTIMATE) ne ""} {
    set_layout_estimate -figures $::env(SYNTH_ESTIMATE)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks > $reports/worst_path.txt

write_netlist $netlist
