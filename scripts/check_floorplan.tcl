set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(FLOW_OUT)/placed/$design_name.odb"}]
if {[info exists ::env(SCAN_CHAINS_EXPECTED)]} { set scan_chains_expected $::env(SCAN_CHAINS_EXPECTED) }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

proc points_of {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} { lappend points [list [[$vector get $i] getX] [[$vector get $i] getY]] }
  return $points
}

proc polygon_area {polygon} {
  set points [points_of $polygon]
  set area 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x y
    lassign $next next_x next_y
    set area [expr {$area + double($x) * $next_y - double($next_x) * $y}]
  }
  expr {abs($area) / 2 / $::dbu / $::dbu}
}

proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}
}

# the notch: the die's inner corner, at the lower right
set die [$block getDieArea]
set inner {}
foreach point [lsort -unique [points_of [$block getDieAreaPolygon]]] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { lappend inner $point }
}
report outline [expr {[llength $inner] == 1}] "[llength $inner] inner corner(s) in the die outline, one expected"
lassign [lindex $inner 0] corner_x corner_y
set notch [list $corner_x [$die yMin] [$die xMax] $corner_y]
report notch_side [expr {$corner_x > ([$die xMin] + [$die xMax]) / 2 && $corner_y < ([$die yMin] + [$die yMax]) / 2}] \
  "notch [format "%.3f x %.3f um" [um [expr {[$die xMax] - $corner_x}]] [um $corner_y]] at the lower right"

# utilization of the L-shaped core
set core_area [polygon_area [$block getCoreAreaPolygon]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
report utilization_setting [expr {$floorplan_utilization == 0.52}] "the floorplan is sized for [format %.2f $floorplan_utilization] of the core"
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "cells, taps and macros fill %.3f of the %.1f um2 core (range %.2f to %.2f)" $utilization $core_area $low $high]

# notch keep-out
set rows_in 0
foreach row [$block getRows] { if {[overlaps [$row getBBox] {*}$notch]} { incr rows_in } }
report notch_rows [expr {$rows_in == 0}] "$rows_in rows reach into the notch"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} { set blocked 1 }
}
report notch_placement $blocked "a placement blockage covers the notch"
set open_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
        && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} { set covered 1 }
  }
  if {!$covered} { lappend open_layers [$layer getName] }
}
report notch_routing [expr {![llength $open_layers]}] "routing layers not blocked in the notch: [expr {[llength $open_layers] ? $open_layers : "none"}]"
set cells_in {}
foreach inst [$block getInsts] { if {[overlaps [$inst getBBox] {*}$notch]} { lappend cells_in [$inst getName] } }
report notch_cells [expr {![llength $cells_in]}] "[llength $cells_in] instances in the notch [lrange $cells_in 0 4]"
set wires_in 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] { foreach box [$swire getWires] { if {[overlaps $box {*}$notch]} { incr wires_in } } }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $box {*}$notch]} { incr wires_in }
  }
}
report notch_wires [expr {$wires_in == 0}] "$wires_in wires in the notch"

# pin sides by interface
proc side {term} {
  global die corner_x corner_y
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == $corner_x && [$box yMax] <= $corner_y} { return notch_vertical }
  if {[$box yMin] == $corner_y && [$box xMin] >= $corner_x} { return notch_top }
  return other
}
set expected {
  req* top credit_* left status_* left scan_* left clk_core left rst_core_n left
  lane_a_* notch_vertical fwd_a notch_vertical lane_b_* notch_top fwd_b notch_top
  clk_tx corner rst_tx_n corner
}
set misplaced {}
set high_pins {}
set group_width [expr {([$die xMax] - [$die xMin] - 2 * round($floorplan_margin * $dbu)) / 4.0}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]]} { lappend misplaced "$name (no pin)"; continue }
  set box [[lindex [$term getBPins] 0] getBBox]
  set want ""
  dict for {pattern place} $expected { if {$want eq "" && [string match $pattern $name]} { set want $place } }
  if {$want eq "corner"} {
    set near [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $corner_x, ([$box yMin] + [$box yMax]) / 2.0 - $corner_y) <= 2 * $dbu}]
    if {!$near} { lappend misplaced "$name (not at the notch corner)" }
  } elseif {[side $term] ne $want} {
    lappend misplaced "$name ([side $term], $want expected)"
  } elseif {[regexp {^req(\d)_} $name -> channel]} {
    set slot [expr {int((([$box xMin] + [$box xMax]) / 2.0 - round($floorplan_margin * $dbu)) / $group_width)}]
    if {$slot != $channel} { lappend misplaced "$name (above channel $slot)" }
  }
  foreach shape [[lindex [$term getBPins] 0] getBoxes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_pins $name }
  }
}
report pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"

