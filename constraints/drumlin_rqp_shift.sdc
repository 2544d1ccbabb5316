source [file join [file dirname [info script]] budget.tcl]
source /opt/signoff/sdc.tcl

# clocks, both from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
create_generated_clock -name fwd_a -source [get_ports clk_tx] -divide_by 1 [get_ports fwd_a]
create_generated_clock -name fwd_b -source [get_ports clk_tx] -divide_by 1 [get_ports fwd_b]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only, which stands for every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# clk_core: every core-side port
set core [at_mean_arrival clk_core]
set core_inputs [concat [get_ports {req*_valid req*_cmd[*] req*_data[*] req*_mask[*] req*_last credit_* scan_en}] $core_scan_in]
set core_outputs [concat [get_ports {req*_ready status_*}] $core_scan_out]
set_input_delay {*}$core -max $rqp_budget(shift_input) $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $rqp_budget(shift_output) $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk_tx: lanes and the transmit chains
set transmit [at_mean_arrival clk_tx]
set transmit_outputs [concat [get_ports {lane_a_* lane_b_*}] $transmit_scan_out]
set_input_delay {*}$transmit -max $rqp_budget(shift_input) $transmit_scan_in
set_input_delay {*}$transmit -min 0 $transmit_scan_in
set_output_delay {*}$transmit -max $rqp_budget(shift_output) $transmit_outputs
set_output_delay {*}$transmit -min 0 $transmit_outputs

# crossings
# the chains never mix clocks, and the functional crossings keep their bounds through the synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# the synchronizers take care of hold across the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# asynchronous resets
# rst_core_n and rst_tx_n go only to their own reset synchronizers, so each keeps its functional bound
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1333 -ignore_clock_latency -from [get_ports rst_tx_n]
# the synchronizers release the resets, so the raw inputs have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]
