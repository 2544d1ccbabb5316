source [file join [file dirname [info script]] .. flow open.tcl]

# margins of the repair on the patched layout. Sign-off read setup 4 ps better than the flow's session on release
# 1.0 (+23.1 against +19.1 ps), and its bar is +15 ps at SS: the repair on extracted wires aims at +12 ps, and the
# one before routing at +20 ps on the global route's estimate, which read the worst patch path 4 ps slow in run
# r20 (+10.2 ps after that repair, +6.5 ps once routed).
set repair_setup_margin 20
set repair_hold_margin 12
set repair_slew_margin 25

# before routing on the global route's estimate (or the placement's), after it on extracted wires
set stage_in $::env(ECO1_STAGE_IN)
set stage_name $::env(ECO1_STAGE_OUT)
set parasitics $::env(ECO1_PARASITICS)
if {$parasitics eq "extracted"} { set repair_setup_margin 12 }
load_repair_session $stage_in
# Fill comes out before any timing: destroyed after the repair, in the same session, it left a database in which
# the finishing stage's fill placement did not end (in instance creation, on run r19's layout), while the same
# database written after a removal ahead of the repair placed its fill in 3 s.
set moved_fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst; incr moved_fill }
}
set ::clock_tree_built 1
read_constraints flow
flow_exceptions
set block [ord::get_db_block]
set stage_out $out/$stage_name
file mkdir $stage_out

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {$parasitics eq "extracted"} {
  # the kit has one rule set, so both corners read the same file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_out/routed.spef
  foreach corner {SS FF} { read_spef -corner $corner $stage_out/routed.spef }
} elseif {$parasitics eq "global"} {
  # Before routing, the wires are estimated from a global route of every net. The placement's estimate read
  # the patch's nets 30 ps and 14 ps of slew too fast on release 1.1's first layout (run r19). The fallback route
  # routes every net again, so the released wires go here: the global router leaves a net with wires out, and
  # the estimate then had no wire for it.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -congestion_report_file $stage_out/congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_to ${stage_name}_before.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} \
  {report_check_types -max_slew -max_capacitance -violators} {report_checks -path_delay max -group_path_count 5 -format end} \
  {report_checks -path_delay min -group_path_count 5 -format end}

# Released cells keep their place: sizing keeps each cell's footprint, and every released cell is locked in
# legalisation. A dont_touch on them would also bar buffers in front of their pins.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_cells {}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO1_START)
foreach inst [[[$start_db getChip] getBlock] getInsts] { dict set start_cells [$inst getName] 1 }
odb::dbDatabase_destroy $start_db

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [net_pins $net] }
}

if {$parasitics ne "placement"} { global_route -start_incremental }
# On extracted wires, the timer crashed (signal 11 in its arrival search, in one thread or several) on the first
# timing update after repair_design had buffered nets. With clock reconvergence pessimism removal off for the slew
# and setup repair it did not; setup is then judged without that credit, which can only add margin. Hold repair
# needs the credit, and runs with it back on.
# On extracted wires the repair runs only where the routed layout misses a margin or a limit, since every repair
# there costs a new route.
set crpr_off [expr {$parasitics eq "extracted"}]
set repair_needed 1
if {$parasitics eq "extracted"} {
  set worst_setup [sta::worst_slack -max]
  set worst_hold [sta::worst_slack -min]
  set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set repair_needed [expr {$worst_setup < $repair_setup_margin || $worst_hold < $repair_hold_margin || $limit_violations > 0}]
  puts "eco1: extracted setup $worst_setup, hold $worst_hold, slew and capacitance violations $limit_violations:\
    [expr {$repair_needed ? "repair" : "no repair needed"}]"
}
if {$repair_needed} {
  if {$crpr_off} { set ::sta_crpr_enabled 0 }
  repair_design -slew_margin $repair_slew_margin -match_cell_footprint
  repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal -match_cell_footprint \
    -max_utilization $max_utilization
  if {$crpr_off} { set ::sta_crpr_enabled 1 }
  repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin -match_cell_footprint \
    -max_utilization $max_utilization
  global_connect
}

# A released cell must not move. One that repair resized to another width keeps its new size on extracted wires
# where the new cell, at the same origin, stays in its row and overlaps no released cell (fill is out, and patch
# cells are legalised around it); otherwise, and always before routing, it takes its old master back.
proc fits_in_place {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set in_row 0
  foreach row [$::block getRows] {
    set r [$row getBBox]
    if {$x0 >= [$r xMin] && $x1 <= [$r xMax] && $y0 >= [$r yMin] && $y1 <= [$r yMax]} { set in_row 1; break }
  }
  if {!$in_row} { return 0 }
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![dict exists $::start_cells [$other getName]]} continue
    set b [$other getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} { return 0 }
  }
  return 1
}
set restored_masters 0
set resized_in_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || ![dict exists $cells_before $name]} continue
  set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$inst getMaster] ne $old_master && [[$inst getMaster] getWidth] != [$old_master getWidth]} {
    if {$parasitics eq "extracted" && [fits_in_place $inst]} {
      lappend resized_in_place "$name [$old_master getName] -> [[$inst getMaster] getName]"
      continue
    }
    $inst swapMaster $old_master
    incr restored_masters
  }
}
if {$parasitics ne "placement"} { global_route -end_incremental }

# new and resized patch cells are legalised around the locked rest
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} { incr touched }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $start_cells $name] || ([dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst])} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {$touched} { detailed_placement }
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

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
set report [open $stage_out/changed_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $report $name
}
close $report
set added 0
foreach inst [$block getInsts] { if {![dict exists $cells_before [$inst getName]]} { incr added } }
set report [open $stage_out/$stage_name.txt w]
puts $report "cells added by repair: $added"
puts $report "cells added or sized by repair: $touched"
puts $report "released cells set back to their own width: $restored_masters"
puts $report "released cells resized in place: [llength $resized_in_place]"
foreach line $resized_in_place { puts $report "  $line" }
puts $report "fill cells removed: $moved_fill"
puts $report "nets to route again: [dict size $changed]"
close $report
puts [exec cat $stage_out/$stage_name.txt]

report_to ${stage_name}_after.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} \
  {report_check_types -max_slew -max_capacitance -violators}
if {$parasitics eq "extracted" && !$repair_needed && $moved_fill == 0 && [dict size $changed] == 0} {
  # Nothing changed, so the stage's database is its input as read: the extraction rewrites every wire in its own
  # order and without the router's patches (run r22, whose final DEF then held none), so this session's database
  # is not written.
  file copy -force $::out/$stage_in/$design_name.odb $stage_out/$design_name.odb
  # file copy keeps the input's time, which would leave the stage older than its stamp
  file mtime $stage_out/$design_name.odb [clock seconds]
} else {
  write_db $stage_out/$design_name.odb
}
