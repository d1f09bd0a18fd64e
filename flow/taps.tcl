set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# short rows between macro stacks get no taps: remove them, so that no cell lands there untapped
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows without a tap removed: $removed"
