macros/fakeregfile_128x64.sv
macros/fakeregfile_64x64.sv
rtl/rqp_pkg.sv
rtl/rqp_ram_128x64.sv
rtl/rqp_ram_64x64.sv
rtl/rqp_clock_gate.sv
rtl/rqp_sync.sv
rtl/rqp_reset_sync.sv
rtl/rqp_clock_forward.sv
rtl/rqp_ingress.sv
rtl/rqp_write_buffer.sv
rtl/rqp_read_queue.sv
rtl/rqp_write_window.sv
rtl/rqp_slot_stream.sv
rtl/rqp_credit_pool.sv
rtl/rqp_slot_scheduler.sv
rtl/rqp_flit_packer.sv
rtl/rqp_config.sv
rtl/rqp_crossing_fifo.sv
rtl/rqp_lane_tx.sv
rtl/drumlin_rqp.sv
