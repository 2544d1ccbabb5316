source [file join [file dirname [info script]] open_stage.tcl]

set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the specification's limits
set slvt_limit 0.25

# cells by threshold voltage; taps, fill and macros are not logic
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# the L: the core box less the notch and its margin
set core [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set margin [expr {[$core xMin] - [[$block getDieArea] xMin]}]
set cut_width [expr {max(0, [$core xMax] - ([$notch xMin] - $margin))}]
set cut_height [expr {max(0, [$notch yMax] + $margin - [$core yMin])}]
set core_area [expr {(double([$core dx]) * [$core dy] - double($cut_width) * $cut_height) / $dbu / $dbu}]
set share [expr {double($slvt) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set failures 0
set report [open $out/reports/slvt_share_$stage.txt w]
puts $report "stage $stage"
puts $report [format "cells            %10d" $cells]
puts $report [format "SLVT cells       %10d  (%.1f%%, limit %.0f%%)" $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core (L) area    %10.1f um2" $core_area]
puts $report [format "utilization      %10.1f%%" [expr {100 * $utilization}]]
if {$share > $slvt_limit} {
  puts $report "MISS: SLVT share"
  incr failures
}
if {$cells == 0 || $core_area <= 0} {
  puts $report "MISS: no cells or no core"
  incr failures
}
puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
puts [exec cat $out/reports/slvt_share_$stage.txt]
exit [expr {$failures ? 1 : 0}]
