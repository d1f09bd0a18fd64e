set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz $nldm/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib]
foreach library [lsort $libraries] {
    read_liberty $library
}
read_liberty $nldm/fakeregfile_32x46.lib
read_db $::env(STAGE).odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] .. flow hierarchy.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set links [llength [get_ports fr_tx_valid*]]
set out [open $::env(REPORT) w]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# flip-flops by name pattern, every pattern must find some
proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# manhattan distance from each launching register to the nearest capturing one, and the worst setup slack
proc route {label from to} {
    set launch [registers $from]
    set capture [registers $to]
    set distances {}
    foreach source $launch {
        lassign [centre $source] x y
        set nearest 1e12
        foreach sink $capture {
            lassign [centre $sink] u v
            set nearest [expr {min($nearest, abs($x - $u) + abs($y - $v))}]
        }
        lappend distances $nearest
    }
    set distances [lsort -real $distances]
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    set longest [lindex $distances end]
    set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $::out [format "%-58s %6d %8.1f %8.1f %8s" $label [llength $launch] \
        [expr {$median / $::dbu}] [expr {$longest / $::dbu}] $slack]
}

set solver ${::top_prefix}u_bm_solver
puts $out [format "%-58s %6s %8s %8s %8s" route registers median_um max_um slack_ps]
for {set link 0} {$link < $links} {incr link} {
    set unit "${::top_prefix}gen_link*\\\[$link*"
    if {$links > 2} {
        route "link $link syndromes to the solver's transport stage" $unit.u_syndrome_unit.syn_* $solver.g_syndrome_transport.*
        route "link $link result stage to its far end" $solver.g_result_transport.* $solver.res_*
        route "link $link result far end to chien_forney" $solver.res_* $unit.u_chien_forney.*
    } else {
        route "link $link syndromes to the solver" $unit.u_syndrome_unit.syn_* $solver.*
        route "link $link results to chien_forney" $solver.res_* $unit.u_chien_forney.*
    }
    route "link $link transcoder to tx_symbol_gearbox" $unit.u_transcoder.* $unit.u_tx_symbol_gearbox.*
    route "link $link tx_symbol_gearbox to rs_encoder" $unit.u_tx_symbol_gearbox.* $unit.u_rs_encoder.*
    route "link $link rx_pma_gearbox to codeword_buffer" $unit.u_rx_pma_gearbox.* $unit.u_codeword_buffer.*
    route "link $link rx_symbol_gearbox to detranscoder" $unit.u_rx_symbol_gearbox.* $unit.u_detranscoder.*
}

# the solver's cells: bounding box of its registers
set xs {}
set ys {}
foreach inst [registers $solver.*] {
    if {[string match $solver.res_* [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
puts $out [format "solver registers: x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {[lindex $xs 0] / $dbu}] [expr {[lindex $xs end] / $dbu}] [expr {[lindex $ys 0] / $dbu}] [expr {[lindex $ys end] / $dbu}]]
close $out
