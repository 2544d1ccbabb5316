source [file join [file dirname [info script]] open.tcl]

load_checkpoint global $placement_corner

# tie cells beside their loads, and a buffer at every port
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout [lindex $tie 0]/[lindex $tie 1] -separation $tie_separation
}
buffer_bare_ports
global_connect

# electrical repair, then legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# placement-stage setup repair
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_to detail_place.txt {report_design_area} {report_cell_usage} {report_worst_slack -max} {report_tns -max}
save_checkpoint placed
