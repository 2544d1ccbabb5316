source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow annotate.tcl]
source [file join $root scripts lane_procs.tcl]

# Lanes whose window is wider than the specification's 60 ps at SS get their latest bit's output driver swapped
# for its LVT twin. The twin has the same footprint and pins, so nothing moves and no wire changes. The margin
# keeps the lane inside its window once fill is placed.
set lane_spread_aim 58.0
set faster {R L}

set stage_in $::env(ECO1_STAGE_IN)
set stage_name $::env(ECO1_STAGE_OUT)
set stage_out $out/$stage_name
file mkdir $stage_out
read_db $out/$stage_in/$design_name.odb

# Extraction reorders every wire and drops the router's patches, so the swaps are chosen in one session and
# applied in a second one that never extracts.
if {$::env(ECO1_TUNE_STEP) eq "apply"} {
  set block [ord::get_db_block]
  set handle [open $stage_out/swaps.txt]
  set count 0
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line name master twin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco1_tune: $name is not a $master" }
    set new [[ord::get_db] findMaster $twin]
    if {$new eq "NULL"} { error "eco1_tune: no master $twin" }
    $inst swapMaster $new
    incr count
  }
  close $handle
  puts "eco1_tune: $count cells swapped"
  write_db $stage_out/$design_name.odb
  exit 0
}

read_corner SS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
annotate_extracted $stage_out/SS.spef
set ::clock_tree_built 1
read_constraints func

# the driver of a port's net and its faster twin ("" where there is none)
proc faster_twin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1_tune: no net on port $port" }
  set drivers [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1} { error "eco1_tune: $port has [llength $drivers] drivers" }
  set inst [lindex $drivers 0]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt]} { error "eco1_tune: $master has no threshold voltage suffix" }
  set index [lsearch -exact $::faster $vt]
  set twin [expr {$index < 0 || $index == [llength $::faster] - 1 ? "" : "$stem[lindex $::faster [expr {$index + 1}]]"}]
  list [$inst getName] $master $twin
}

set report [open $out/reports/eco1_tune.txt w]
puts $report "stage $stage_name from $stage_in, corner SS, extracted parasitics, lane windows aimed at $lane_spread_aim ps"
puts $report [format "%-6s %-5s %9s %9s  %-18s %-28s %-22s %s" group lane before after port cell from to]
set swapped 0
set left 0
set swaps {}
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
      replace_cell [get_cells $cell] [get_lib_cells */$twin]
      lappend swaps [list $cell $master $twin]
      lappend tried $cell
      set spread [lane_spread [lmap bit $ports { pin_arrival $bit min }] [lmap bit $ports { pin_arrival $bit max }]]
      puts $report [format "%-6s %-5d %9.1f %9.1f  %-18s %-28s %-22s %s" $group $lane $before $spread $port $cell $master $twin]
      incr swapped
    }
  }
}
puts $report "$swapped cells swapped, $left lanes left over the aim"
close $report
puts [exec cat $out/reports/eco1_tune.txt]

set handle [open $stage_out/swaps.txt w]
foreach swap $swaps { puts $handle $swap }
close $handle
