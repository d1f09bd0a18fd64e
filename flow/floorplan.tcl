set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set margin [expr {round($::env(FLOORPLAN_MARGIN) * $dbu)}]

set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# notch corner, on the site and row grid
set notch_x [expr {round($die_width * (1.0 - $::env(NOTCH_WIDTH_SHARE)) / $site_width) * $site_width}]
set notch_y [expr {round($die_height * $::env(NOTCH_HEIGHT_SHARE) / $row_height) * $row_height}]

# rows: cut back those that reach into the notch, keeping the core margin to its west face
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y + $margin} {
        continue
    }
    set origin [$row getOrigin]
    set row_x [lindex $origin 0]
    set row_y [lindex $origin 1]
    set sites [expr {($notch_x - $margin - $row_x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# notch: no placement, and no routing on any layer
odb::dbBlockage_create $block [expr {$notch_x - $margin}] 0 $die_width [expr {$notch_y + $margin}]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x 0 $die_width $notch_y
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# pins: from a pin table where the level gives one (the 25G grade keeps release 2.1's positions), otherwise by
# edge, link and layer as below
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    source [file join [file dirname [info script]] pins_from_table.tcl]
} else {
    # port groups by link, from the width of each bus
    set ::links [llength [get_ports fr_tx_valid*]]
    set links $::links
    proc link_ports {pattern link} {
        set names {}
        foreach bus $pattern {
            set bits [lsort -dictionary [lmap port [get_ports $bus] {get_name $port}]]
            set width [expr {[llength $bits] / $::links}]
            lappend names {*}[lrange $bits [expr {$link * $width}] [expr {($link + 1) * $width - 1}]]
        }
        return $names
    }

    # framer ports on the north edge, grouped by link west to east, clk_h_out at the east end
    set framer {fr_tx_data* fr_tx_ctrl* fr_tx_valid* fr_tx_ready* fr_rx_data* fr_rx_ctrl* fr_rx_valid*}
    set clock_room [expr {4 * $dbu}]
    set north_span [expr {($die_width - $clock_room) / $links}]
    for {set link 0} {$link < $links} {incr link} {
        set from [microns [expr {$link * $north_span}]]
        set to [microns [expr {($link + 1) * $north_span}]]
        set_io_pin_constraint -pin_names [link_ports $framer $link] -region top:$from-$to
    }
    set_io_pin_constraint -pin_names clk_h_out \
        -region top:[microns [expr {$die_width - $clock_room}]]-[microns [expr {$die_width - $margin}]]

    # pma ports on the south edge west of the notch, grouped by link, clk_q_out next to the notch
    set pma {pma_tx_data* pma_rx_data*}
    set south_span [expr {($notch_x - $clock_room) / $links}]
    for {set link 0} {$link < $links} {incr link} {
        set from [microns [expr {$link * $south_span}]]
        set to [microns [expr {($link + 1) * $south_span}]]
        set_io_pin_constraint -pin_names [link_ports $pma $link] -region bottom:$from-$to
    }
    set_io_pin_constraint -pin_names clk_q_out \
        -region bottom:[microns [expr {$notch_x - $clock_room}]]-[microns [expr {$notch_x - $margin}]]

    # clock, reset and test ports on the notch west face, on M4 tracks, clk_f in the middle
    set face_layer [$tech findLayer M4]
    set face_tracks [[$block findTrackGrid $face_layer] getGridY]
    set face_ports {}
    foreach bus {scan_in* scan_en test_mode clk_f rst_n rst_link_n* scan_out*} {
        lappend face_ports {*}[lsort -dictionary [lmap port [get_ports $bus] {get_name $port}]]
    }
    set face_pitch [expr {($notch_y - 2 * $margin) / [llength $face_ports]}]
    set pin_width [$face_layer getWidth]
    set pin_length [expr {4 * $pin_width}]
    # the pins keep clear of the notch obstruction by more than the end-of-line spacing
    set face_gap [expr {4 * [$face_layer getSpacing]}]
    set position [expr {$margin + $face_pitch / 2}]
    foreach name $face_ports {
        set track [lindex $face_tracks [lsearch -bisect -integer $face_tracks $position]]
        place_pin -pin_name $name -layer M4 \
            -location [list [microns [expr {$notch_x - $face_gap - $pin_length / 2}]] [microns $track]] \
            -pin_size [list [microns $pin_length] [microns $pin_width]]
        set position [expr {$position + $face_pitch}]
    }

    place_pins -hor_layers M4 -ver_layers M5 \
        -exclude left:* -exclude right:* \
        -exclude bottom:[microns [expr {$notch_x - $margin}]]-[microns $die_width]
}

