set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeregfile_32x46.lef
read_def $::env(STAGE).def

# the supply straps hide the cells: drop them in this scratch session only
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# cells, macros, regions and blockages only, at 0.2 um a pixel unless PICTURE_RESOLUTION says otherwise
set options {}
foreach item {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
    lappend options -display_option [list $item false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution {*}$options $::env(PICTURE)
