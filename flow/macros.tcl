set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set notch_x [expr {round($die_width * (1.0 - $::env(NOTCH_WIDTH_SHARE)) / $site_width) * $site_width}]
set notch_y [expr {round($die_height * $::env(NOTCH_HEIGHT_SHARE) / $row_height) * $row_height}]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# buffer macros by link, found by their master
set stacks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {![regexp {gen_link\\?\[(\d+)\\?\]} [$inst getName] -> link]} {
        error "macro [$inst getName] belongs to no link"
    }
    dict lappend stacks $link [$inst getName]
}
set links [dict size $stacks]

# each link's stacks of two stand in its column just above the symbol path band, pins west towards the
# buffer logic; the channels between stacks carry the pin escapes and hold no rows
set channel [expr {6 * $dbu}]
set inner_corner_room [expr {10 * $dbu}]
set south_column [expr {double($notch_x) / $links}]
set north_column [expr {double($die_width) / $links}]
set bottom [expr {$notch_y + [expr {round($::env(FLOORPLAN_MARGIN) * $dbu)}] + $halo}]
set bottom [expr {int(ceil(double($bottom) / $row_height)) * $row_height}]
set group_east -1
foreach link [lsort -integer [dict keys $stacks]] {
    set names [lsort -dictionary [dict get $stacks $link]]
    set master [[$block findInst [lindex $names 0]] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set count [expr {([llength $names] + 1) / 2}]
    set pitch [expr {$width + 2 * $halo + $channel}]
    set group [expr {($count - 1) * $pitch + $width}]
    set centre [expr {(($link + 0.5) * $south_column + ($link + 0.5) * $north_column) / 2}]
    set west [expr {$centre - $group / 2}]
    if {$link == $links - 1} {
        # the last link's stacks sit above the notch, clear of its inner corner
        set west [expr {max($west, $notch_x + $inner_corner_room)}]
    }
    set west [expr {max($west, $group_east + $pitch - $width, $halo + 2 * $dbu)}]
    set west [expr {int(ceil($west / $site_width)) * $site_width}]
    for {set index 0} {$index < [llength $names]} {incr index} {
        set inst [$block findInst [lindex $names $index]]
        set x [expr {$west + ($index / 2) * $pitch}]
        set y [expr {$bottom + ($index % 2) * $height}]
        # place_macro puts the M4 pins on their tracks
        place_macro -macro_name [$inst getName] -orientation R0 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        $inst setPlacementStatus LOCKED
    }
    set group_east [expr {$west + $group}]
    puts "link $link: [llength $names] macros from x [expr {$west / double($dbu)}] to [expr {$group_east / double($dbu)}] um"
}

# regions for the divider and the south band, once the scan flip-flops have replaced the plain ones
source [file join [file dirname [info script]] regions.tcl]
