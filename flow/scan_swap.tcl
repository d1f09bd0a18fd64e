# replace each plain flip-flop by its scan twin; the chains are stitched after global placement, until then
# scan-in shares the data pin's net, so that shift mode times the functional paths
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
source [file join [file dirname [info script]] hierarchy.tcl]

# flip-flops kept off the chains, by patterns below the two-link top; each must find cells
set excluded_patterns [lmap pattern $::env(SCAN_EXCLUDE) {string cat $::top_prefix $pattern}]
foreach pattern $excluded_patterns {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "scan exclusion $pattern finds no cell"
    }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $excluded_patterns {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "no scan twin for $master"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SI] connect [dict get $nets D]
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flip-flops: $swapped swapped, $kept kept plain"
