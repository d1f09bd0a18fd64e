# every timed endpoint of a database with its worst slack, one row an endpoint: check, launch and capture clock,
# slack, startpoint and endpoint; the rows go to ENDPOINTS (tab-separated) and the table is made by
# scripts/wall_table.py. Loads the kit's three threshold voltages at CORNER, the database STAGE.odb, SDC with
# the clock tree built, and the parasitics SPEF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${process}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_{L,R,SL}VT_${process}_nldm_220122.lib.gz]
lappend libraries {*}[glob $nldm/asap7sc7p5t_SEQ_{L,R,SL}VT_${process}_nldm_220123.lib]
foreach library [lsort $libraries] {
    read_liberty $library
}
read_liberty $nldm/fakeregfile_32x46.lib
read_db $::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(ENDPOINTS) w]
puts $out [join {check launch capture slack_ps startpoint endpoint} \t]
set count 0
set seen [dict create]
foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e9]
    foreach end $ends {
        set key [get_full_name [get_property $end endpoint]]
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
        set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
        puts $out [join [list [expr {$delay eq "max" ? "setup" : "hold"}] $launch $capture \
            [format %.1f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        incr count
    }
}
close $out
puts "wall: $count endpoints with their worst $delay slack at $corner written to $::env(ENDPOINTS)"
