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

# regions for the divider, the south band and, at three links, the solver, which is reserved before the stacks
# stand; the scan flip-flops have replaced the plain ones by now
source [file join [file dirname [info script]] regions.tcl]

# buffer macros by link, found by their master
set link_pattern ^[string map {. \\.} $::top_prefix]
append link_pattern {gen_link\\?\[(\d+)\\?\]}
set stacks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {![regexp $link_pattern [$inst getName] -> link]} {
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
set start_room [expr {$halo + 2 * $dbu}]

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
    } elseif {$links > 2} {
        # links west of the solver's region are packed from the west edge, so that the region has the width
        set west -1
    }
    if {$group_east >= 0} {
        set west [expr {max($west, $group_east + $pitch - $width)}]
    }
    set west [expr {max($west, $start_room)}]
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

# solver region at three links: from a channel east of the stacks of the links west of it to a channel short of
# the notch's inner corner, on top of the south band at the core's mean utilization, so that its routes to the
# outer links stay short
if {$links > 2} {
    set solver_west 0
    foreach link [dict keys $stacks] {
        if {$link < $links - 1} {
            foreach name [dict get $stacks $link] {
                set solver_west [expr {max($solver_west, [[[$block findInst $name] getBBox] xMax])}]
            }
        }
    }
    set solver_west [expr {int(ceil(double($solver_west + $halo + $channel) / $site_width)) * $site_width}]
    set solver_east [expr {(($notch_x - $inner_corner_room - $channel) / $site_width) * $site_width}]
    set solver_height [expr {$::solver_area / $utilization / ($solver_east - $solver_west)}]
    set solver_top [expr {$band_top + int(ceil($solver_height / $row_height)) * $row_height}]
    set region [odb::dbRegion_create $block solver]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $solver_west $band_top $solver_east $solver_top
    set solver_group [odb::dbGroup_create $region solver]
    foreach inst $::solver_members {
        $solver_group addInst $inst
    }
    puts "solver region: [llength $::solver_members] cells, x [microns $solver_west] to [microns $solver_east], y [microns $band_top] to [microns $solver_top] um"
}
