include = "signoff/drumlin_rqp.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/drumlin_rqp.v"
odb = "$flow/final/drumlin_rqp.odb"
gds = "$flow/final/drumlin_rqp.gds"

[[mode]]
name = "func"
sdc = ["constraints/drumlin_rqp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drumlin_rqp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ports that the locked limits leave out
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fwd_*"
modes = ["func"]
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan is stitched after placement, into ports that the RTL already has
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains after placement; the RTL ties scan_out low"

# each raw reset enters its own domain's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n"]
modes = ["func"]
reason = "asynchronous assertion, two-stage synchronous release in each domain"
