source [file join [file dirname [info script]] open_stage.tcl]

foreach name {CORNER STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set stage $::env(STAGE)
open_stage $stage $corner

set failures 0
proc miss {text} {
  puts $::report "FAIL: $text"
  incr ::failures
}

proc port_arrival {port minmax} {
  get_property [sta::get_port_pin [get_ports $port]] arrival_${minmax}_rise
}

set report [open $out/reports/integration_figures_$corner.txt w]
puts $report "stage $stage, corner $corner, $parasitics parasitics, rising edges, functional constraints with their derates (ps)"

# register clock pins by domain, late arrivals as the own clock check reads them
set arrivals {clk_core {} clk_tx {}}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  if {![dict exists $arrivals $clock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { dict lappend arrivals $clock $arrival }
}

# the port budgets count from the registers' mean arrival, midway between early and late, which the constraints'
# own helper measures
puts $report ""
puts $report "register clock pins: min, mean and max of the late arrivals; budgets, the mean of early and late"
puts $report [format "%-9s %9s %9s %9s %9s %9s %9s" clock port registers min mean max budgets]
dict for {clock values} $arrivals {
  set port [port_arrival $clock max]
  if {[llength $values] == 0 || $port eq ""} {
    miss "no clock arrivals for $clock"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-9s %9.1f %9d %9.1f %9.1f %9.1f %9.1f" $clock $port [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [mean_clock_arrival $clock]]
}

# forwarded clocks: the clk_tx port to each output port, outside the tree
puts $report ""
puts $report "forwarded clocks, from the clk_tx port"
puts $report [format "%-9s %9s %9s" port late early]
foreach port {fwd_a fwd_b} {
  set late [port_arrival $port max]
  set early [port_arrival $port min]
  set source_late [port_arrival clk_tx max]
  set source_early [port_arrival clk_tx min]
  if {"" in [list $late $early $source_late $source_early]} {
    miss "no arrival at $port or clk_tx"
    continue
  }
  puts $report [format "%-9s %9.1f %9.1f" $port [expr {$late - $source_late}] [expr {$early - $source_early}]]
}

close $report
puts [exec cat $out/reports/integration_figures_$corner.txt]
exit [expr {$failures ? 1 : 0}]
