source [file join [file dirname [info script]] .. flow open.tcl]

# margins of the repair on the patched layout
set repair_setup_margin 0
set repair_hold_margin 12
set repair_slew_margin 25

load_repair_session patch_routed
set ::clock_tree_built 1
read_constraints flow
flow_exceptions
set block [ord::get_db_block]
set stage_out $out/repaired
file mkdir $stage_out

# extracted parasitics; the kit has one rule set, so both corners read the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out/routed.spef
foreach corner {SS FF} { read_spef -corner $corner $stage_out/routed.spef }
report_to eco1_repair_before.txt {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} \
  {report_check_types -max_slew -max_capacitance -violators} {report_checks -path_delay max -group_path_count 5} \
  {report_checks -path_delay min -group_path_count 5}

# released cells are not touched: only patch cells are sized, and buffers go on their nets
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
set released {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released $inst
  }
}

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [net_pins $net] }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal -max_utilization $max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin -max_utilization $max_utilization
global_connect
foreach inst $released { $inst setDoNotTouch 0 }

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
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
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
set report [open $stage_out/repaired.txt w]
puts $report "cells added by repair: $added"
puts $report "cells added or sized by repair: $touched"
puts $report "fill cells removed for legalisation: $moved_fill"
puts $report "nets to route again: [dict size $changed]"
close $report
puts [exec cat $stage_out/repaired.txt]

write_db $stage_out/$design_name.odb
