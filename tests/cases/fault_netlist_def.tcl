# the synthesized netlist as an unplaced DEF in place of the final one, for faults that need no layout
# inputs by environment: NETLIST, DEF, and TOP where the level is not the two-link block
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "adelboden_fec"}]

initialize_floorplan -die_area {0 0 205.2 102.6} -core_area {2.16 2.16 203.04 100.44} -site asap7sc7p5t
write_def $::env(DEF).new
file rename -force $::env(DEF).new $::env(DEF)
