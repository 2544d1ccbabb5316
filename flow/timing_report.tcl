source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] annotate.tcl]

# one corner a session, propagated clocks, extracted parasitics once routed
set corner $::env(CORNER)
set stage $::env(STAGE)
read_db $out/$stage/$design_name.odb
read_corner $corner
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage in {routed eco final}} {
  set spef $out/reports/.parasitics_${stage}_${corner}_[pid].spef
  annotate_extracted $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set ::clock_tree_built 1

# worst and total slack by capturing clock, each mode as signed off
proc slack_table {delay} {
  set worst {}
  set total {}
  set count {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
    if {$slack < 0} {
      dict incr count $clock
      dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
    }
  }
  set lines {}
  foreach clock [lsort [dict keys $worst]] {
    lappend lines [format "  %-9s %-5s WNS %9.1f ps  TNS %11.1f ps  failing %6d" $clock $delay [dict get $worst $clock] \
      [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}] [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]]
  }
  return [join $lines \n]
}

set report [open $out/reports/timing_${stage}_$corner.txt w]
puts $report "stage $stage, corner $corner, $parasitics parasitics, propagated clocks"
foreach mode {func shift} {
  read_constraints $mode
  puts $report "mode $mode"
  puts $report [slack_table max]
  puts $report [slack_table min]
}
close $report
puts [exec cat $out/reports/timing_${stage}_$corner.txt]

read_constraints func
report_to timing_${stage}_${corner}_paths.txt "report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 1" \
  "report_checks -path_delay min -group_path_count 3 -digits 1" "report_check_types -max_slew -max_capacitance -max_fanout -violators"
