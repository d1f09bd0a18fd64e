foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set_thread_count $::env(ECO_THREADS)

# the supply rules of the flow's grid step, which a database read from DEF lacks
if { [info exists ::env(ECO_DB)] && $::env(ECO_DB) ne "" } {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  write_db $::env(ECO_DB)
}

# rule check around each change
set boxes [open $::env(ECO_BOXES)]
set number 0
while { [gets $boxes box] >= 0 } {
  if { [llength $box] != 4 } {
    continue
  }
  drt::check_drc -box $box -output_file $::env(ECO_CHECK)_$number.rpt
  incr number
}
close $boxes
puts "checked $number areas"
