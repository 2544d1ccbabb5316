set script [file normalize [info script]]
set eco_dir [file dirname $script]
set work $::env(ECO_OUT)/route_held
file mkdir $work
set ::env(FLOW_OUT) $work
source [file join [file dirname $eco_dir] flow open.tcl]
set step [expr {[info exists ::env(ROUTE_HELD_STEP)] ? $::env(ROUTE_HELD_STEP) : "main"}]

source [file join $eco_dir route_procs.tcl]

# shapes of a routed net: segments and vias from the path iterator, patches from the opcodes, since the
# iterator skips the router's RECT patches
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set point [$item cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item

  set tech [[ord::get_db] getTech]
  set block [$wire getBlock]
  set layer NULL
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set code [expr {$opcode & 0x1f}]
    if {$code == 0 || $code == 1 || $code == 13} {
      set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $index]]
    } elseif {$code == 7 || $code == 8} {
      set via [expr {$code == 7 ? [odb::dbVia_getVia $block [$wire getData $index]] \
        : [odb::dbTechVia_getTechVia $tech [$wire getData $index]]}]
      set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$code == 14} {
      lassign [$wire getCoord $index] x y
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
      lappend shapes [list box $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
      incr index 3
    }
  }
  return $shapes
}

# metal and cut boxes of a shape list, a group a shape, for the connectivity check
proc layer_boxes {shapes} {
  set groups {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "box"} {
      lassign $shape - layer x1 y1 x2 y2
      lappend groups [list [list [$layer getName] $x1 $y1 $x2 $y2]]
      continue
    }
    lassign $shape - via x y
    set group {}
    foreach box [$via getBoxes] {
      lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    lappend groups $group
  }
  return $groups
}

proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $boxes]
  }
  return $pins
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# pins of the net that no wire joins to the first pin; touching boxes on a layer join
proc open_pins {net} {
  set boxes {}
  set owner {}
  set group_id 0
  foreach group [concat [layer_boxes [wire_shapes [$net getWire]]] [lmap pin [pin_boxes $net] { lindex $pin 1 }]] {
    foreach box $group {
      lappend boxes $box
      lappend owner $group_id
    }
    incr group_id
  }
  set pins [pin_boxes $net]
  set pin_base [expr {$group_id - [llength $pins]}]
  set count [llength $boxes]
  for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $boxes $first] layer ax1 ay1 ax2 ay2
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $boxes $second] other bx1 by1 bx2 by2
      if {[lindex $owner $first] != [lindex $owner $second]} {
        if {$layer ne $other || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} continue
      }
      set parent([find_root parent $first]) [find_root parent $second]
    }
  }
  set first_root {}
  set open {}
  set pin_root {}
  for {set index 0} {$index < $count} {incr index} {
    set pin [expr {[lindex $owner $index] - $pin_base}]
    if {$pin < 0} continue
    dict lappend pin_root $pin [find_root parent $index]
  }
  for {set pin 0} {$pin < [llength $pins]} {incr pin} {
    set roots [expr {[dict exists $pin_root $pin] ? [dict get $pin_root $pin] : {}}]
    if {$pin == 0} {
      set first_root $roots
      continue
    }
    set joined 0
    foreach root $roots { if {$root in $first_root} { set joined 1 } }
    if {!$joined} { lappend open [lindex $pins $pin 0] }
  }
  return $open
}

