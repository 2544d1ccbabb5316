source [file join [file dirname [info script]] open.tcl]

read_db $out/floorplan/$design_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_grid grid_x grid_y

proc find_macro {name} {
  set name $name.u_macro
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "no macro $name" }
  return $inst
}

proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# place a row of macro pairs from x, each pair facing a shared pin channel (MY, then R0)
proc place_row {insts x channel bottom top} {
  global grid_x grid_y
  foreach inst $insts orientation {MY R0 MY R0} {
    lassign [size_of $inst] width height
    set y [expr {$top ne "" ? [snap [expr {$top - $height}] $grid_y] : $bottom}]
    set x [snap_up $x $grid_x]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + [snap_up $width $grid_x] + ($orientation eq "MY" ? $channel : 0)}]
  }
  return $x
}

# core corners
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set notch_box [lindex [$block getBlockages] 0]
set notch_left [expr {double([[$notch_box getBBox] xMin]) / $dbu - $floorplan_margin}]
set notch_top [expr {double([[$notch_box getBBox] yMax]) / $dbu + $floorplan_margin}]

# channels: four macros under each channel's request pins, in channel order
set group_width [expr {($core_right - $core_left) / 4}]
set macro_width [snap_up [lindex [size_of [find_macro [format [lindex $channel_macros 0] 0]]] 0] $grid_x]
set channel [snap [expr {($group_width - 4 * $macro_width - $grid_x) / 2}] $grid_x]
set row_top [expr {$core_top - $ingress_band}]
set row_end $core_left
for {set c 0} {$c < 4} {incr c} {
  set insts [lmap pattern $channel_macros { find_macro [format $pattern $c] }]
  set row_end [place_row $insts [expr {max($core_left + $c * $group_width, $row_end)}] $channel "" $row_top]
}
if {$row_end > $core_right} { error "channel macros end at $row_end, beyond the core at $core_right" }

# crossing FIFO: bytes 0 to 31 beside the notch's vertical edge, 32 to 63 above its top edge
set fifo_width [expr {4 * $macro_width + 2 * $channel}]
set insts [lmap m {0 1 2 3} { find_macro [format $fifo_macro $m] }]
place_row $insts [expr {$notch_left - $transmit_band - $fifo_width}] $channel $core_bottom ""
set insts [lmap m {4 5 6 7} { find_macro [format $fifo_macro $m] }]
set fifo_bottom [snap_up [expr {$notch_top + $transmit_band}] $grid_y]
place_row $insts [expr {($notch_left + $core_right - $fifo_width) / 2}] $channel $fifo_bottom ""

# legality
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach inst $macros {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName] has orientation [$inst getOrient]" }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$box yMin] < [$core yMin]
      || ([$box xMax] > round($notch_left * $dbu) && [$box yMin] < round($notch_top * $dbu))} {
    error "[$inst getName] lies outside the core"
  }
}
puts "placed [llength $macros] macros, pin channel [format %.3f $channel] um"

save_checkpoint macros
