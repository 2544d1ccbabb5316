source [file join [file dirname [info script]] budget.tcl]
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_tx -period 1333 [get_ports clk_tx]
create_generated_clock -name fwd_a -source [get_ports clk_tx] -divide_by 1 [get_ports fwd_a]
create_generated_clock -name fwd_b -source [get_ports clk_tx] -divide_by 1 [get_ports fwd_b]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks {clk_tx fwd_a fwd_b}]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only, which stands for every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# scan shift is off; the flow sets rqp_scan_en_free so that shift paths still get hold repair
if {![info exists ::rqp_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {req*_ready status_* scan_out[*]}]
set_load 6 [get_ports {lane_* fwd_*}]

# scan ports by the clock of their chain
set core_scan_in {}
set core_scan_out {}
set transmit_scan_in {}
set transmit_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  set side [expr {$chain in $rqp_transmit_scan_chains ? "transmit" : "core"}]
  lappend ${side}_scan_in [get_ports "scan_in\[$chain\]"]
  lappend ${side}_scan_out [get_ports "scan_out\[$chain\]"]
}

# clk_core: request ports
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max $rqp_budget(request_input) [get_ports {req*_valid req*_cmd[*] req*_data[*] req*_mask[*] req*_last}]
set_input_delay {*}$core -min 0 [get_ports {req*_valid req*_cmd[*] req*_data[*] req*_mask[*] req*_last}]
set_output_delay {*}$core -max $rqp_budget(request_output) [get_ports req*_ready]
set_output_delay {*}$core -min 0 [get_ports req*_ready]

# clk_core: credit return and status
set_input_delay {*}$core -max $rqp_budget(credit_input) [get_ports credit_*]
set_input_delay {*}$core -min 0 [get_ports credit_*]
set_output_delay {*}$core -max $rqp_budget(status_output) [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# clk_core: scan ports, held to the left-edge budget
set_input_delay {*}$core -max $rqp_budget(credit_input) [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max $rqp_budget(status_output) $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk_tx: scan ports of the transmit chains
set transmit [at_mean_arrival clk_tx]
set_input_delay {*}$transmit -max $rqp_budget(credit_input) $transmit_scan_in
set_input_delay {*}$transmit -min 0 $transmit_scan_in
set_output_delay {*}$transmit -max $rqp_budget(status_output) $transmit_scan_out
set_output_delay {*}$transmit -min 0 $transmit_scan_out

# fwd_a and fwd_b: lane groups, timed at the pins against the next forwarded edge
set_output_delay -clock fwd_a -max $rqp_budget(lane_output_max) [get_ports {lane_a_data[*] lane_a_valid[*]}]
set_output_delay -clock fwd_a -min $rqp_budget(lane_output_min) [get_ports {lane_a_data[*] lane_a_valid[*]}]
set_output_delay -clock fwd_b -max $rqp_budget(lane_output_max) [get_ports {lane_b_data[*] lane_b_valid[*]}]
set_output_delay -clock fwd_b -min $rqp_budget(lane_output_min) [get_ports {lane_b_data[*] lane_b_valid[*]}]

# crossings
# clk_core and clk_tx are asynchronous and meet only at two-stage synchronizers, which take Gray pointers,
# quasi-static bits and handshakes, so each path is held within the core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# the synchronizers take care of hold across the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# asynchronous resets
# rst_core_n and rst_tx_n are asserted at any time into their own reset synchronizers, so each is held within its
# domain's period instead of a clocked budget
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1333 -ignore_clock_latency -from [get_ports rst_tx_n]
# the synchronizers release the resets, so the raw inputs have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]
