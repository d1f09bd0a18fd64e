set_thread_count $::env(NUM_CORES)

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_dir $::env(ECO_REPORTS)

# every hold end must reach 9.6 ps at sign-off, and the router's timer read up to 1.4 ps more hold than
# sign-off's from the same parasitics on r14 (runs/r15_timing_agreement.rst), so hold repair aims 11.0 ps above
# the constraints; setup repair aims at 0, where the router read setup within 0.5 ps
set hold_margin 11.0
set setup_margin 0

# libraries of both corners; the macro has one typical view for both, read after the cells, whose first
# library sets the time unit
foreach process {SS FF} {
    set libraries($process) [glob $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${process}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_{L,R,SL}VT_${process}_nldm_220122.lib.gz]
    lappend libraries($process) {*}[glob $nldm/asap7sc7p5t_SEQ_{L,R,SL}VT_${process}_nldm_220123.lib]
    foreach library $libraries($process) {
        read_liberty $library
    }
    lappend libraries($process) $nldm/fakeregfile_32x46.lib
}
read_liberty $nldm/fakeregfile_32x46.lib
read_db $::env(STAGE_IN).odb
set_dont_use $::env(DONT_USE)

# both modes at both corners, as sign-off times them
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set scenes {func_SS func_FF shift_SS shift_FF}

# the routed stage's parasitics, extracted from its DEF as sign-off extracts them
read_spef -name routed $::env(SPEF_IN)
foreach scene $scenes {
    define_scene $scene -mode [lindex [split $scene _] 0] -liberty $libraries([lindex [split $scene _] 1]) -spef routed
}

# worst setup and hold of each scene, and the limit violations
proc scene_table {title} {
    global scenes
    set lines [list $title [format "%-10s %10s %8s %10s %8s" scene setup_ps failing hold_ps failing]]
    foreach scene $scenes {
        set row [list $scene]
        foreach delay {max min} {
            set worst 1e9
            foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
            set failing [llength [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -slack_max 0]]
            lappend row [format %.1f $worst] $failing
        }
        lappend lines [format "%-10s %10s %8s %10s %8s" {*}$row]
    }
    return [join $lines \n]
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set before [scene_table "before the ECO"]
puts $before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_4_eco_limits_before.rpt

# fillers come out for the repair and go back with the same masters afterwards
set fillers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers
set masters_before [cell_masters]

# slew and capacitance, then setup and hold in every scene; the new and moved cells' nets are routed incrementally
global_route -start_incremental
repair_design

# the three-link block's repair keeps each functional clock's worst setup slack of release 2.0 (run s12) within
# 3 ps, since the reset broadcast from the divider is buffered anew in every layout and took clk_q from 259 to
# 205 ps once; the repair sees a target as setup uncertainty of the functional mode, set back after it
proc func_setup_uncertainty {name offsets} {
    global report_dir
    set uncertainty {clk_f 25 clk_h 49 clk_q 99}
    set file [open $report_dir/5_4_eco_$name.sdc w]
    dict for {clock offset} $offsets {
        puts $file "set_clock_uncertainty -setup [expr {[dict get $uncertainty $clock] + $offset}] \[get_clocks $clock\]"
    }
    close $file
    read_sdc -mode func $report_dir/5_4_eco_$name.sdc
}
# a speed grade gives its own targets (ECO_SETUP_TARGETS), since the 24G grade's slack is out of its reach
if {[info exists ::env(ECO_SETUP_TARGETS)]} {
    set targets $::env(ECO_SETUP_TARGETS)
} else {
    set targets [dict get {adelboden_fec {} adelboden_fec3 {clk_f 21 clk_h 84 clk_q 256}} [[ord::get_db_block] getName]]
}
if {[llength $targets]} {
    func_setup_uncertainty targets $targets
    repair_timing -setup -setup_margin $setup_margin
    func_setup_uncertainty constraints [dict map {clock target} $targets {expr 0}]
}
repair_timing -setup -setup_margin $setup_margin
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/5_4_eco_drc.rpt

set drc_report [open $report_dir/5_4_eco_drc.rpt]
set router_faults [llength [regexp -all -inline -line {^violation type} [read $drc_report]]]
close $drc_report

filler_placement [dict keys $fillers]
global_connect
check_placement

set after [scene_table "after the repair, before extraction"]
puts $after

# what changed: added, removed and resized cells
set masters_after [cell_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $masters_after {
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $masters_before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized "$name [dict get $masters_before $name] $master"
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        lappend removed "$name $master"
    }
}

set report [open $report_dir/5_4_eco.rpt w]
puts $report "hold margin $hold_margin ps, setup margin $setup_margin ps, setup targets {$targets}\n"
puts $report "$before\n\n$after\n"
puts $report "cells added [llength $added], resized [llength $resized], removed [llength $removed]"
puts $report "router violations $router_faults\n"
foreach {title list} [list added $added resized $resized removed $removed] {
    puts $report "$title:"
    foreach line $list {
        puts $report "  $line"
    }
}
close $report

if {$router_faults > 0} {
    error "the ECO left $router_faults router violations"
}
write_db $::env(STAGE_OUT).odb
