set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set process [dict get {slow SS fast FF} $corner]

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${process}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_{L,R,SL}VT_${process}_nldm_220122.lib.gz]
lappend libraries {*}[glob $nldm/asap7sc7p5t_SEQ_{L,R,SL}VT_${process}_nldm_220123.lib]
foreach library [lsort $libraries] {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(STAGE).odb

# after the tree the constraints count port budgets from the mean clock arrival
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# a routed stage is timed on the parasitics that OpenROAD's extractor wrote for it, as sign-off times it; the
# estimates take the platform's layer values
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "spef"} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -$parasitics
}

# register clocks of the mode
set clocks {}
foreach clock {clk_f clk_h clk_q} {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend clocks $clock
    }
}

puts "corner $corner, mode $mode, parasitics $parasitics, [expr {$tree ? {propagated} : {ideal}}] clocks"
puts [format "%-10s %10s %12s %8s %10s %12s %8s" clock setup_ps tns_ps failing hold_ps hold_tns_ps failing]
foreach clock $clocks {
    set row [list $clock]
    foreach delay {max min} {
        set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -slack_max 0]
        set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
        set total 0.0
        foreach end $ends {
            set total [expr {$total + [get_property $end slack]}]
        }
        lappend row [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        lappend row [format %.1f $total] [llength $ends]
    }
    puts [format "%-10s %10s %12s %8s %10s %12s %8s" {*}$row]
}
puts ""
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$tree} {
    puts ""
    report_clock_latency
    report_clock_skew -setup
    report_clock_skew -hold

    # macro clock pins against the registers of their buffer
    puts [format "%-60s %8s %8s %8s" "clock pin" early_ps late_ps slew_ps]
    foreach cell [get_cells -filter "ref_name == fakeregfile_32x46" *] {
        foreach port {rclk wclk} {
            set pin [get_pins [get_full_name $cell]/$port]
            puts [format "%-60s %8.1f %8.1f %8.1f" [get_full_name $pin] [get_property $pin arrival_min_rise] \
                [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
        }
    }
    for {set link 0} {$link < [llength [get_ports fr_tx_valid*]]} {incr link} {
        set early 1e9
        set late -1e9
        foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" *gen_link\[$link\].u_codeword_buffer.*] -filter "name == CLK"] {
            set early [expr {min($early, [get_property $pin arrival_min_rise])}]
            set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        }
        puts [format "%-60s %8.1f %8.1f" "gen_link\[$link\].u_codeword_buffer registers" $early $late]
    }
}

# worst paths of each clock
foreach clock $clocks {
    foreach delay {max min} {
        puts "\n$clock $delay"
        report_checks -path_group $clock -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1
    }
}
