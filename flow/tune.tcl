source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow annotate.tcl]
source [file join $root scripts lane_procs.tcl]

# Four kinds of in-place swap, each for a twin of the same footprint and pins, so that nothing moves and no wire
# changes:
# - a clock whose latest register or macro clock pin lies later than the insertion aim at SS, or more than the skew
#   aim after its earliest pin, gets the last clock cell ahead of that pin swapped for its faster twin, deepest
#   first, so that as few other pins as possible move;
# - a lane whose window is wider than the specification's 60 ps at SS gets its latest bit's output driver swapped
#   for its LVT twin;
# - where the worst setup path at SS misses the setup aim, its slowest cell that has an LVT twin is swapped for it,
#   until the aim is met;
# - a pin whose slew at SS exceeds the slew aim gets its net's driver swapped for its LVT twin.
# The aims keep 2 ps of the specification's limits (350 ps of insertion, 80 ps of skew, 60 ps of window) and of a
# setup margin of +15 ps at SS, and 2% of the kit's slew limit (320 ps).
set insertion_aim 348.0
set skew_aim 78.0
set lane_spread_aim 58.0
set setup_aim 17.0
set slew_aim 313.6
set clock_faster {R L SL}
set faster {R L}
set periods {clk_core 1111.0 clk_tx 1333.0}

# the cell libraries of every flavour that this session's settings name (VT_TAGS): the swaps' twins may be of a
# flavour that the database read from the last stage does not hold yet
proc read_missing_lefs {} {
  foreach lef $::cell_lefs {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} { read_lef $lef }
  }
}

set stage_in $::env(TUNE_STAGE_IN)
set stage_name $::env(TUNE_STAGE_OUT)
set stage_out $out/$stage_name
file mkdir $stage_out
read_db $out/$stage_in/$design_name.odb
read_missing_lefs

# Extraction reorders every wire and drops the router's patches, so the swaps are chosen in one session and
# applied in a second one that never extracts.
if {$::env(TUNE_STEP) eq "apply"} {
  set block [ord::get_db_block]
  set handle [open $stage_out/swaps.txt]
  set count 0
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line name master twin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "tune: $name is not a $master" }
    set new [[ord::get_db] findMaster $twin]
    if {$new eq "NULL"} { error "tune: no master $twin" }
    $inst swapMaster $new
    incr count
  }
  close $handle
  puts "tune: $count cells swapped"
  write_db $stage_out/$design_name.odb
  exit 0
}

read_corner SS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
annotate_extracted $stage_out/SS.spef
set ::clock_tree_built 1
read_constraints func

# a cell swapped for its twin in the timer's session; a twin without Liberty or layout is an error, not a warning
proc swap_cell {name twin} {
  set lib_cell [get_lib_cells -quiet */$twin]
  if {[llength $lib_cell] != 1 || [[ord::get_db] findMaster $twin] eq "NULL"} {
    error "tune: $twin has no Liberty or no layout in this session (VT_TAGS '$::vt_tags')"
  }
  replace_cell [get_cells $name] $lib_cell
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {$master ne $twin} { error "tune: $name is still a $master after the swap to $twin" }
}

# a cell's faster twin in the list of flavours ("" where there is none)
proc twin_of {master order} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt]} { error "tune: $master has no threshold voltage suffix" }
  set index [lsearch -exact $order $vt]
  expr {$index < 0 || $index == [llength $order] - 1 ? "" : "$stem[lindex $order [expr {$index + 1}]]"}
}

# late rising arrivals at the register and macro clock pins of one clock, as the clock check reads them
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  if {![dict size $arrivals]} { error "tune: no clock pins of $clock" }
  return $arrivals
}

# the database instances of the clock cells that drive a clock pin, nearest first, back to the port or to a cell
# with more than one clock input
proc clock_path_cells {pin} {
  set cells {}
  set current [get_pins $pin]
  while {[llength $cells] < 100} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set cell [get_cells -of_objects [lindex $drivers 0]]
    lappend cells [sta::sta_to_db_inst $cell]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} { lappend inputs $input }
    }
    if {[llength $inputs] != 1} break
    set current [lindex $inputs 0]
  }
  return $cells
}

# the driver of a port's net and its faster twin ("" where there is none)
proc faster_twin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "tune: no net on port $port" }
  set drivers [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1} { error "tune: $port has [llength $drivers] drivers" }
  set inst [lindex $drivers 0]
  set master [[$inst getMaster] getName]
  list [$inst getName] $master [twin_of $master $::faster]
}

set report [open $out/reports/tune.txt w]
puts $report "stage $stage_name from $stage_in, corner SS, extracted parasitics, insertion aimed at $insertion_aim ps,\
  skew at $skew_aim ps, lane windows at $lane_spread_aim ps"
