source [file join [file dirname [info script]] open.tcl]

load_checkpoint placed $placement_corner
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $out/reports/congestion_markers.rpt -verbose

estimate_parasitics -global_routing
report_to route_estimate.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min}

# utilization by region of the L: the column above the notch, the band beside it, and the rest
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set margin [expr {round($floorplan_margin * $dbu)}]
set notch_left [expr {[$notch xMin] - $margin}]
set notch_top [expr {[$notch yMax] + $margin}]
set regions [list \
  column [list $notch_left $notch_top [$core xMax] [$core yMax]] \
  beside [list [$core xMin] [$core yMin] $notch_left $notch_top] \
  upper_left [list [$core xMin] $notch_top $notch_left [$core yMax]]]
set report [open $out/reports/regions.txt w]
puts $report [format "%-11s %9s %9s %9s %9s" region area_um2 macro_um2 cell_um2 free_used]
dict for {region box} $regions {
  lassign $box left bottom right top
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
    set area [expr {double([$bbox getDX]) * [$bbox getDY] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
  puts $report [format "%-11s %9.1f %9.1f %9.1f %9.3f" $region $area $macros $cells [expr {$cells / ($area - $macros)}]]
}
close $report
puts [exec cat $out/reports/regions.txt]
