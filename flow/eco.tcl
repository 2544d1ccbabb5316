source [file join [file dirname [info script]] open.tcl]

load_repair_session routed
set ::clock_tree_built 1
read_constraints flow
flow_exceptions
set block [ord::get_db_block]
file mkdir $out/eco

# extracted parasitics; the kit has one rule set, so both corners read the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco/routed.spef
foreach corner {SS FF} { read_spef -corner $corner $out/eco/routed.spef }
report_to eco_before.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} \
  {report_check_types -max_slew -max_capacitance -violators}

# every cell's master and place, and every net's pins, before the repair
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [net_pins $net] }
}

# repair on the extracted wires; repaired nets are estimated from their placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -max_utilization $max_utilization -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $max_utilization
buffer_bare_ports
global_connect

# only new and resized cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose pins changed or moved, for the record and the incremental global route
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} { dict set changed $name $net }
}
set added 0
foreach inst [$block getInsts] { if {![dict exists $cells_before [$inst getName]]} { incr added } }
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, [dict size $changed] nets changed"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# The detailed router does not take over the routed wires: kept, they read as 1.86 million violations and broken
# nets after its first pass. Every signal wire goes, and every net is routed again on the global route's guides.
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
puts "eco: $rewired nets to route again"
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $out/reports/eco_antenna.txt

# saved ahead of extraction, which drops the router's patches
save_checkpoint eco

# slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco/eco.spef
foreach corner {SS FF} { read_spef -corner $corner $out/eco/eco.spef }
report_to eco_after.txt {report_design_area} {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} \
  {report_tns -min} {report_check_types -max_slew -max_capacitance -violators}
