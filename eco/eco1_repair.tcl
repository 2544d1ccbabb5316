source [file join [file dirname [info script]] .. flow open.tcl]

# margins of the repair on the patched layout
set repair_setup_margin 0
set repair_hold_margin 12
set repair_slew_margin 25

# before routing on the placement's estimate, after it on extracted wires
set stage_in $::env(ECO1_STAGE_IN)
set stage_name $::env(ECO1_STAGE_OUT)
set parasitics $::env(ECO1_PARASITICS)
load_repair_session $stage_in
set ::clock_tree_built 1
read_constraints flow
flow_exceptions
set block [ord::get_db_block]
set stage_out $out/$stage_name
file mkdir $stage_out

if {$parasitics eq "extracted"} {
  # the kit has one rule set, so both corners read the same file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_out/routed.spef
  foreach corner {SS FF} { read_spef -corner $corner $stage_out/routed.spef }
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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {$parasitics eq "extracted"} { global_route -start_incremental }
repair_design -slew_margin $repair_slew_margin -match_cell_footprint
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal -match_cell_footprint \
  -max_utilization $max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin -match_cell_footprint \
  -max_utilization $max_utilization
global_connect

# a released cell that repair resized to another width takes its old master back, since it must not move
set restored_masters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || ![dict exists $cells_before $name]} continue
  set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$inst getMaster] ne $old_master && [[$inst getMaster] getWidth] != [$old_master getWidth]} {
    $inst swapMaster $old_master
    incr restored_masters
  }
}
if {$parasitics eq "extracted"} { global_route -end_incremental }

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
set moved_fill 0
if {$touched} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst; incr moved_fill }
  }
  detailed_placement
}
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
puts $report "fill cells removed for legalisation: $moved_fill"
puts $report "nets to route again: [dict size $changed]"
close $report
puts [exec cat $stage_out/$stage_name.txt]

report_to ${stage_name}_after.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} \
  {report_check_types -max_slew -max_capacitance -violators}
write_db $stage_out/$design_name.odb
