source [file join [file dirname [info script]] open_stage.tcl]

set corner $::env(CORNER)
set stage $::env(STAGE)
open_stage $stage $corner

# the specification's limits, ps
set skew_limit 80.0
set insertion_limit 350.0
set port_share 0.05
set periods {clk_core 1111.0 clk_tx 1333.0}

# registers by clock, arrivals at their clock pins
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  if {![dict exists $periods $clock]} continue
  dict set arrivals $clock [get_full_name $pin] [get_property $pin arrival_max_rise]
}

# registers on port paths
set port_registers {}
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_name $port }] {^(clk_core|clk_tx|rst_core_n|rst_tx_n)$}]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] { dict set port_registers [get_full_name $clock_pin] 1 }
}
set outputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == output"] { get_name $port }] {^fwd_}]
foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 50] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] { dict set port_registers [get_full_name $clock_pin] 1 }
}

set failures 0
set report [open $out/reports/clock_${stage}_$corner.txt w]
puts $report "stage $stage, corner $corner, late arrivals at register clock pins (ps)"
puts $report [format "%-9s %7s %8s %8s %8s %8s %8s %10s %10s" clock registers min mean max skew insertion port_regs port_worst]
dict for {clock pins} $arrivals {
  set values [dict values $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_limit [expr {$port_share * [dict get $periods $clock]}]
  set port_count 0
  set port_worst 0.0
  set port_pin ""
  dict for {pin arrival} $pins {
    if {![dict exists $port_registers $pin]} continue
    incr port_count
    if {abs($arrival - $mean) > abs($port_worst)} {
      set port_worst [expr {$arrival - $mean}]
      set port_pin $pin
    }
  }
  puts $report [format "%-9s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %10d %10.1f" $clock [llength $values] $low $mean $high \
    [expr {$high - $low}] $high $port_count $port_worst]
  foreach {check value limit} [list skew [expr {$high - $low}] $skew_limit insertion $high $insertion_limit \
    "port register $port_pin" [expr {abs($port_worst)}] $port_limit] {
    if {$value > $limit} {
      puts $report [format "  MISS %s: %s %.1f ps against %.1f ps" $clock $check $value $limit]
      incr failures
    }
  }
}
if {[dict size $arrivals] != 2} {
  puts $report "MISS: clocks found [dict keys $arrivals], expected clk_core and clk_tx"
  incr failures
}
puts $report [expr {$failures ? "FAIL: $failures misses" : "PASS"}]
close $report
puts [exec cat $out/reports/clock_${stage}_$corner.txt]
exit [expr {$failures ? 1 : 0}]
