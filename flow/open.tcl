set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

proc read_corner {corner} {
  foreach lib [corner_libs $corner $::vt_tags] { read_liberty $lib }
  foreach lib $::macro_libs { read_liberty $lib }
}

proc read_kit {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  read_corner $corner
}

# modes: func and shift as signed off, and flow, which is func with scan_en left free
proc read_constraints {mode} {
  set file $::root/constraints/${::design_name}_[expr {$mode eq "shift" ? "shift" : "func"}].sdc
  if {$mode eq "flow"} { set ::rqp_scan_en_free 1 } else { unset -nocomplain ::rqp_scan_en_free }
  tee -variable ::constraint_messages -quiet [list read_sdc $file]
  puts -nonewline $::constraint_messages
}

# flow-session exceptions: scan_en is free so that the chains get hold repair, but it has no functional setup
# budget, and lane outputs are judged against their forwarded clocks one corner at a time, where the mixed-corner
# latency of fwd_a and fwd_b cannot mislead the repair
proc flow_exceptions {} {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -to [get_ports {lane_a_data[*] lane_a_valid[*] lane_b_data[*] lane_b_valid[*]}]
}

# a repair session: both corners, so that repair sees setup at SS and hold at FF, and clock wires on M5, well
# below the platform's estimate
proc load_repair_session {stage} {
  read_db $::out/$stage/$::design_name.odb
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner $::vt_tags] $::macro_libs] { read_liberty -corner $corner $lib }
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_checkpoint {name corner {mode flow}} {
  read_db $::out/$name/$::design_name.odb
  read_corner $corner
  source $::platform_dir/setRC.tcl
  read_constraints $mode
}

proc save_checkpoint {name} {
  file mkdir $::out/$name
  write_db $::out/$name/$::design_name.odb
}

proc report_to {name args} {
  set file $::out/reports/$name
  exec rm -f $file
  foreach command $args { tee -append -file $file $command }
}

# Every port but the two clock inputs meets a single buffer or inverter (or the tie cell of a constant output). Where a port's net reaches logic directly,
# or several cells, a buffer beside its pin takes over the other cells: the port keeps its net, and the cells move
# to a new one. The caller legalises the new buffers and connects their supplies.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::port_buffer]
  set inset [expr {int(1.0 * $dbu)}]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk_core clk_tx}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      if {[regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    }
    set index [llength $added]
    while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $name
  }
  puts "port buffers: [llength $added] added[expr {[llength $added] ? ": [lrange $added 0 19]" : ""}]"
  return [llength $added]
}
