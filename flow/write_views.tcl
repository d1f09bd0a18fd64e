# hand-off views of the final layout at one corner: timing model, and with the slow corner the abstract LEF,
# the netlist and the SPEF; one corner a session, so that the fast model keeps the fast clock-to-output
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_*.lib*]
foreach library [lsort $libraries] {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(STAGE).odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

write_timing_model -library_name adelboden_fec_$corner $::env(VIEWS)/adelboden_fec_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $::env(VIEWS)/adelboden_fec.lef
    write_verilog $::env(VIEWS)/adelboden_fec.v
    write_spef $::env(VIEWS)/adelboden_fec.spef
}
