# the project's SDC of one mode, resolved on the final layout and written without the helper it sources:
# every statement runs here in order and is printed with the values it got. Both corners are read, so that a
# reference pin is the register nearest the mean clock arrival at SS and at FF alike.
define_corners SS FF
foreach corner {SS FF} {
    foreach library $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STAGE).odb
read_spef $::env(SPEF)
set ::clock_tree_built 1

# object handles in a resolved value become the commands that find them again
proc printable {words} {
    set text {}
    foreach word $words {
        if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Clock)$} $word -> kind]} {
            set name [expr {$kind eq "Clock" ? [get_name $word] : [get_full_name $word]}]
            set word "\[get_[string tolower $kind]s {$name}\]"
        }
        lappend text $word
    }
    join $text " "
}

# arrival of the reference pin against the mean, for the log
proc offsets {clock pin} {
    foreach corner {SS FF} {
        with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
            error "view_sdc: no arrival of $clock at [get_full_name $pin] at $corner"
        }
        set offset [expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}]
        puts [format "    %s: %.1f ps, %.2f ps from the mean" $corner [expr {($early + $late) / 2}] $offset]
    }
}

set source [open $::env(SDC)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

# a statement that leaves nothing behind would leave two blank lines
set output [open $::env(OUTPUT) w]
set previous ""
proc emit {text} {
    if {$text ne "" || $::previous ne ""} {
        puts $::output $text
    }
    set ::previous $text
}
emit "# [file tail $::env(SDC)] resolved on the final layout by flow/view_sdc.tcl"
emit ""

set resolved {}
set statement ""
foreach line $lines {
    append statement $line "\n"
    if {![info complete $statement]} {
        continue
    }
    set text [string trimright $statement "\n"]
    set statement ""
    set command [lindex [regexp -inline {\S+} $text] 0]

    if {$command eq "" || [string index $command 0] eq "#"} {
        emit $text
        continue
    }

    # the helper's procs serve this session only
    if {$command eq "source"} {
        uplevel #0 $text
        continue
    }

    # a value of the SDC's own is written out where it is used
    if {[regexp {^set\s+(\w+)\s} $text -> name]} {
        set value [uplevel #0 $text]
        dict set resolved $name [printable $value]
        puts "$name: [printable $value]"
        set at [lsearch -exact $value -reference_pin]
        if {$at >= 0} {
            offsets [lindex $value [expr {[lsearch -exact $value -clock] + 1}]] [lindex $value $at+1]
        }
        continue
    }

    # the clock tree is built, so a branch on it keeps the commands that it runs
    if {$command eq "if"} {
        if {[llength $text] != 3} {
            error "view_sdc: only a plain if is resolved: $text"
        }
        if {[uplevel #0 [list expr [lindex $text 1]]]} {
            foreach body_line [split [string trim [lindex $text 2]] "\n"] {
                set body_line [string trim $body_line]
                uplevel #0 $body_line
                emit $body_line
            }
        }
        continue
    }

    dict for {name value} $resolved {
        set text [string map [list "\{*\}\$$name" $value "\$\{$name\}" $value "\$$name" $value] $text]
    }
    if {[string first "\$" [regsub -all {\{[^\}]*\}} $text ""]] >= 0} {
        error "view_sdc: a variable is left unresolved in: $text"
    }
    uplevel #0 $text
    emit $text
}
close $output
