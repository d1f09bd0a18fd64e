# worst setup and hold slack of one mode at one corner, timed on the hand-off views alone
# inputs by environment: LIBERTY, TOP, NETLIST, SPEF, SDC, FIGURES

if {[catch {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_spef $::env(SPEF)
    read_sdc -echo $::env(SDC)

    # on-chip variation, and recovery, removal and clock gating checks in the worst slack, as in sign-off
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    report_parasitic_annotation -report_unannotated

    set figures [open $::env(FIGURES) w]
    foreach {side check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        foreach name [lsort [dict keys $worst]] {
            puts $figures [format "%s clock %s %.4f" $check $name [dict get $worst $name]]
        }
        sta::redirect_string_begin
        report_worst_slack -$side -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text -> slack]} {
            error "no worst slack in: $text"
        }
        puts $figures "$check worst $slack"
        report_checks -path_delay $side -format full_clock_expanded -digits 2
    }
    close $figures
} message]} {
    puts "Error: $message"
    exit 1
}
