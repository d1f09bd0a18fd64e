# hand-off views of the final layout at one corner: timing model, and with the slow corner the abstract LEF
# and the netlist; one corner a session, so that the fast model keeps the fast clock-to-output
set corner $::env(CORNER)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(STAGE).odb
set top [[ord::get_db_block] getName]

if {$corner eq "slow"} {
    # the layout's routing obstructions only keep its own router out of the notch, where the chip places
    # its clock unit, so the abstract goes without them
    foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $::env(VIEWS)/$top.lef

    # fill, decap and tap cells have no signal pin and no timing view, so the netlist leaves them out
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEWS)/$top.v
}

# the model is timed on the view SPEF and the view SDC of the functional mode
read_spef $::env(VIEWS)/$top.spef
read_sdc $::env(SDC)
write_timing_model -library_name ${top}_$corner $::env(VIEWS)/${top}_$corner.lib
