source [file join [file dirname [info script]] open.tcl]

load_repair_session scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_constraints flow

# the clock port behind a net through buffers only, or nothing behind a clock gate
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# macros off the clock nets, so that the tree builder gives them no tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# forwarded clock buffers stay on the clk_tx port net, outside the tree
set forward_buffers [lmap name {u_forward_a.u_buffer u_forward_b.u_buffer} { $block findInst $name }]
foreach buffer $forward_buffers {
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
}

# no dummy loads: the tree builder finds no master for its INVx4 (CTS-0118)
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $cts_buffers -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load

# a leaf whose driver the obstruction-aware tree pushed across the channel macros hangs on the nearest buffer of the
# same level instead; such a leaf was the latest in its domain, and its registers take request ports
set levels {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_.*_(clk_core|clk_tx)_regs$} [$inst getName] -> level tree]} { dict lappend levels $tree/$level $inst }
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set rehung 0
set taken {}
foreach leaf [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(clk_core|clk_tx)_regs$} [$leaf getName] -> tree]} continue
  set input [$leaf findITerm A]
  set driver [[[$input getNet] getFirstOutput] getInst]
  if {![regexp {^clkbuf_(\d+)_} [$driver getName] -> level] || ![dict exists $levels $tree/$level]} continue
  set reach [distance $leaf $driver]
  if {$reach < $leaf_reach * $dbu} continue
  set nearest [lindex [lsort -integer -index 0 [lmap other [dict get $levels $tree/$level] { list [distance $leaf $other] $other }]] 0]
  lassign $nearest closer other
  if {$closer > $reach / 3} continue
  dict incr taken $other
  $input disconnect
  $input connect [[$other findITerm Y] getNet]
  puts [format "cts: %s from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$driver getName] [expr {$reach / double($dbu)}] \
    [$other getName] [expr {$closer / double($dbu)}]]
  incr rehung
}
puts "cts: $rehung leaves hung on a nearer buffer"

# a buffer that took more than a few leaves is split in two, left and right, on the same input net
dict for {parent count} $taken {
  if {$count <= $leaf_takers} continue
  set output [[$parent findITerm Y] getNet]
  set loads [lsort -integer -index 0 [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    list [lindex [center [$iterm getInst]] 0] $iterm
  }]]
  set clone [odb::dbInst_create $block [$parent getMaster] [$parent getName]_split]
  set half [odb::dbNet_create $block [$output getName]_split]
  $half setSigType CLOCK
  [$clone findITerm A] connect [[$parent findITerm A] getNet]
  [$clone findITerm Y] connect $half
  set right [lrange $loads [expr {[llength $loads] / 2}] end]
  foreach load $right {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $half
  }
  lassign [center [[lindex $right 0 1] getInst]] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts [format "cts: %s split, %d of its %d leaves on %s" [$parent getName] [llength $right] [llength $loads] [$clone getName]]
}
repair_clock_nets
foreach buffer $forward_buffers {
  [$buffer findITerm A] connect [[$block findBTerm clk_tx] getNet]
  $buffer setDoNotTouch 1
}

# macros onto a buffer of their own, fed from the parent of the nearest leaf of their clock's register tree,
# so that they arrive with the registers and slow no register leaf
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers == 0} continue
  set box [[$driver getInst] getBBox]
  dict lappend leaves [root_port $net] [list [[[$driver getInst] findITerm A] getNet] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set macro_index 0
foreach {iterm clock} $macro_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  if {![dict exists $leaves $clock]} { error "no register leaf found on $clock, only on [dict keys $leaves]" }
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_macro_$macro_index]
  $buffer setOrigin [expr {max($x - 2000, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "cts: %s/%s from %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr macro_index
}

# clk_core port: a strong buffer beside it, so that the port's driver does not see the long net to the root
set port_net [[$block findBTerm clk_core] getNet]
set root_pins [lmap iterm [$port_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set box [[$block findBTerm clk_core] getBBox]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $root_pins \
  -location [list [expr {([[$block getCoreArea] xMin] + 1000) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
  -buffer_name clkbuf_port_clk_core -net_name clknet_port_clk_core
global_connect
detailed_placement

# propagated clocks from here on
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# clk_tx trunk: lane data must lag its forwarded clock by 320 to 450 ps at SS so that FF stays clear of the PHY's
# hold window, so delay goes into the trunk ahead of every branch, keeping all clk_tx registers together
set lane_target 370.0
set lane_ports [get_ports {lane_a_data[*] lane_a_valid[*] lane_b_data[*] lane_b_valid[*]}]
set lane_pins [lmap port $lane_ports { sta::get_port_pin $port }]
set forward_pins [lmap port [get_ports {fwd_a fwd_b}] { sta::get_port_pin $port }]
set trunk_net [[$block findBTerm clk_tx] getNet]
set root_input ""
foreach iterm [$trunk_net getITerms] {
  if {![string match u_forward_* [[$iterm getInst] getName]]} { lappend root_input $iterm }
}
if {[llength $root_input] != 1} { error "clk_tx port drives [llength $root_input] cells besides the forwarded clocks" }
set trunk_count 0
for {set round 0} {$round < 4} {incr round} {
  set lag [expr {[mean_arrival $lane_pins] - [mean_arrival $forward_pins]}]
  puts [format "cts: lane lag at SS %.1f ps after %d trunk buffers" $lag $trunk_count]
  set missing [expr {$lane_target - $lag}]
  if {$missing < 15.0} break
  set step [expr {max(1, round($missing / 26.0))}]
  for {set i 0} {$i < $step} {incr i} {
    set load_pin [get_pins [[$root_input getInst] getName]/[[$root_input getMTerm] getName]]
    set box [[$root_input getInst] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clk_tx_trunk_$trunk_count -net_name clk_tx_trunk_$trunk_count
    set root_input [[$root_input getNet] getFirstOutput]
    set root_input [[$root_input getInst] findITerm A]
    incr trunk_count
  }
  estimate_parasitics -placement
}
detailed_placement

# repair in the flow session
flow_exceptions
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal -max_utilization $max_utilization -repair_tns 100
repair_timing -hold -hold_margin 15 -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_to cts.txt {report_design_area} {report_clock_skew} {report_worst_slack -max} {report_tns -max} \
  {report_worst_slack -min} {report_tns -min}
save_checkpoint cts
