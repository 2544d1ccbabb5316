source [file join [file dirname [info script]] open.tcl]

load_repair_session cts
set ::clock_tree_built 1
read_constraints flow

# pins on the notch's top edge must be on the vertical pin layer: the router finds no access to horizontal-layer
# pins there (DRT-0074), so any left on M4 move in place
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set notch $box }
}
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$notch yMax] || [$box xMin] < [$notch xMin]} continue
      if {[[$box getTechLayer] getName] ne $pin_layer_horizontal} continue
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $bpin setPlacementStatus NONE
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $pin_layer_vertical] {*}$coords
      $bpin setPlacementStatus FIRM
      incr moved
    }
  }
}
puts "route: $moved pins on the notch's top edge moved to $pin_layer_vertical"

flow_exceptions

# global route on M2 to M7; it stops on overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/reports/congestion_route.rpt -verbose

estimate_parasitics -global_routing
report_to global_route.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}

# repair what the routes' parasitics show, with routes kept up to date
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin 5 -skip_buffer_removal -max_utilization $max_utilization -repair_tns 100
repair_timing -hold -hold_margin 10 -max_utilization $max_utilization
buffer_bare_ports
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/reports/congestion_route_repair.rpt

estimate_parasitics -global_routing
report_to global_route_repaired.txt {report_design_area} {report_worst_slack -max} {report_tns -max} \
  {report_worst_slack -min} {report_tns -min}
save_checkpoint global_route

# detailed route; the kit has no antenna rules and no diode cell, so the check below is the whole repair
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/antenna.txt

save_checkpoint routed
