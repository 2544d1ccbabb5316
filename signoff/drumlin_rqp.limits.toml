# Drumlin-RQP: the specification's limits for the one level, drumlin_rqp.
# Utilization, clock skew and insertion delay, per-lane output windows, the
# SLVT share and the crossings are measured by the project's own scripts.

kind = "block"
kit = "asap7"

# ceiling for the size check: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fwd_*"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# request ports, top edge
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# credit return and status, left edge
[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# lane groups, timed at the pins against their forwarded clocks
[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [-0.100, 0.500]
against = "pin"
load_ff = 6

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained write-heavy run: transmit cycles per full flit
[[goal]]
figure = "bench_tx_cycles_per_flit"
max = 4.0

# uncontended read: core cycles from ingress register to the lane pins
[[goal]]
figure = "bench_read_latency"
max = 16

# outline fixed at RTL freeze: the L whose core holds the frozen netlist and
# macros at 52% utilization (bounding box, notch included)
[[goal]]
figure = "die_area_um2"
max = 29600
