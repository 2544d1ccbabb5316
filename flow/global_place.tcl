source [file join [file dirname [info script]] open.tcl]

load_checkpoint power $placement_corner

# the forwarded clock buffers are balanced by hand against their lanes
set_dont_touch [get_cells u_forward_*]

# timing-driven placement adds buffers of its own, which need their supplies
global_placement -density $place_density -timing_driven -routability_driven
global_connect

estimate_parasitics -placement
report_to global_place.txt {report_design_area} {report_worst_slack -max} {report_tns -max}
save_checkpoint global
