source [file join [file dirname [info script]] open.tcl]

load_checkpoint global $placement_corner

# tie cells beside their loads, and a buffer at every port
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout [lindex $tie 0]/[lindex $tie 1] -separation $tie_separation
}
buffer_bare_ports
global_connect

# spare groups on a regular grid over the L core, moved off the macros, every input tied low; the logic is
# dont_touch, the flip-flop is not, because the tree builder stops on a dont_touch sink (ODB-0370)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set notch $box }
}
set keepout [expr {round(($macro_halo + 1.0) * $dbu)}]
set macro_boxes {}
set flops {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  } elseif {[$inst findITerm CLK] ne "NULL" && [string match *DFF* [[$inst getMaster] getName]]} {
    lappend flops [list [$box xMin] [$box yMin] $inst]
  }
}

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x > $left && $x < $right && $y > $bottom && $y < $top}
}

# the clock port behind a register, through buffers and clock gates
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [[$net getFirstOutput] getInst]
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "no clock port behind [$inst getName]"
}

set pitch [expr {round($spare_pitch * $dbu)}]
set group_width [expr {round(8.0 * $dbu)}]
set spare_origins {}
set untouchable {}
for {set row 0} {[$core yMin] + $pitch / 2 + $row * $pitch < [$core yMax]} {incr row} {
  for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch - $group_width / 2}]
    set y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
    foreach box $macro_boxes {
      if {![inside $x $y $box] && ![inside [expr {$x + $group_width}] $y $box]} continue
      lassign $box left bottom right top
      set moves [list [list [expr {$left - $group_width}] $y] [list $right $y] [list $x $bottom] [list $x $top]]
      set moves [lmap move $moves { list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move }]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set blocked [expr {$x < [$core xMin] || $x + $group_width > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]
      || ($x + $group_width > [$notch xMin] - round($floorplan_margin * $dbu) && $y < [$notch yMax] + round($floorplan_margin * $dbu))}]
    foreach box $macro_boxes {
      if {[inside $x $y $box] || [inside [expr {$x + $group_width}] $y $box]} { set blocked 1 }
    }
    foreach placed $spare_origins {
      if {abs([lindex $placed 0] - $x) + abs([lindex $placed 1] - $y) < $pitch / 2} { set blocked 1 }
    }
    if {$blocked} continue
    lappend spare_origins [list $x $y]

    set name [format spare_r%02d_c%02d $row $column]
    set nearest [lindex [lsort -integer -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
    }]] 0 1]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set left [expr {$x + [[$tie getMaster] getWidth]}]
    foreach {kind master} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [clock_net $nearest]
      } else {
        lappend untouchable $inst
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    lappend untouchable $tie
    $low setDoNotTouch 1
  }
}
puts "spares: [llength $spare_origins] groups of [expr {[llength $spare_cells] / 2}] cells and a tie cell"

# supplies first: global_connect skips dont_touch cells
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }

# electrical repair, then legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# placement-stage setup repair
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_to detail_place.txt {report_design_area} {report_cell_usage} {report_worst_slack -max} {report_tns -max}
save_checkpoint placed
