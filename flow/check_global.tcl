source [file join [file dirname [info script]] open.tcl]

set mode $::env(MODE)
load_checkpoint global $placement_corner $mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {item text} {
  lappend ::failures $item
  puts "FAIL $item: $text"
}

# constraints that match nothing
foreach line [split $constraint_messages \n] {
  if {[regexp {not found|matched no|no match|nothing} $line]} { fail sdc_match $line }
}

# unconstrained endpoints and ports, apart from clock outputs and the asynchronous inputs
set exempt $asynchronous_inputs
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend exempt [get_full_name $source] } }
tee -variable setup_text -quiet {check_setup -verbose}
set category ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> category]} continue
  set name [string trim $line]
  if {$name ne "" && $name ni $exempt} { fail constrained "$category $name" }
}
set unconstrained [find_timing_paths -unconstrained -group_path_count 1000 -endpoint_path_count 1]
foreach end $unconstrained {
  if {![$end is_unconstrained]} continue
  set pin [get_full_name [get_property $end endpoint]]
  if {$pin ni $exempt} { fail unconstrained $pin }
}

# macros placed, legal and apart
set core [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { fail macro "$name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { fail macro "$name has orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  if {[$box xMax] > [$notch xMin] - round($floorplan_margin * $dbu) && [$box yMin] < [$notch yMax] + round($floorplan_margin * $dbu)} {
    fail macro "$name reaches into the notch"
  }
  lassign $macro_grid grid_x grid_y
  if {[$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} { fail macro "$name is off the placement grid" }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail macro "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 24} { fail macro "[llength $macros] macros, 24 expected" }

# supply pins
set supplies {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supplies $type]} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supplies $type]"
    }
  }
}
# global placement leaves cells off the rows, so the grid is checked on its own shapes here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail grid "$net: $message" }
}

if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] items in mode $mode"
  exit 1
}
puts "CHECK PASS: constraints, macros and supplies in mode $mode"