set swaps {}
set clock_swapped 0
set clock_left 0
puts $report [format "%-9s %9s %9s  %-40s %-26s %-26s %s" clock before after pin cell from to]
foreach clock [dict keys $periods] {
  set arrivals [clock_arrivals $clock]
  set before [tcl::mathfunc::max {*}[dict values $arrivals]]
  set latest $before
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts $report [format "%-9s skew %.1f ps, earliest %.1f ps, latest %.1f ps" $clock [expr {$latest - $earliest}] $earliest $latest]
  set tried {}
  while {$latest > min($insertion_aim, $earliest + $skew_aim)} {
    set pin [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
    set chosen ""
    foreach inst [clock_path_cells $pin] {
      if {[$inst getName] in $tried} continue
      set master [[$inst getMaster] getName]
      set twin [twin_of $master $clock_faster]
      if {$twin ne ""} {
        set chosen [$inst getName]
        break
      }
    }
    if {$chosen eq ""} {
      puts $report [format "%-9s %9.1f %9.1f  %-40s %s" $clock $before $latest $pin "none left"]
      incr clock_left
      break
    }
    swap_cell $chosen $twin
    lappend swaps [list $chosen $master $twin]
    lappend tried $chosen
    set arrivals [clock_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts $report [format "%-9s %9.1f %9.1f  %-40s %-26s %-26s %s" $clock $before $latest $pin $chosen $master $twin]
    incr clock_swapped
  }
  puts $report [format "%-9s skew %.1f ps after the swaps" $clock [expr {$latest - $earliest}]]
}
puts $report "$clock_swapped clock cells swapped, $clock_left clocks left over the aim"
puts $report [format "%-6s %-5s %9s %9s  %-18s %-28s %-22s %s" group lane before after port cell from to]
set swapped 0
set left 0
foreach group {a b} {
  for {set lane 0} {$lane < 16} {incr lane} {
    set ports [lane_ports $group $lane]
    set before [lane_spread [lmap bit $ports { pin_arrival $bit min }] [lmap bit $ports { pin_arrival $bit max }]]
    set spread $before
    set tried {}
    while {$spread > $lane_spread_aim} {
      # the bit that sets the window's late edge, or its early edge where that side is wider
      set earlies [lmap bit $ports { pin_arrival $bit min }]
      set lates [lmap bit $ports { pin_arrival $bit max }]
      set late_side [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
      set values [expr {$late_side >= $spread ? $lates : $earlies}]
      set port [lindex $ports [lsearch -exact $values [tcl::mathfunc::max {*}$values]]]
      lassign [faster_twin $port] cell master twin
      if {$twin eq "" || $cell in $tried} {
        puts $report [format "%-6s %-5d %9.1f %9.1f  %-18s %-28s %-22s %s" $group $lane $before $spread $port $cell $master "none left"]
        incr left
        break
      }
      swap_cell $cell $twin
      lappend swaps [list $cell $master $twin]
      lappend tried $cell
      set spread [lane_spread [lmap bit $ports { pin_arrival $bit min }] [lmap bit $ports { pin_arrival $bit max }]]
      puts $report [format "%-6s %-5d %9.1f %9.1f  %-18s %-28s %-22s %s" $group $lane $before $spread $port $cell $master $twin]
      incr swapped
    }
  }
}
puts $report "$swapped cells swapped, $left lanes left over the aim"

# setup: the worst path's slowest cell with a faster twin, path by path
proc worst_setup_end {} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} { error "tune: no setup path" }
  return $worst
}
puts $report [format "%-12s %9s %9s  %-40s %-26s %-26s %s" setup before after endpoint cell from to]
set setup_swapped 0
set setup_left 0
set tried {}
for {set round 0} {$round < 100} {incr round} {
  set end [worst_setup_end]
  set before [get_property $end slack]
  if {$before >= $setup_aim} break
  set chosen ""
  set chosen_delay 0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set delay [expr {$arrival - $previous}]
      if {[$inst getName] ni $tried && [twin_of [[$inst getMaster] getName] $faster] ne "" && $delay > $chosen_delay} {
        set chosen $inst
        set chosen_delay $delay
      }
    }
    set previous $arrival
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  if {$chosen eq ""} {
    puts $report [format "%-12s %9.1f %9.1f  %-40s %s" setup $before $before $endpoint "none left"]
    incr setup_left
    break
  }
  set master [[$chosen getMaster] getName]
  set twin [twin_of $master $faster]
  swap_cell [$chosen getName] $twin
  lappend swaps [list [$chosen getName] $master $twin]
  lappend tried [$chosen getName]
  puts $report [format "%-12s %9.1f %9.1f  %-40s %-26s %-26s %s" setup $before [get_property [worst_setup_end] slack] \
    $endpoint [$chosen getName] $master $twin]
  incr setup_swapped
}
puts $report "$setup_swapped cells swapped for setup, worst setup slack [format %.1f [get_property [worst_setup_end] slack]] ps,\
  $setup_left paths left under the aim"

# slew: the pins over the aim, from the timer's own report, and their nets' drivers
proc slew_violators {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin $slew
    } elseif {[string match *VIOLATED* $line]} {
      error "tune: unread slew line '$line'"
    }
  }
  return $pins
}
set_max_transition $slew_aim [current_design]
puts $report [format "%-12s %-44s %9s  %-30s %-26s %s" slew pin slew cell from to]
set slew_swapped 0
set violators [slew_violators]
set drivers {}
foreach {pin slew} $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "tune: $pin is driven by [llength $driver] pins" }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $drivers} {
    puts $report [format "%-12s %-44s %9.1f  %-30s %s" slew $pin $slew [$inst getName] "swapped above"]
    continue
  }
  set twin [twin_of $master $faster]
  puts $report [format "%-12s %-44s %9.1f  %-30s %-26s %s" slew $pin $slew [$inst getName] $master \
    [expr {$twin eq "" ? "none" : $twin}]]
  if {$twin eq ""} continue
  swap_cell [$inst getName] $twin
  lappend swaps [list [$inst getName] $master $twin]
  lappend drivers [$inst getName]
  incr slew_swapped
}
set left_over [slew_violators]
puts $report "$slew_swapped drivers swapped for slew, [expr {[llength $violators] / 2}] pins over $slew_aim ps before,\
  [expr {[llength $left_over] / 2}] after"
foreach {pin slew} $left_over { puts $report [format "%-12s %-44s %9.1f  still over the aim" slew $pin $slew] }
close $report
puts [exec cat $out/reports/tune.txt]

set handle [open $stage_out/swaps.txt w]
foreach swap $swaps { puts $handle $swap }
close $handle
