# the two-link top stands alone at its own level and as u_fec inside the three-link top, so names are looked up
# behind the prefix that leads to the divider's clk_h gate
set gate_name u_clock_divider.u_gate_h.u_icg
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *$gate_name [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
if {[llength $gates] != 1} {
    error "the divider's clk_h gate $gate_name is found [llength $gates] times"
}
set ::top_prefix [string range [lindex $gates 0] 0 end-[string length $gate_name]]
puts "hierarchy: names below '$::top_prefix'"
