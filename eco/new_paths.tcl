# worst setup (slow corner) or hold (fast corner) through each pin that the metal revision moved, and at the
# D pin of each new flip-flop, from the connection table
set corner $::env(CORNER)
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
set report [open $::env(REPORT) w]
puts $report [format "%-5s %-16s %-58s %9s  %s" link function pin slack_ps path]

# moved base pins and the new flip-flops' data pins
set table [open $::env(TABLE)]
set seen {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "link*" $line]} {
        continue
    }
    lassign [split $line "\t"] link function instance pin net tap
    set is_moved [expr {![string match "spare_*" $instance]}]
    set is_flop_data [expr {[string match "*_dffhqn" $instance] && $pin eq "D"}]
    if {!$is_moved && !$is_flop_data} {
        continue
    }
    set name "$instance/$pin"
    if {[lsearch -exact $seen $name] >= 0} {
        continue
    }
    lappend seen $name
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        puts "missing pin $name"
        exit 1
    }
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        puts $report [format "%-5s %-16s %-58s %9s" $link $function $name none]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-5s %-16s %-58s %9.1f  %s -> %s" $link $function $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
close $report
