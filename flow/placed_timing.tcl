set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]
foreach library [lsort $libraries] {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(STAGE).odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "slow corner, placed, ideal clocks, derates and uncertainty from the constraints"
puts [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0]
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts [format "%-10s %10s %12.1f %10d" $clock $wns $total [llength $ends]]
}
puts ""
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
