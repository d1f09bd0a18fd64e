# parasitics of a routed stage, read from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF)

# the technology LEF has no via resistance: take the platform's values, given there in kilohms
set layer_file [open $platform/setRC.tcl]
foreach line [split [read $layer_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $layer_file

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
