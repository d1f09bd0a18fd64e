foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH)
set_thread_count $::env(ECO_THREADS)

# nets that gain pins keep their old wiring as special wires of their own, so the branch may land on it
set block [ord::get_db_block]
set branches [open $::env(ECO_BRANCHES)]
foreach name [split [read $branches] "\n"] {
  if { $name ne "" } {
    [$block findNet $name] clearSpecial
  }
}
close $branches

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $::env(ECO_DRC) -verbose 1
write_def $::env(ECO_ROUTED)
