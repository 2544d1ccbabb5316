source [file join [file dirname [info script]] open_stage.tcl]
source [file join [file dirname [info script]] lane_procs.tcl]

set corner $::env(CORNER)
set stage $::env(STAGE)
open_stage $stage $corner

# the specification's window, ps: 100 ps hold plus 10 ps uncertainty, and 1333 ps less 500 ps setup and 30 ps
set lane_spread_limit 60.0
set group_spread_limit 120.0
set lag_min 110.0
set lag_max 803.0

set failures 0
set report [open $out/reports/lane_window_${stage}_$corner.txt w]
puts $report "stage $stage, corner $corner, $parasitics parasitics, arrivals at the pins (ps)"
puts $report [format "%-6s %-5s %9s %9s %9s %9s %9s  %s" group lane early late spread lag_min lag_max slowest]
foreach group {a b} {
  set clock_late [pin_arrival fwd_$group max rise]
  set clock_early [pin_arrival fwd_$group min rise]
  set group_early inf
  set group_late -inf
  set group_lates {}
  set group_earlies {}
  for {set lane 0} {$lane < 16} {incr lane} {
    set ports [lane_ports $group $lane]
    set earlies [lmap port $ports { pin_arrival $port min }]
    set lates [lmap port $ports { pin_arrival $port max }]
    set early [tcl::mathfunc::min {*}$earlies]
    set late [tcl::mathfunc::max {*}$lates]
    set spread [lane_spread $earlies $lates]
    set slowest [lindex $ports [lsearch -exact $lates $late]]
    set lag_early [expr {$early - $clock_late}]
    set lag_late [expr {$late - $clock_early}]
    set group_early [expr {min($group_early, $early)}]
    set group_late [expr {max($group_late, $late)}]
    lappend group_lates {*}$lates
    lappend group_earlies {*}$earlies
    set marks {}
    if {$spread > $lane_spread_limit} { lappend marks "spread over $lane_spread_limit" }
    if {$lag_early < $lag_min} { lappend marks "lag under $lag_min" }
    if {$lag_late > $lag_max} { lappend marks "lag over $lag_max" }
    puts $report [format "%-6s %-5d %9.1f %9.1f %9.1f %9.1f %9.1f  %-18s %s" $group $lane $early $late $spread $lag_early $lag_late \
      $slowest [expr {[llength $marks] ? "MISS [join $marks {, }]" : ""}]]
    incr failures [llength $marks]
  }
  set group_spread [expr {max($group_late - [tcl::mathfunc::min {*}$group_lates], [tcl::mathfunc::max {*}$group_earlies] - $group_early)}]
  set mark [expr {$group_spread > $group_spread_limit ? "MISS spread over $group_spread_limit" : ""}]
  if {$mark ne ""} { incr failures }
  puts $report [format "%-6s %-5s %9.1f %9.1f %9.1f %9s %9s  %s" $group all $group_early $group_late $group_spread \
    [format %.1f [expr {$group_early - $clock_late}]] [format %.1f [expr {$group_late - $clock_early}]] $mark]
  puts $report [format "fwd_%s clock at the pin: early %.1f, late %.1f" $group $clock_early $clock_late]
}
puts $report [expr {$failures ? "FAIL: $failures misses" : "PASS"}]
close $report
puts [exec cat $out/reports/lane_window_${stage}_$corner.txt]
exit [expr {$failures ? 1 : 0}]