# macros
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set core [$block getCoreArea]
set margin [expr {round($floorplan_margin * $dbu)}]
lassign $macro_grid grid_x grid_y
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} { lappend bad "$name [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
      || [overlaps $box [expr {$corner_x - $margin}] [$die yMin] [$die xMax] [expr {$corner_y + $margin}]]} { lappend bad "$name outside the core" }
  if {[$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} { lappend bad "$name off the grid" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box {*}[lmap edge {xMin yMin xMax yMax} { [$other getBBox] $edge }]]} { lappend bad "$name overlaps [$other getName]" }
  }
}
report macros [expr {[llength $macros] == 24 && ![llength $bad]}] "[llength $macros] macros, R0 or MY, inside the core and apart; faults: [expr {[llength $bad] ? [lrange $bad 0 5] : "none"}]"

# signal layers M1 to M7
set top_setting [lindex [lsort -dictionary [list [lindex [split $signal_layers -] end] [lindex [split $clock_layers -] end] $pin_layer_horizontal $pin_layer_vertical]] end]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
  }
}
report signal_layers [expr {[string range $top_setting 1 end] <= 7 && !$high_wires && ![llength $high_pins]}] \
  "highest signal layer in the settings $top_setting, $high_wires signal shapes and [llength $high_pins] pins above M7"

# scan chains: scan_out driven by a scan flip-flop once stitched
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
# the cell output or the port behind a net, through buffers and inverters
proc source_of {net} {
  for {set step 0} {$step < 8} {incr step} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} { return $driver }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc is_scan_flop {source} {
  expr {[string match *dbITerm* $source] && [string match SDF* [[[$source getInst] getMaster] getName]]}
}
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  for {set step 0} {$step < 64 && $pin ne "NULL" && [$pin getNet] ne "NULL"} {incr step} {
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set pin [$cell findITerm A]
    if {$pin eq "NULL"} { set pin [$cell findITerm CLK] }
  }
  return ""
}
set stitched 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set term [$block findBTerm scan_out\[$chain\]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set source [source_of [$term getNet]]
  if {![is_scan_flop $source]} continue
  incr stitched
  set length 0
  set clocks {}
  while {[is_scan_flop $source] && $length < 100000} {
    incr length
    set inst [$source getInst]
    lappend clocks [clock_root $inst]
    set scan_input [$inst findITerm SI]
    set source [expr {[$scan_input getNet] eq "NULL" ? "" : [source_of [$scan_input getNet]]}]
  }
  set clocks [lsort -unique $clocks]
  if {$source ne "scan_in\[$chain\]"} { lappend chain_faults "chain $chain starts at '$source'" }
  if {[llength $clocks] != 1} { lappend chain_faults "chain $chain mixes clocks $clocks" }
  puts "NOTE scan chain $chain: $length flip-flops on [join $clocks {, }]"
}
if {$stitched == 0} {
  report scan_chains [expr {$scan_chains_expected == 0}] "not yet stitched ($scan_chains_expected chains expected)"
} else {
  report scan_chains [expr {$stitched == $scan_chains_expected && ![llength $chain_faults]}] \
    "$stitched chains stitched, $scan_chains_expected expected; faults: [expr {[llength $chain_faults] ? $chain_faults : "none"}]"
}

# spare groups: complete, logic dont_touch, flip-flops free and clocked
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r\d+_c\d+)_(\w+)$} [$inst getName] -> group kind]} { dict lappend groups $group [list $kind $inst] }
}
set kinds [lsort [concat tie [dict keys $spare_cells]]]
set spare_faults {}
dict for {group members} $groups {
  if {[lsort [lmap member $members { lindex $member 0 }]] ne $kinds} { lappend spare_faults "$group incomplete" }
  foreach member $members {
    lassign $member kind inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend spare_faults "[$inst getName] unpowered" }
    }
    if {$kind eq "flop"} {
      if {[$inst isDoNotTouch]} { lappend spare_faults "[$inst getName] dont_touch" }
      if {[[$inst findITerm CLK] getNet] eq "NULL"} { lappend spare_faults "[$inst getName] unclocked" }
    } elseif {![$inst isDoNotTouch]} {
      lappend spare_faults "[$inst getName] not dont_touch"
    }
  }
}
lassign $spare_group_range low high
report spare_cells [expr {[dict size $groups] >= $low && [dict size $groups] <= $high && ![llength $spare_faults]}] \
  "[dict size $groups] groups (range $low to $high); faults: [expr {[llength $spare_faults] ? [lrange $spare_faults 0 4] : "none"}]"

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
