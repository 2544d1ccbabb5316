source [file join [file dirname [info script]] open.tcl]

read_kit SS
read_verilog $out/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: the L fixed at RTL freeze, on the macro grid and whole rows
lassign $macro_grid grid_x grid_y
lassign $floorplan_die die_width die_height
lassign $floorplan_notch notch_width notch_height
set margin $floorplan_margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {name value grid} [list "core width" $core_width $grid_x "core height" $core_height $row_height \
    "notch width" $notch_width $grid_x "notch height" $notch_height $grid_y] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} { error "$name $value um is off its $grid um grid" }
}
set notch_x [expr {$die_width - $notch_width}]
set die [list 0 0 $notch_x 0 $notch_x $notch_height $die_width $notch_height $die_width $die_height 0 $die_height]
set core [list $margin $margin [expr {$notch_x - $margin}] $margin [expr {$notch_x - $margin}] [expr {$notch_height + $margin}] \
  [expr {$die_width - $margin}] [expr {$notch_height + $margin}] [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# notch: no rows, no cells and no wires on any layer
set notch [list [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($notch_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$notch }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $notch 0] && [$box yMin] < [lindex $notch 3]} {
    error "row [$row getName] reaches into the notch"
  }
}

# the synthesized netlist must still fit the fixed outline at its planned utilization
set core_l_actual [expr {$core_width * $core_height - $notch_width * $notch_height}]
set utilization [expr {($cell_area + $macro_area) / $core_l_actual}]
set report [open $out/reports/floorplan.txt w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core (L) area    %10.1f um2" $core_l_actual]
puts $report [format "utilization      %10.3f" $utilization]
puts $report [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $report [format "core box         %10.3f x %.3f um" $core_width $core_height]
puts $report [format "notch            %10.3f x %.3f um" $notch_width $notch_height]
puts $report [format "column over notch %9.3f x %.3f um" $notch_width [expr {$die_height - $notch_height - 2 * $margin}]]
puts $report [format "rows             %10d" [llength [$block getRows]]]
puts $report [format "die area         %10.1f um2 (bounding box)" [expr {$die_width * $die_height}]]
close $report
puts [exec cat $out/reports/floorplan.txt]
lassign $floorplan_utilization_range low high
if {$utilization < $low || $utilization > $high} {
  error [format "the synthesized cells and macros fill %.3f of the fixed core, outside %.2f to %.2f" $utilization $low $high]
}

save_checkpoint floorplan
