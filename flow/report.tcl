source [file join [file dirname [info script]] open.tcl]

# one corner a session, so that the forwarded clocks' latency is not mixed across corners
set corner $::env(CORNER)
set stage $::env(STAGE)
load_checkpoint $stage $corner
estimate_parasitics -placement
set name ${stage}_$corner

# worst paths of each clock: slack, start, end and logic depth
proc path_table {delay count args} {
  set lines {}
  set ends [find_timing_paths -path_delay $delay -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack {*}$args]
  foreach clock {clk_core clk_tx fwd_a fwd_b} {
    set shown 0
    foreach end $ends {
      if {[get_name [get_property $end endpoint_clock]] ne $clock || $shown == $count} continue
      set start [get_property $end startpoint]
      set depth 0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {$pin ne $start && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
      }
      set kind [expr {[$end is_path_delay] ? "bound" : "clock"}]
      lappend lines [format "%-9s %-6s %8.1f %3d  %s -> %s" $clock $kind [get_property $end slack] $depth \
        [get_full_name $start] [get_full_name [get_property $end endpoint]]]
      incr shown
    }
  }
  return [join $lines \n]
}

set report [open $out/reports/timing_$name.txt w]
set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
puts $report "corner $corner, stage $stage, placement parasitics, $clocks clocks"
puts $report "setup: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "hold:  worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
puts $report "\nworst setup paths by capturing clock (clock, clocked or bound, slack ps, logic depth, start -> end)"
puts $report [path_table max $report_paths]
puts $report "\nworst setup paths between registers and macros"
puts $report [path_table max $report_paths -from [all_registers] -to [all_registers]]
puts $report "\nworst hold paths by capturing clock"
puts $report [path_table min 3]
close $report
report_to timing_${name}_paths.txt "report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 1" \
  "report_checks -path_delay min -group_path_count 1 -digits 1" "report_check_types -max_slew -max_capacitance -max_fanout -violators"
puts [exec cat $out/reports/timing_$name.txt]
