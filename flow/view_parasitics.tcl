# parasitics of the final layout for the hand-off SPEF, read from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_def $::env(DEF)

# the technology LEF gives the vias no resistance; the platform's layer values set it on the database's cut
# layers, where the extractor reads it
source $platform/setRC.tcl
if {[[[ord::get_db_tech] findLayer V1] getResistance] <= 0} {
    error "view_parasitics: no via resistance on V1"
}

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
