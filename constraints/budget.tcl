# request ports, top edge, on clk_core
set rqp_budget(request_input) 440
set rqp_budget(request_output) 440

# credit return and status, left edge, on clk_core
set rqp_budget(credit_input) 400
set rqp_budget(status_output) 400

# lane groups at the pins, on fwd_a and fwd_b
set rqp_budget(lane_output_max) 500
set rqp_budget(lane_output_min) -100

# every port in scan shift
set rqp_budget(shift_input) 2000
set rqp_budget(shift_output) 2000

# scan chains that shift on clk_tx; the others shift on clk_core
set rqp_transmit_scan_chains {7}
