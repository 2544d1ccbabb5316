source [file join [file dirname [info script]] .. flow open.tcl]

source [file join [file dirname [info script]] route_procs.tcl]

# Fallback of the held-wire route: every signal net is routed again, as release 1.0's ECO stage does, on a new
# global route, since the patched database holds no guides for the changed nets.
# With ECO_KEEP_CLOCK_FROM (release 1.0's DEF for the first route), the clock nets keep their wires instead: a clock
# net without wires whose connections and cells are unchanged gets that DEF's wiring, and every other signal net is
# routed again in place around them. The router may still move a clock wire where it must; eco/eco1_layers.py counts them.
# With ECO_CLOCK_WIRES_STALE as well, the clock nets' wires on entry are not kept but taken again from that DEF:
# the route after the repair on extracted wires reads the repair session's database, whose extraction rewrote every
# wire without the router's patches, and left 103 clock nets open where they were kept as they came (run r28). That
# route takes the clock wiring of the ECO's first route (its DEF) for every clock net whose connections and cells
# the repair left unchanged, and routes the others again.
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
file mkdir $stage_out
read_db $stage_in
set block [ord::get_db_block]
set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK_FROM)] && $::env(ECO_KEEP_CLOCK_FROM) ne ""}]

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

set restored {}
set bare {}
if {$keep_clock} {
  if {[info exists ::env(ECO_CLOCK_WIRES_STALE)] && $::env(ECO_CLOCK_WIRES_STALE) eq "1"} {
    set stale 0
    foreach net [$block getNets] {
      if {[signal_net $net] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stale
      }
    }
    puts "eco1: wires of $stale clock nets removed, to be taken again from $::env(ECO_KEEP_CLOCK_FROM)"
  }
  lassign [clear_unclocked_wires $block] cleared bare
  file mkdir $stage_out/restore
  set restored [restore_clock_wiring $block $::env(ECO_KEEP_CLOCK_FROM) $stage_out/restore $bare]
  set wiring_from [file join [file tail [file dirname $::env(ECO_KEEP_CLOCK_FROM)]] [file tail $::env(ECO_KEEP_CLOCK_FROM)]]
  puts "eco1: [llength $restored] of [llength $bare] clock nets without wires given the wiring of $wiring_from"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $stage_out/congestion.rpt -verbose

set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$keep_clock && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco1: $unrouted nets without wires, $rerouted signal nets to route, $kept clock nets with wires kept"
detailed_route -output_drc $stage_out/route_drc.rpt -verbose 1
check_antennas -report_file $stage_out/antenna.txt

set report [open $stage_out/route_held.txt w]
if {$keep_clock} {
  puts $report "method: every signal net routed again but the clock nets ($rerouted nets, $unrouted of them without\
    wires on entry); clock nets with wires kept: $kept, of them given the wiring of $wiring_from:\
    [llength $restored] of [llength $bare] without wires"
} else {
  puts $report "method: fallback, every signal net routed again ($rerouted nets, $unrouted of them changed)"
}
close $report
write_db $stage_out/$design_name.odb
# the next route takes its clock wiring from here
write_def $stage_out/$design_name.def
