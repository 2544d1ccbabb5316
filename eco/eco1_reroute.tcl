source [file join [file dirname [info script]] .. flow open.tcl]

# Fallback of the held-wire route: every signal net is routed again, as release 1.0's ECO stage does, on a new
# global route, since the patched database holds no guides for the changed nets.
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
file mkdir $stage_out
read_db $stage_in
set block [ord::get_db_block]

# nothing to do when every net with two pins or more is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
if {$unrouted == 0} {
  set report [open $stage_out/route_held.txt w]
  puts $report "method: fallback, nothing to route"
  close $report
  write_db $stage_out/$design_name.odb
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $stage_out/congestion.rpt -verbose

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco1: $unrouted nets without wires, $rerouted signal nets to route"
detailed_route -output_drc $stage_out/route_drc.rpt -verbose 1
check_antennas -report_file $stage_out/antenna.txt

set report [open $stage_out/route_held.txt w]
puts $report "method: fallback, every signal net routed again ($rerouted nets, $unrouted of them changed)"
close $report
write_db $stage_out/$design_name.odb
