# a data pin's arrival over both transitions, a clock pin's at its rising edge
proc pin_arrival {port minmax {edges {rise fall}}} {
  set pin [sta::get_port_pin [get_ports $port]]
  set times {}
  foreach edge $edges {
    set time [get_property $pin arrival_${minmax}_$edge]
    if {$time eq ""} { error "no arrival at $port" }
    lappend times $time
  }
  return [expr {$minmax eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# a lane's valid and 16 data bits
proc lane_ports {group lane} {
  set ports [list "lane_${group}_valid\[$lane\]"]
  for {set bit 0} {$bit < 16} {incr bit} { lappend ports "lane_${group}_data\[[expr {16 * $lane + $bit}]\]" }
  return $ports
}

# a lane's window: spread of its late and of its early arrivals, whichever is larger
proc lane_spread {earlies lates} {
  expr {max([tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates], \
    [tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies])}
}
