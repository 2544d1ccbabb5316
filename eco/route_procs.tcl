# Procedures of the ECO's route stages (eco/route_held.tcl and eco/eco1_reroute.tcl).
set route_procs_dir [file dirname [file normalize [info script]]]

proc read_lines {file} {
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  return $lines
}

proc write_lines {file lines} {
  set stream [open $file w]
  foreach line $lines { puts $stream $line }
  close $stream
}

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc terminal_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

# wiring steps of the named nets from a DEF, encoded on the nets; $work holds the step files
proc splice {nets def_file work} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  write_lines $work/pass_nets.txt [lmap net $nets { $net getName }]
  exec python3 $::route_procs_dir/route_held.py wiring $def_file $work/pass_nets.txt $work/wiring.txt
  set encoder [odb::new_dbWireEncoder]
  set net NULL
  foreach line [concat [read_lines $work/wiring.txt] {{net end}}] {
    set op [lindex $line 0]
    if {$op eq "net"} {
      if {$net ne "NULL"} { $encoder end }
      if {[lindex $line 1] eq "end"} break
      set net [lindex $nets [lindex $line 1]]
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
    } elseif {$op eq "path"} {
      set layer [$tech findLayer [lindex $line 1]]
      set path_rule $rule
      if {[lindex $line 3] eq "taper"} {
        set path_rule NULL
      } elseif {[lindex $line 3] eq "rule"} {
        set path_rule [$block findNonDefaultRule [lindex $line 4]]
        if {$path_rule eq "NULL"} { set path_rule [$tech findNonDefaultRule [lindex $line 4]] }
      }
      set layer_rule [expr {$path_rule eq "NULL" ? "NULL" : [$path_rule getLayerRule $layer]}]
      if {$layer_rule eq "NULL"} {
        $encoder newPath $layer [lindex $line 2]
      } else {
        $encoder newPath $layer [lindex $line 2] $layer_rule
      }
    } elseif {$op eq "point"} {
      $encoder addPoint {*}[lrange $line 1 end]
    } elseif {$op eq "via"} {
      set via [$tech findVia [lindex $line 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $line 1]]
        if {$via eq "NULL"} { error "route_held: via [lindex $line 1] is in neither the tech nor the block" }
        $encoder addVia $via
      }
    } elseif {$op eq "rect"} {
      $encoder addRect {*}[lrange $line 1 end]
    }
  }
  odb::delete_dbWireEncoder $encoder
}

# Every signal net but the clock nets (signal type CLOCK, which the tree builder gives them) loses its wires.
# Returns the number of nets cleared and the clock nets of two or more pins left without wires.
proc clear_unclocked_wires {block} {
  set cleared 0
  set bare {}
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[$net getSigType] eq "CLOCK"} {
      if {[$net getWire] eq "NULL" && [terminal_count $net] >= 2} { lappend bare $net }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  list $cleared $bare
}

# Clock nets (signal type CLOCK, which the tree builder gives them) without wires get the wiring of a routed DEF
# (release 1.0's, or the ECO's first route's) where their connections and cells are unchanged (eco/route_held.py
# restore). Returns the nets restored.
proc restore_clock_wiring {block from_def work bare} {
  if {[llength $bare] == 0} { return {} }
  write_def $work/bare.def
  write_lines $work/bare_nets.txt [lmap net $bare { $net getName }]
  exec python3 $::route_procs_dir/route_held.py restore $from_def $work/bare.def $work/bare_nets.txt \
    $work/restored_nets.txt
  set restored [lmap name [read_lines $work/restored_nets.txt] { if {$name eq ""} continue; $block findNet $name }]
  if {[llength $restored]} { splice $restored $from_def $work }
  return $restored
}

