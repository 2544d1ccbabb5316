source [file join [file dirname [info script]] open.tcl]

read_db $out/macros/$design_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {pattern} {
  set names [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { expr {[string match $pattern [$term getName]] ? [$term getName] : ""} }]]
  lsearch -all -inline -not $names ""
}

proc track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set vertical [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
  set grid_list [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $grid_list 0]
  set pitch [expr {[lindex $grid_list 1] - $origin}]
  expr {double($origin + round(($value * $dbu - $origin) / double($pitch)) * $pitch) / $dbu}
}

# spread pins evenly along an edge from start to end; a blank name leaves a slot free
proc spread {names edge fixed start end} {
  global pin_layer_horizontal pin_layer_vertical pin_depth
  set layer [expr {$edge in {top notch_top} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    if {$name ne ""} {
      set along [track $layer $position]
      switch $edge {
        top    { set location [list $along [expr {$fixed - $pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
        left   { set location [list [expr {$fixed + $pin_depth / 2}] $along]; set size [list $pin_depth 0.024] }
        notch_vertical { set location [list [expr {$fixed - $pin_depth / 2}] $along]; set size [list $pin_depth 0.024] }
        notch_top { set location [list $along [expr {$fixed + $pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
    set position [expr {$position + $step}]
  }
}

# outline
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_left [expr {double([$notch xMin]) / $dbu}]
set notch_top [expr {double([$notch yMax]) / $dbu}]
set clear $floorplan_margin

# request ports: top edge, channel c above its own macros
set group_width [expr {($die_right - 2 * $clear) / 4}]
for {set c 0} {$c < 4} {incr c} {
  set names [concat [ports req${c}_data*] [ports req${c}_mask*] [ports req${c}_cmd*] [ports req${c}_last] [ports req${c}_valid] [ports req${c}_ready]]
  set start [expr {$clear + $c * $group_width}]
  spread $names top $die_top $start [expr {$start + $group_width}]
}

# credit return, clocks, status and scan: left edge, below the channel macros
set macro_bottom $die_top
foreach pattern $channel_macros {
  for {set c 0} {$c < 4} {incr c} {
    set inst [$block findInst [format $pattern $c].u_macro]
    set macro_bottom [expr {min($macro_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set names {}
foreach group $left_edge_groups {
  foreach pattern $group { lappend names {*}[ports $pattern] }
  lappend names {} {} {} {}
}
spread [lreverse $names] left 0 $clear [expr {$macro_bottom - $clear}]

# lane group A and fwd_a: notch vertical edge, lane 0 nearest the corner, clk_tx at the corner
proc lane_pins {group} {
  set names {}
  for {set lane 0} {$lane < 16} {incr lane} {
    for {set bit 0} {$bit < 16} {incr bit} { lappend names lane_${group}_data\[[expr {16 * $lane + $bit}]\] }
    lappend names lane_${group}_valid\[$lane\]
  }
  return $names
}
set names [concat clk_tx fwd_a {{}} [lane_pins a]]
spread [lreverse $names] notch_vertical $notch_left $clear [expr {$notch_top - $clear / 2}]

# lane group B and fwd_b: notch top edge, rst_tx_n at the corner
set names [concat rst_tx_n fwd_b {{}} [lane_pins b]]
spread $names notch_top $notch_top [expr {$notch_left + $clear / 2}] [expr {$die_right - $clear}]

# every port placed
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} { error "port [$term getName] has no pin" }
}

save_checkpoint pins
