{
  "top": "drumlin_rqp",
  "files": [
    "rtl/rqp_pkg.sv",
    "rtl/rqp_ram_128x64.sv",
    "rtl/rqp_ram_64x64.sv",
    "rtl/rqp_clock_gate.sv",
    "rtl/rqp_sync.sv",
    "rtl/rqp_reset_sync.sv",
    "rtl/rqp_clock_forward.sv",
    "rtl/rqp_ingress.sv",
    "rtl/rqp_write_buffer.sv",
    "rtl/rqp_read_queue.sv",
    "rtl/rqp_write_window.sv",
    "rtl/rqp_slot_stream.sv",
    "rtl/rqp_credit_pool.sv",
    "rtl/rqp_slot_scheduler.sv",
    "rtl/rqp_flit_packer.sv",
    "rtl/rqp_config.sv",
    "rtl/rqp_crossing_fifo.sv",
    "rtl/rqp_lane_tx.sv",
    "rtl/drumlin_rqp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_tx",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drumlin_rqp_tb",
    "files": [
      "model/rqp_model.sv",
      "tb/rqp_channel_driver.sv",
      "tb/rqp_far_end.sv",
      "tb/drumlin_rqp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_read,light_reads",
      "+test=ordering",
      "+test=passing_reads",
      "+test=held_write_wrap",
      "+test=credits",
      "+test=config",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=random +seed=1 +rounds=2",
      "+test=reset_ports,reset_beats,reset_sweep,reset_gap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rqp_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/drumlin_rqp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