if {$step eq "scratch"} {
  # scratch session: every routed net becomes a special net with fixed shapes
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(ROUTE_HELD_DEF)
  set block [ord::get_db_block]
  remove_fillers

  set held 0
  foreach net [$block getNets] {
    if {![signal_net $net] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "route_held: $held nets held as special wires"

  # keep-outs around earlier markers on held shapes
  set tech [[ord::get_db] getTech]
  foreach line [read_lines $::env(ROUTE_HELD_KEEPOUTS)] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  # the global route sees no held wire, so it only guides the few nets and must not stop the step
  global_route -congestion_report_file $work/congestion.rpt -verbose -allow_congestion
  # Held shapes never move, so a violation against them that is left after a dozen iterations stays to the last
  # (three shorts over new cells' pins were still there after 16 iterations of a minute each). The caller releases
  # the held net or stops.
  detailed_route -output_drc $work/route_drc.rpt -verbose 1 -droute_end_iter 12
  write_lines $work/violations.txt [detailed_route_num_drvs]
  write_def $work/routed.def
  exit
}

if {$step eq "check"} {
  read_db $work/spliced.odb
  drt::check_drc -output_file $work/check_drc.rpt
  check_antennas -report_file $work/antenna.txt
  exit
}

proc run_step {name args} {
  exec env ROUTE_HELD_STEP=$name THREADS=$::threads ECO_OUT=$::env(ECO_OUT) {*}$args \
    openroad -no_init -no_splash -exit -threads $::threads $::script >@ stdout 2>@ stderr
}

# markers of the whole-database check, and those that name a routed net
proc read_markers {file routed_names} {
  set all 0
  set routed {}
  set marker {}
  foreach line [concat [read_lines $file] {{violation type: end}}] {
    if {![string match "violation type:*" $line]} {
      if {[llength $marker]} { lappend marker [string trim $line] }
      continue
    }
    if {[llength $marker]} {
      incr all
      set nets {}
      foreach {- source} [regexp -all -inline {net:(\S+)} [lindex $marker 1]] {
        if {[dict exists $routed_names $source]} { lappend nets $source }
      }
      regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [lindex $marker 2] \
        - x1 y1 x2 y2 layer
      if {[llength $nets]} { lappend routed [list $nets $layer $x1 $y1 $x2 $y2 [join $marker {; }]] }
    }
    set marker [list [string trim $line]]
  }
  return [list $all $routed]
}

set threads $::env(THREADS)
set start [clock seconds]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTE_HELD_KEEP=clock holds the clock nets only: every other signal net loses its wires and is routed again, and
# a clock net without wires whose connections and cells equal those of the released layout (ROUTE_HELD_FROM, its
# DEF) gets the released wiring back. Clock nets are those of signal type CLOCK, which the tree builder gives them.
set keep [expr {[info exists ::env(ROUTE_HELD_KEEP)] ? $::env(ROUTE_HELD_KEEP) : "all"}]
if {$keep ni {all clock}} { error "route_held: ROUTE_HELD_KEEP must be all or clock, not $keep" }
set cleared 0
set restored {}
set bare {}
if {$keep eq "clock"} {
  lassign [clear_unclocked_wires $block] cleared bare
  set restored [restore_clock_wiring $block $::env(ROUTE_HELD_FROM) $work $bare]
  puts "route_held: clock nets held; $cleared other nets' wires removed, [llength $restored] of [llength $bare]\
    clock nets without wires given the released wiring"
}

# nets to route: signal nets without wires; held: every other signal net with wires
set routed {}
set held 0
set single 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  if {[$net getWire] ne "NULL"} {
    incr held
  } elseif {[terminal_count $net] >= 2} {
    lappend routed $net
  } else {
    incr single
  }
}
puts "route_held: [llength $routed] nets to route, $held held, $single without wires and with fewer than two pins"
if {[llength $routed] == 0} { error "route_held: no unrouted signal net in $::env(ECO_IN)" }
write_def $work/input.def
set routed_names [dict create]
foreach net $routed { dict set routed_names [$net getName] $net }

# Each pass routes in the scratch session and checks the spliced database whole. A net that a marker names loses
# its wires and is routed again in the next pass, with a keep-out of the corner spacing around the marker.
set release_limit [expr {[info exists ::env(ECO_RELEASE)] ? $::env(ECO_RELEASE) : 0}]
set released {}
set keepouts {}
set pending $routed
set passes {}
set last_pass 4
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  set pass_start [clock seconds]
  if {$pass == 1} {
    set scratch_def $work/input.def
  } else {
    set scratch_def $work/pass$pass.def
    write_def $scratch_def
  }
  write_lines $work/keepouts.txt $keepouts
  file delete $work/route_drc.rpt $work/violations.txt $work/routed.def
  run_step scratch ROUTE_HELD_DEF=$scratch_def ROUTE_HELD_KEEPOUTS=$work/keepouts.txt ROUTE_HELD_PASS=$pass
  if {![file exists $work/route_drc.rpt]} { write_lines $work/route_drc.rpt {} }
  file copy -force $work/route_drc.rpt $work/route_drc_pass$pass.rpt

  # router markers against a keep-out are counted apart from real ones; held nets in a marker can be released
  set violations 0
  set keepout_conflicts 0
  set blocking [dict create]
  set blocked [dict create]
  foreach line [read_lines $work/route_drc.rpt] {
    if {![string match "*srcs:*" $line]} continue
    if {[string match "*obstruction:*" $line]} {
      incr keepout_conflicts
      continue
    }
    incr violations
    foreach {- source} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $routed_names $source]} {
        dict set blocked $source [dict get $routed_names $source]
      } elseif {[set net [$block findNet $source]] ne "NULL" && [signal_net $net] && [$net getWire] ne "NULL"} {
        dict set blocking $source $net
      }
    }
  }
  set reported [string trim [lindex [read_lines $work/violations.txt] 0]]
  if {$violations + $keepout_conflicts != $reported} {
    error "route_held: router reported $reported violations, its report lists [expr {$violations + $keepout_conflicts}]"
  }
  splice $pending $work/routed.def $work
  write_db $work/spliced.odb
  file delete $work/check_drc.rpt
  run_step check
  if {![file exists $work/check_drc.rpt]} { write_lines $work/check_drc.rpt {} }
  lassign [read_markers $work/check_drc.rpt $routed_names] markers routed_markers
  lappend passes [list $pass [llength $pending] $violations $markers $routed_markers \
    [expr {[clock seconds] - $pass_start}] $keepout_conflicts [dict keys $blocking]]
  if {$violations > 0 && ($release_limit == 0 || [llength $released] + [dict size $blocking] > $release_limit)} break
  if {$violations == 0 && [llength $routed_markers] == 0} break
  if {$pass == $last_pass} break

  # held nets in router violations are released only when allowed, and count against the limit
  set again $blocked
  dict for {name net} $blocking {
    odb::dbWire_destroy [$net getWire]
    dict set routed_names $name $net
    lappend routed $net
    lappend released $name
    dict set again $name $net
  }
  foreach marker $routed_markers {
    lassign $marker nets layer x1 y1 x2 y2
    foreach name $nets { dict set again $name [dict get $routed_names $name] }
    set on_released 0
    foreach {- source} [regexp -all -inline {net:(\S+)} [lindex $marker end]] {
      if {[dict exists $blocking $source]} { set on_released 1 }
    }
    if {$on_released} continue
    set margin 0.004
    lappend keepouts [list $layer [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  set pending [dict values $again]
  foreach net $pending { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
}

# every routed net has wires that join all of its pins
set unrouted {}
set open {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins [open_pins $net]
  if {[llength $pins] > 0} { lappend open "[$net getName]: $pins" }
}

file copy -force $work/spliced.odb $::env(ECO_OUT)/$design_name.odb
write_def $work/output.def
write_lines $work/nets.txt [dict keys $routed_names]
set compare_status 0
if {[catch {exec python3 $eco_dir/route_held.py compare $work/input.def $work/output.def $work/nets.txt} comparison]} {
  set compare_status 1
}

# report
set report [open $::env(ECO_OUT)/route_held.txt w]
puts $report "input: $::env(ECO_IN)"
puts $report "output: $::env(ECO_OUT)/$design_name.odb"
puts $report "threads: $threads, total: [expr {[clock seconds] - $start}] s"
puts $report "held nets: [expr {$held - [llength $released]}], nets routed: [llength $routed], unroutable\
  (fewer than two pins): $single"
puts $report "held nets released (ECO_RELEASE $release_limit): [llength $released] $released"
if {$keep eq "clock"} {
  set clock_routed [lmap name [dict keys $routed_names] { if {[[$block findNet $name] getSigType] ne "CLOCK"} continue; set name }]
  puts $report "held: clock nets only (ROUTE_HELD_KEEP clock); other signal nets' wires removed: $cleared"
  puts $report "clock nets without wires on entry: [llength $bare], given the wiring of\
    $::env(ROUTE_HELD_FROM): [llength $restored]"
  puts $report "clock nets routed: [llength $clock_routed] [lsort $clock_routed]"
}
foreach entry $passes {
  lassign $entry pass count violations markers routed_markers seconds keepout_conflicts blocking
  puts $report "pass $pass: $count nets, $seconds s, router violations $violations (and $keepout_conflicts against\
    keep-outs), check of the spliced database $markers markers, [llength $routed_markers] on routed nets"
  if {[llength $blocking]} { puts $report "  held nets in router violations: $blocking" }
  foreach marker [lrange $routed_markers 0 19] { puts $report "  [lindex $marker end]" }
}
puts $report "routed nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "routed nets with open pins: [llength $open]"
foreach line [lrange $open 0 19] { puts $report "  $line" }
puts $report $comparison
puts $report "nets routed:"
foreach name [lsort [dict keys $routed_names]] { puts $report "  $name[expr {$name in $released ? " (released)" : ""}]" }
lassign [lindex $passes end] - - violations - routed_markers
set faults {}
if {$violations ne "0"} { lappend faults "$violations router violations" }
if {[llength $routed_markers]} { lappend faults "[llength $routed_markers] markers on routed nets" }
if {[llength $unrouted] || [llength $open]} { lappend faults "[expr {[llength $unrouted] + [llength $open]}] nets unrouted or open" }
if {$compare_status} { lappend faults "held wiring changed" }
set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]
puts $report "verdict: $verdict"
close $report
puts "route_held: $verdict, report in $::env(ECO_OUT)/route_held.txt"
if {[llength $faults]} { exit 1 }
