set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($::env(FLOORPLAN_MARGIN) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set notch_x [expr {round([$die xMax] * (1.0 - $::env(NOTCH_WIDTH_SHARE)) / $site_width) * $site_width}]
set notch_y [expr {round([$die yMax] * $::env(NOTCH_HEIGHT_SHARE) / $row_height) * $row_height}]
set links [llength [get_ports fr_tx_valid*]]
source [file join [file dirname [info script]] hierarchy.tcl]

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# divider region: the divider registers and gates stand in a box on the rows just west of the clk_f pin
set clock_pin [lindex [[$block findBTerm clk_f] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set divider_east [expr {$notch_x - $margin}]
set divider_reach [expr {7 * $dbu}]
set divider_rows [expr {int(ceil(3.0 * $dbu / $row_height))}]
set divider_bottom [expr {max($margin, (($pin_y - $margin) / $row_height - $divider_rows) * $row_height + $margin)}]
set divider_top [expr {$divider_bottom + 2 * $divider_rows * $row_height}]
set divider_west [expr {$divider_east - $divider_reach}]
set region [odb::dbRegion_create $block divider]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $divider_west $divider_bottom $divider_east $divider_top
set group [odb::dbGroup_create $region divider]
set members 0
foreach inst [$block getInsts] {
    if {[string match ${::top_prefix}u_clock_divider.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "no divider cell below '$::top_prefix'"
}
puts "divider region: $members cells within [microns $divider_reach] x [microns [expr {$divider_top - $divider_bottom}]] um west of clk_f"

# south band west of the notch: each link's PMA gearboxes, codeword lock, syndromes and RS encoder, in a column
# per link whose width follows the area of those units
set south_units {u_rx_pma_gearbox u_codeword_lock u_syndrome_unit u_rs_encoder u_tx_pma_gearbox}

# registers carry their unit's name; a logic cell joins a unit when everything it drives belongs to that unit,
# found by passes from the registers backwards; nets of wide fanout (resets, enables) are left out
set wide_fanout 32
set unit_pattern ^[string map {. \\.} $::top_prefix]
append unit_pattern {gen_link\\?\[(\d+)\\?\]\.(u_\w+)\.}
set owner {}
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAP* [$master getName]]} {
        continue
    }
    set id [$inst getId]
    if {[$master isSequential]} {
        set unit other
        if {[regexp $unit_pattern [$inst getName] -> link name] && $name in $south_units} {
            set unit $link
        } elseif {$links > 2 && [string match ${::top_prefix}u_bm_solver.* [$inst getName]]
                  && ![string match ${::top_prefix}u_bm_solver.res_* [$inst getName]]} {
            # the result transport stage stands at the far end, by the Chien units that read it
            set unit solver
        }
        dict set owner $id $unit
        continue
    }
    set loads {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] - 1 > $wide_fanout} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ni {CLK SE}} {
                lappend loads [[$load getInst] getId]
            }
        }
    }
    dict set sinks $id $loads
}
for {set pass 0} {$pass < 40} {incr pass} {
    set changed 0
    dict for {id loads} $sinks {
        set found {}
        foreach load $loads {
            if {[dict exists $owner $load]} {
                dict set found [dict get $owner $load] 1
            }
        }
        set unit [expr {[dict size $found] == 1 ? [lindex [dict keys $found] 0] : [dict size $found] ? "shared" : ""}]
        if {$unit ne "" && (![dict exists $owner $id] || [dict get $owner $id] ne $unit)} {
            dict set owner $id $unit
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}

set south_members {}
set south_area {}
for {set link 0} {$link < $links} {incr link} {
    dict set south_members $link {}
    dict set south_area $link 0
}
dict for {id unit} $owner {
    if {![string is integer -strict $unit]} {
        continue
    }
    set inst [odb::dbInst_getInst $block $id]
    dict lappend south_members $unit $inst
    set master [$inst getMaster]
    dict incr south_area $unit [expr {[$master getWidth] * [$master getHeight] / $site_width}]
}

# the band's height follows the units' area at the core's mean utilization, and logic of other units takes the
# rows above it, because the placer keeps all other cells out of a region
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set row_area [expr {$row_area - double([$box dx] + 2 * $halo) * ([$box dy] + 2 * $halo)}]
    }
}
set utilization [expr {$cell_area / $row_area}]
set band_west $margin
set band_east [expr {$notch_x - $margin}]
set total_area 0
dict for {link area} $south_area {
    incr total_area $area
}
set band_area [expr {double($total_area) * $site_width}]
set band_height [expr {$band_area / ($band_east - $band_west) / $utilization}]
set band_top [expr {min($notch_y - $margin, $margin + int(ceil($band_height / $row_height)) * $row_height)}]
set column_west $band_west
for {set link 0} {$link < $links} {incr link} {
    set share [expr {double([dict get $south_area $link]) / $total_area}]
    set column_east [expr {$link == $links - 1 ? $band_east :
        $column_west + round(($band_east - $band_west) * $share / $site_width) * $site_width}]
    set region [odb::dbRegion_create $block south_link$link]
    $region setRegionType INCLUSIVE
    if {$column_east > $divider_west && $band_top > $divider_bottom} {
        # the column leaves out the divider box, which the legalizer cannot share between two regions
        odb::dbBox_create $region $column_west $margin $divider_west $band_top
        odb::dbBox_create $region $divider_west $margin $column_east $divider_bottom
        if {$band_top > $divider_top} {
            odb::dbBox_create $region $divider_west $divider_top $column_east $band_top
        }
    } else {
        odb::dbBox_create $region $column_west $margin $column_east $band_top
    }
    set group [odb::dbGroup_create $region south_link$link]
    foreach inst [dict get $south_members $link] {
        $group addInst $inst
    }
    puts "south band, link $link: [llength [dict get $south_members $link]] cells after $pass passes, x [microns $column_west] to [microns $column_east], y to [microns $band_top] um at [format %.2f $utilization]"
    set column_west $column_east
}

# the solver's cells at three links, for the region that macros.tcl reserves for them in the middle of the die
if {$links > 2} {
    set ::solver_members {}
    set ::solver_area 0.0
    dict for {id unit} $owner {
        if {$unit eq "solver"} {
            set inst [odb::dbInst_getInst $block $id]
            lappend ::solver_members $inst
            set master [$inst getMaster]
            set ::solver_area [expr {$::solver_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {![llength $::solver_members]} {
        error "no solver cell below '$::top_prefix'"
    }
}
