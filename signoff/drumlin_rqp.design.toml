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
reason = "in each domain the reset sets two flip-flops at once, which release it synchronously, and two more synchronize their output again, so the logic sees the assertion and the release on clock edges"

# crossings of the link flush and the lane order, each into a two-stage synchronizer in u_crossing_fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_fifo.flush_request_reg", "u_crossing_fifo.tx_ack_reg", "u_crossing_fifo.tx_restart_reg"]
reason = "flush request, acknowledge and restart of the link-flush handshake: single levels that change at most once per handshake step"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_fifo.read_gray[*]_reg", "u_crossing_fifo.u_write_pointer_sync.data_in[*]_reg"]
reason = "Gray-coded flit pointers of the crossing FIFO: one bit changes per step, and each side ignores the other's pointer while the flush zeroes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_fifo.u_order_sync_a.data_in_reg", "u_crossing_fifo.u_order_sync_b.data_in_reg"]
reason = "lane order of each group: a quasi-static configuration bit, taken by the transmit side only at a flit start"

# what the register map and the command format leave unused
[[allow]]
what = "constant_output"
names = ["status_data[32]", "status_data[33]", "status_data[34]", "status_data[35]", "status_data[36]", "status_data[37]", "status_data[38]", "status_data[39]", "status_data[40]", "status_data[41]", "status_data[42]", "status_data[43]", "status_data[44]", "status_data[45]", "status_data[46]", "status_data[47]", "status_data[48]", "status_data[49]", "status_data[50]", "status_data[51]", "status_data[52]", "status_data[53]", "status_data[54]", "status_data[55]", "status_data[56]", "status_data[57]", "status_data[58]", "status_data[59]", "status_data[60]", "status_data[61]", "status_data[62]", "status_data[63]"]
reason = "no register is wider than 32 bits, and unused read-back bits read as zero"

[[allow]]
what = "unread_input"
names = ["req0_cmd[2]", "req0_cmd[3]", "req0_cmd[4]", "req0_cmd[5]", "req0_cmd[6]", "req0_cmd[7]", "req0_cmd[8]", "req0_cmd[9]", "req0_cmd[10]", "req0_cmd[11]", "req0_cmd[12]", "req0_cmd[13]", "req0_cmd[14]", "req0_cmd[15]", "req1_cmd[2]", "req1_cmd[3]", "req1_cmd[4]", "req1_cmd[5]", "req1_cmd[6]", "req1_cmd[7]", "req1_cmd[8]", "req1_cmd[9]", "req1_cmd[10]", "req1_cmd[11]", "req1_cmd[12]", "req1_cmd[13]", "req1_cmd[14]", "req1_cmd[15]", "req2_cmd[2]", "req2_cmd[3]", "req2_cmd[4]", "req2_cmd[5]", "req2_cmd[6]", "req2_cmd[7]", "req2_cmd[8]", "req2_cmd[9]", "req2_cmd[10]", "req2_cmd[11]", "req2_cmd[12]", "req2_cmd[13]", "req2_cmd[14]", "req2_cmd[15]", "req3_cmd[2]", "req3_cmd[3]", "req3_cmd[4]", "req3_cmd[5]", "req3_cmd[6]", "req3_cmd[7]", "req3_cmd[8]", "req3_cmd[9]", "req3_cmd[10]", "req3_cmd[11]", "req3_cmd[12]", "req3_cmd[13]", "req3_cmd[14]", "req3_cmd[15]"]
reason = "command bits 15:2 are reserved, ignored at ingress and sent as zero"
