source [file join [file dirname [info script]] .. flow open.tcl]

# the released final database and the patch from eco1_patch.py
set stage_in $::env(ECO1_START)
set edits $::env(ECO1_EDITS)
read_db $stage_in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_out $out/patched
file mkdir $stage_out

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

# Verilog names to database names: the database escapes the brackets of generate blocks and register names,
# but not always a bus bit's last index
proc db_names {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set names [list $name $escaped]
  if {[regexp {^(.*)\\\[(\d+)\\\]$} $escaped -> stem bit]} { lappend names "$stem\[$bit\]" }
  return $names
}
proc find_object {kind name} {
  foreach candidate [db_names $name] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}
proc net_named {name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# a patch cell, new or taken from a spare group; spares keep their names
set spares_used {}
set new_cells {}
proc eco_cell {name master spare x y pins} {
  if {$spare ne ""} {
    set inst [find_object Inst $spare]
    if {$inst eq "NULL"} { error "eco1: spare $spare not found" }
    set spare_pins [lsort [lmap m [[$inst getMaster] getMTerms] { $m getName }]]
    set wanted_pins [lsort [lmap m [[[ord::get_db] findMaster $master] getMTerms] { $m getName }]]
    if {$spare_pins ne $wanted_pins} { error "eco1: spare $spare ([[$inst getMaster] getName]) does not take the pins of $master" }
    $inst setDoNotTouch 0
    # the tie nets of the spare group stay dont_touch for the spares still unused
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $kept
    }
    lappend ::spares_used [list $spare $name $master]
  } else {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} { error "eco1: no master $master" }
    if {[find_object Inst $name] ne "NULL"} { error "eco1: $name exists already" }
    set inst [odb::dbInst_create $::block $library_master [lindex [db_names $name] 1]]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $name has no pin $pin" }
    $iterm connect [net_named $net]
  }
  lappend ::new_cells $inst
}

# a register input moved from its released net to the patch
set rewired 0
proc eco_rewire {instance pin net released} {
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} { error "eco1: no register $instance" }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ni [db_names $released]} {
    error "eco1: $instance/$pin is on [[$iterm getNet] getName], not on $released"
  }
  $iterm disconnect
  $iterm connect [net_named $net]
  incr ::rewired
}

# fill comes out before legalisation, and back where no new cell stands
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

source $edits
global_connect
# the new registers on the scan chains
source [file join [file dirname [info script]] eco1_scan.tcl]
global_connect

# only new cells move in legalisation; spares stay where they stand
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Each new register goes on the clock net of the nearest register of its channel that hangs on the same tree as
# the leaf the patch gave it: the ungated register tree of clk_core. Run r20's first layout took the nearest register
# of any tree, put 15 new registers behind the write slots' clock gates, and failed equivalence and gate simulation.
set clocked 0
foreach inst $new_cells {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  if {![regexp {^(g_channel\\?\[\d+\\?\]\.u_slot_stream)\.} [$inst getName] -> stream]} { error "eco1: [$inst getName] in no channel" }
  if {[$clock getNet] eq "NULL" || ![regexp {^clknet_leaf_\d+_(.+)$} [[$clock getNet] getName] -> tree]} {
    error "eco1: [$inst getName] is not on a leaf net of a register tree"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    set other_clock [$other findITerm CLK]
    if {$other eq $inst || $other_clock eq "NULL" || [$other_clock getNet] eq "NULL"} continue
    if {[string first "$stream." [$other getName]] != 0 || [lsearch -exact $new_cells $other] >= 0} continue
    if {![string match "clknet_leaf_*_$tree" [[$other_clock getNet] getName]]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $other }
  }
  if {$best eq ""} { error "eco1: no register of $stream on the tree $tree" }
  $clock disconnect
  $clock connect [[$best findITerm CLK] getNet]
  incr clocked
}

# fill back where it still fits; new cells are looked up by row
set restored 0
set placed_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend placed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach item $fill {
  lassign $item name master x y orient
  set library_master [[ord::get_db] findMaster $master]
  set x_high [expr {$x + [$library_master getWidth]}]
  set blocked 0
  if {[dict exists $placed_boxes $y]} {
    foreach span [dict get $placed_boxes $y] {
      if {$x < [lindex $span 1] && $x_high > [lindex $span 0]} { set blocked 1; break }
    }
  }
  if {$blocked} continue
  set inst [odb::dbInst_create $block $library_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
global_connect

# nets whose pins changed or moved lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] && $inst ni $new_cells} continue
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
set report [open $stage_out/changed_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $report $name
}
close $report

set added [llength [lmap inst $new_cells { if {[dict exists $cells_before [$inst getName]]} continue; set inst }]]
set report [open $stage_out/patched.txt w]
puts $report "cells added: $added"
puts $report "spare cells used: [llength $spares_used]"
foreach item $spares_used { puts $report "  spare [lindex $item 0] for [lindex $item 1] ([lindex $item 2])" }
puts $report "register inputs rewired: $rewired"
puts $report "new registers clocked from a neighbour's clock net: $clocked"
puts $report "new registers on the scan chains: [llength $scan_new], with $scan_hops new hop buffers"
puts $report "fill cells removed: [llength $fill], put back: $restored"
puts $report "nets to route: [dict size $changed]"
close $report
puts [exec cat $stage_out/patched.txt]

write_db $stage_out/$design_name.odb
write_def $stage_out/$design_name.def
