`timescale 1ns / 1ps

module drumlin_rqp_tb;
  import rqp_model_pkg::*;

  realtime core_period = 1.111;
  realtime tx_period = 1.333;
  realtime core_half = 0.556;
  realtime tx_half = 0.667;
  string test_name = "workload";
  int unsigned seed = 1;
  int rounds = 1;
  rqp_random random;
  bit started = 0;
  bit trace = 0;

  logic clk_core = 0;
  logic clk_tx = 0;
  logic rst_core_n = 1;
  logic rst_tx_n = 1;

  logic [3:0]         req_valid;
  logic [3:0][63:0]   req_cmd;
  logic [3:0][127:0]  req_data;
  logic [3:0][15:0]   req_mask;
  logic [3:0]         req_last;
  logic [3:0]         req_ready;

  logic         credit_valid;
  logic [1:0]   credit_channel;
  logic [3:0]   credit_read;
  logic [3:0]   credit_write;
  logic [5:0]   credit_data;
  logic         credit_idle;

  logic         status_valid;
  logic [63:0]  status_data;
  logic [7:0]   status_tag;

  logic [255:0] lane_a_data;
  logic [15:0]  lane_a_valid;
  logic [255:0] lane_b_data;
  logic [15:0]  lane_b_valid;
  logic         fwd_a;
  logic         fwd_b;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  function automatic rqp_random stimulus_random(int unsigned stream_seed);
    rqp_random generator;
    generator = new(64'(stream_seed) * 64'h0000_0100_0000_01b3 + 64'(test_name.len()));
    return generator;
  endfunction

  // clocks and plusargs
  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("rounds=%d", rounds))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    core_half = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_period = 2 * core_half;
    tx_half = 0.667;
    tx_period = 2 * tx_half;
    random = stimulus_random(seed);
    model = new(core_period, tx_period, 64'(seed));
    model.trace_flits = trace;
    started = 1;
    #(0.05);
    rst_core_n = 0;
    rst_tx_n = 0;
    fork
      forever #(core_half) clk_core = ~clk_core;
      begin
        #(0.291);
        forever #(tx_half) clk_tx = ~clk_tx;
      end
    join_none
  end

  // Reset synchronizer mirrors. An assertion is held until two edges after the release and then passes three more
  // flip-flops. The ports close one edge before the registers take the reset, and open one edge before they leave it.
  logic core_sync1 = 0;
  logic core_sync2 = 0;
  logic [2:0] core_stage = 0;
  logic core_port_closed = 0;
  logic core_reset_edge = 0;
  logic tx_sync1 = 0;
  logic tx_sync2 = 0;
  logic [2:0] tx_stage = 0;
  logic tx_reset_edge = 0;
  longint core_cycle = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_sync1 <= 0;
      core_sync2 <= 0;
    end else begin
      core_sync1 <= 1;
      core_sync2 <= core_sync1;
    end

  always @(posedge clk_core) begin
    core_stage <= {core_stage[1:0], !core_sync2};
    core_port_closed <= core_stage[1];
    core_reset_edge <= core_stage[2];
    core_cycle = core_cycle + 1;
  end

  always @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      tx_sync1 <= 0;
      tx_sync2 <= 0;
    end else begin
      tx_sync1 <= 1;
      tx_sync2 <= tx_sync1;
    end

  always @(posedge clk_tx) begin
    tx_stage <= {tx_stage[1:0], !tx_sync2};
    tx_reset_edge <= tx_stage[2];
  end

  // edge arithmetic on both clocks
  realtime core_origin = -1.0;
  realtime tx_origin = -1.0;

  always @(posedge clk_core)
    if (core_origin < 0)
      core_origin = $realtime;

  always @(posedge clk_tx)
    if (tx_origin < 0)
      tx_origin = $realtime;

  // first rising edge after a moment; an edge within a picosecond counts as the moment itself
  function automatic realtime edge_after(realtime origin, realtime period, realtime moment);
    real steps;
    steps = $floor((moment - origin + 0.001) / period);
    return origin + (steps + 1.0) * period;
  endfunction

  function automatic realtime tx_edge_after(realtime moment);
    return edge_after(tx_origin, tx_period, moment);
  endfunction

  function automatic realtime core_edge_after(realtime moment);
    return edge_after(core_origin, core_period, moment);
  endfunction

  realtime core_fall_time = -1.0;
  realtime core_rise_time = 0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    if (trace)
      $display("%0.3f rst_core_n falls", $realtime);
  end

  always @(posedge rst_core_n) begin
    core_rise_time = $realtime;
    if (trace)
      $display("%0.3f rst_core_n rises", $realtime);
  end

  always @(rst_tx_n)
    if (trace)
      $display("%0.3f rst_tx_n %0d", $realtime, rst_tx_n);

  // the core epoch ends at the edge at which the registers take the reset
  always @(posedge clk_core)
    if (started && core_stage[2] && !core_reset_edge)
      model.core_reset(core_fall_time, $realtime);

  always @(negedge rst_tx_n)
    if (started)
      model.tx_reset($realtime);

  drumlin_rqp dut (
    .clk_core      (clk_core),
    .clk_tx        (clk_tx),
    .rst_core_n    (rst_core_n),
    .rst_tx_n      (rst_tx_n),
    .req0_valid    (req_valid[0]),
    .req0_cmd      (req_cmd[0]),
    .req0_data     (req_data[0]),
    .req0_mask     (req_mask[0]),
    .req0_last     (req_last[0]),
    .req0_ready    (req_ready[0]),
    .req1_valid    (req_valid[1]),
    .req1_cmd      (req_cmd[1]),
    .req1_data     (req_data[1]),
    .req1_mask     (req_mask[1]),
    .req1_last     (req_last[1]),
    .req1_ready    (req_ready[1]),
    .req2_valid    (req_valid[2]),
    .req2_cmd      (req_cmd[2]),
    .req2_data     (req_data[2]),
    .req2_mask     (req_mask[2]),
    .req2_last     (req_last[2]),
    .req2_ready    (req_ready[2]),
    .req3_valid    (req_valid[3]),
    .req3_cmd      (req_cmd[3]),
    .req3_data     (req_data[3]),
    .req3_mask     (req_mask[3]),
    .req3_last     (req_last[3]),
    .req3_ready    (req_ready[3]),
    .credit_valid  (credit_valid),
    .credit_channel(credit_channel),
    .credit_read   (credit_read),
    .credit_write  (credit_write),
    .credit_data   (credit_data),
    .credit_idle   (credit_idle),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_tag    (status_tag),
    .lane_a_data   (lane_a_data),
    .lane_a_valid  (lane_a_valid),
    .lane_b_data   (lane_b_data),
    .lane_b_valid  (lane_b_valid),
    .fwd_a         (fwd_a),
    .fwd_b         (fwd_b),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rqp_channel_driver driver0 (
    .clk_core(clk_core), .channel(2'd0), .core_reset_edge(core_reset_edge), .port_closed(core_port_closed),
    .ready(req_ready[0]),
    .valid(req_valid[0]), .cmd(req_cmd[0]), .data(req_data[0]), .mask(req_mask[0]), .last(req_last[0]));
  rqp_channel_driver driver1 (
    .clk_core(clk_core), .channel(2'd1), .core_reset_edge(core_reset_edge), .port_closed(core_port_closed),
    .ready(req_ready[1]),
    .valid(req_valid[1]), .cmd(req_cmd[1]), .data(req_data[1]), .mask(req_mask[1]), .last(req_last[1]));
  rqp_channel_driver driver2 (
    .clk_core(clk_core), .channel(2'd2), .core_reset_edge(core_reset_edge), .port_closed(core_port_closed),
    .ready(req_ready[2]),
    .valid(req_valid[2]), .cmd(req_cmd[2]), .data(req_data[2]), .mask(req_mask[2]), .last(req_last[2]));
  rqp_channel_driver driver3 (
    .clk_core(clk_core), .channel(2'd3), .core_reset_edge(core_reset_edge), .port_closed(core_port_closed),
    .ready(req_ready[3]),
    .valid(req_valid[3]), .cmd(req_cmd[3]), .data(req_data[3]), .mask(req_mask[3]), .last(req_last[3]));

  rqp_far_end far_end (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .core_reset_edge(core_reset_edge),
    .tx_reset_edge  (tx_reset_edge),
    .lane_a_data    (lane_a_data),
    .lane_a_valid   (lane_a_valid),
    .lane_b_data    (lane_b_data),
    .lane_b_valid   (lane_b_valid),
    .credit_valid   (credit_valid),
    .credit_channel (credit_channel),
    .credit_read    (credit_read),
    .credit_write   (credit_write),
    .credit_data    (credit_data),
    .credit_idle    (credit_idle)
  );

  // status port
  bit [63:0] status_hold = 0;
  bit [7:0] tag_hold = 0;

  bit status_defined = 0;

  always @(negedge clk_core) begin
    status_expect_t entry;
    if (core_port_closed) begin
      status_defined = 1;
      if (status_valid)
        model.fail("status_valid high while the port is closed for a core reset");
      if (status_data != 0 || status_tag != 0)
        model.fail("status_data or status_tag not zero while the port is closed for a core reset");
      status_hold = 0;
      tag_hold = 0;
    end else if (status_defined && status_valid) begin
      if (model.status_expect.size() == 0) begin
        model.fail($sformatf("unexpected status word %h tag %h", status_data, status_tag));
      end else begin
        entry = model.status_expect.pop_front();
        if (entry.due_cycle != core_cycle)
          model.fail($sformatf("status for tag %h in cycle %0d, expected cycle %0d", entry.tag, core_cycle,
                               entry.due_cycle));
        if (status_tag != entry.tag)
          model.fail($sformatf("status_tag %h, expected %h", status_tag, entry.tag));
        if ((status_data & entry.care) != (entry.value & entry.care))
          model.fail($sformatf("status_data %h, expected %h under mask %h (tag %h)", status_data, entry.value,
                               entry.care, entry.tag));
      end
      status_hold = status_data;
      tag_hold = status_tag;
    end else if (status_defined) begin
      if (status_data != status_hold || status_tag != tag_hold)
        model.fail("status_data or status_tag changed while status_valid is low");
      if (model.status_expect.size() != 0 && model.status_expect[0].due_cycle < core_cycle) begin
        entry = model.status_expect.pop_front();
        model.fail($sformatf("status for tag %h missing in cycle %0d", entry.tag, entry.due_cycle));
      end
    end
  end

  // LINK words of a timed flush
  bit link_watch = 0;
  realtime link_word_edge[$];
  bit link_word_busy[$];

  always @(negedge clk_core)
    if (link_watch && status_valid) begin
      link_word_edge.push_back($realtime - core_half);
      link_word_busy.push_back(status_data[0]);
    end

  // forwarded clocks follow clk_tx
  always @(posedge clk_tx) begin
    #(tx_half / 2);
    if (fwd_a !== 1'b1 || fwd_b !== 1'b1)
      model.fail("forwarded clock low in the high phase of clk_tx");
  end

  always @(negedge clk_tx) begin
    #(tx_half / 2);
    if (fwd_a !== 1'b0 || fwd_b !== 1'b0)
      model.fail("forwarded clock high in the low phase of clk_tx");
  end

  // Outputs are registers of their own clock, so they change only at its rising edges, also when a reset is
  // asserted between edges. This stands in for a look at the synchronized reset nets, which the bench cannot reach.
  bit edges_watched = 0;

  function automatic bit on_edge(realtime origin, realtime period);
    realtime phase;
    phase = $realtime - origin;
    phase = phase - $floor(phase / period + 0.5) * period;
    return origin >= 0 && phase < 0.002 && phase > -0.002;
  endfunction

  always @(req_ready or status_valid or status_data or status_tag)
    if (edges_watched && !on_edge(core_origin, core_period))
      model.fail($sformatf("ready or status changed between clk_core edges (last edge at %0.3f)",
                           core_edge_after($realtime) - core_period));

  always @(lane_a_valid or lane_b_valid or lane_a_data or lane_b_data)
    if (edges_watched && !on_edge(tx_origin, tx_period))
      model.fail($sformatf("lanes changed between clk_tx edges (last edge at %0.3f)",
                           tx_edge_after($realtime) - tx_period));

  // beats transferred at the last clk_core edge
  logic [3:0] transferred = 0;

  always @(posedge clk_core)
    transferred = req_valid & req_ready;

  // what the PHY takes at each clk_tx edge, filed under the edge that launched it
  typedef struct {
    realtime launch;
    bit valid;
    bit idle;
    bit mark;
    bit [511:0] beat;
  } capture_t;

  capture_t captured[$];
  bit capturing = 0;
  int capture_position = 0;

  always @(posedge clk_tx)
    if (capturing) begin
      capture_t entry;
      entry.launch = $realtime - tx_period;
      entry.valid = &lane_a_valid && &lane_b_valid;
      entry.idle = lane_a_valid == 0 && lane_b_valid == 0 && lane_a_data == 0 && lane_b_data == 0;
      entry.mark = lane_a_valid == 0 && lane_b_valid == 0 && &lane_a_data && &lane_b_data;
      entry.beat = lanes_to_beat(lane_a_data, lane_b_data, 2'b00);
      captured.push_back(entry);
    end

  // stop soon after the first faults
  always @(negedge clk_core)
    if (started && model.errors >= 5)
      finish_run();

  // packets

  int address_count = 0;
  bit [39:0] address_pool[8];

  // A quarter of the addresses end in a register index, so that a request taken for a configuration packet shows.
  // The top 16 bits are the count times an odd number, which keeps them unique and sets every bit often.
  function automatic bit [39:0] fresh_address();
    bit [39:0] address;
    address_count++;
    address = {16'(address_count * 40503) ^ 16'h5a3c, 24'(random.next())};
    if (random.chance(25))
      address[7:0] = 8'(random.range(0, 5));
    return address;
  endfunction

  function automatic packet_t base_packet(int opcode, bit [39:0] address);
    packet_t packet;
    bit [63:0] bits;
    bits = random.next();
    packet.cmd = {address, bits[7:0], bits[21:8], 2'(opcode)};
    for (int k = 0; k < 4; k++) begin
      packet.data[k] = random.wide();
      packet.mask[k] = 16'(random.next());
    end
    packet.beats = opcode == OPCODE_WRITE ? 4 : 1;
    packet.last = opcode == OPCODE_WRITE ? 4'b1000 : 4'b0001;
    packet.gap = 0;
    packet.pause = '{0, 0, 0, 0};
    packet.timed = 0;
    packet.expect_given = 0;
    packet.expect_value = 0;
    packet.expect_care = 0;
    packet.decoy = 0;
    return packet;
  endfunction

  function automatic packet_t read_packet(bit [39:0] address, bit timed = 0);
    packet_t packet;
    packet = base_packet(OPCODE_READ, address);
    packet.timed = timed;
    return packet;
  endfunction

  function automatic packet_t write_packet(bit [39:0] address);
    return base_packet(OPCODE_WRITE, address);
  endfunction

  function automatic packet_t config_packet(int opcode, bit [7:0] index, bit [63:0] value);
    packet_t packet;
    packet = base_packet(opcode, {32'(random.next()), index});
    packet.cmd[63:32] = 32'(random.next());
    packet.data[0][63:0] = value;
    packet.mask[0] = 16'hffff;
    return packet;
  endfunction

  task automatic submit(int c, packet_t packet);
    model.to_send[c].push_back(packet);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_sent(int timeout = 4000);
    int waited;
    waited = 0;
    while (model.to_send[0].size() + model.to_send[1].size() + model.to_send[2].size() +
           model.to_send[3].size() != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout) begin
        model.fail("packets not taken by the request ports in time");
        finish_run();
      end
    end
  endtask

  task automatic wait_channel_sent(int c, int timeout = 2000);
    int waited;
    waited = 0;
    while (model.to_send[c].size() != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("packets not taken by request port %0d in time", c));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained(int timeout = 4000);
    int waited;
    wait_sent(timeout);
    waited = 0;
    while (model.awaited_total() != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout) begin
        model.check_drained();
        model.fail("requests not delivered in time");
        finish_run();
      end
    end
    wait_core(30);
  endtask

  task automatic wait_link(int timeout = 2000);
    int waited;
    waited = 0;
    while (model.link_reset_active) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout) begin
        model.fail("credit_idle never raised after a link reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_status(int timeout = 400);
    int waited;
    waited = 0;
    while (model.to_send[0].size() != 0 || model.status_expect.size() != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout) begin
        model.fail("configuration read not answered in time");
        finish_run();
      end
    end
  endtask

  task automatic config_write(bit [7:0] index, bit [63:0] value);
    submit(0, config_packet(OPCODE_CONFIG_WRITE, index, value));
  endtask

  task automatic config_read(bit [7:0] index);
    submit(0, config_packet(OPCODE_CONFIG_READ, index, 0));
  endtask

  task automatic config_expect(bit [7:0] index, bit [63:0] value, bit [63:0] care);
    packet_t packet;
    packet = config_packet(OPCODE_CONFIG_READ, index, 0);
    packet.expect_given = 1;
    packet.expect_value = value;
    packet.expect_care = care;
    submit(0, packet);
  endtask

  task automatic set_limit(int c, int reads, int writes, int data);
    config_write(8'(c), {40'(random.next()), 8'(data), 8'(writes), 8'(reads)});
  endtask

  // every register at a quiet point, with counts and outstanding credits exact
  task automatic check_registers();
    packet_t packet;
    wait_sent();
    wait_core(8);
    for (int c = 0; c < CHANNELS; c++)
      config_read(8'(c));
    config_read(INDEX_PRIORITY);
    config_read(INDEX_LANE_ORDER);
    for (int c = 0; c < CHANNELS; c++) begin
      packet = config_packet(OPCODE_CONFIG_READ, 8'(INDEX_COUNT + c), 0);
      packet.expect_given = 1;
      packet.expect_value = model.count_value(c, model.expected_lost(c));
      packet.expect_care = '1;
      submit(0, packet);
    end
    for (int c = 0; c < CHANNELS; c++)
      config_expect(8'(INDEX_OUTSTANDING + c), model.outstanding_value(c), '1);
    config_expect(INDEX_LINK, 0, '1);
    wait_status();
  endtask

  // traffic

  bit [3:0] traffic_on = 0;
  int write_percent = 85;
  int gap_max = 0;
  int collide_percent = 0;
  int framing_percent = 0;
  int pause_percent = 0;
  int config_percent = 0;
  bit timed_reads = 0;
  int queue_depth = 3;

  function automatic bit [39:0] pick_address();
    if (random.chance(collide_percent))
      return address_pool[random.range(0, 7)];
    return fresh_address();
  endfunction

  function automatic packet_t traffic_packet(int c);
    packet_t packet;
    int choice;
    if (random.chance(config_percent)) begin
      choice = random.range(0, 9);
      if (c != 0)
        packet = config_packet(random.chance(50) ? OPCODE_CONFIG_READ : OPCODE_CONFIG_WRITE, 8'(random.range(0, 3)),
                               random.next());
      else if (choice < 7)
        packet = config_packet(OPCODE_CONFIG_READ,
                               8'(random.chance(20) ? random.range(0, 255) : random.range(0, 5)), 0);
      else
        packet = config_packet(OPCODE_CONFIG_WRITE, INDEX_PRIORITY, 64'(random.range(0, 40)));
    end else if (random.chance(write_percent)) begin
      packet = write_packet(pick_address());
      if (random.chance(framing_percent))
        packet.last = 4'(random.next());
      if (random.chance(pause_percent))
        for (int k = 1; k < 4; k++)
          packet.pause[k] = random.range(0, 3);
    end else begin
      packet = read_packet(pick_address(), timed_reads);
      if (random.chance(framing_percent))
        packet.last = 0;
    end
    packet.gap = gap_max == 0 ? 0 : random.range(0, gap_max);
    return packet;
  endfunction

  initial begin
    wait (started);
    for (int i = 0; i < 8; i++)
      address_pool[i] = fresh_address();
    forever begin
      @(negedge clk_core);
      for (int c = 0; c < CHANNELS; c++)
        while (traffic_on[c] && model.to_send[c].size() < queue_depth)
          submit(c, traffic_packet(c));
    end
  end

  // resets

  // both resets fall after time zero, so that their asynchronous assertion acts
  task automatic power_on();
    wait_core(6);
    #(clear_of_edges(random.range(0, 900) * 0.001));
    rst_core_n = 1;
    #(clear_of_edges(random.range(0, 900) * 0.001));
    rst_tx_n = 1;
    wait_link();
    wait_core(10);
    edges_watched = 1;
  endtask

  function automatic bit near_edge(realtime moment);
    realtime phase;
    phase = moment - core_origin;
    phase = phase - $floor(phase / core_half + 0.5) * core_half;
    if (phase < 0.02 && phase > -0.02)
      return 1;
    phase = moment - tx_origin;
    phase = phase - $floor(phase / tx_half + 0.5) * tx_half;
    return phase < 0.02 && phase > -0.02;
  endfunction

  // Delay from now to a moment at least 20 ps from every edge of either clock, and so the moment a pulse of the
  // given width ends. A reset changed in the time step of a clock edge can make Verilator skip that edge in every
  // process, and the mirrors could count it otherwise than the synchronizers.
  function automatic realtime clear_of_edges(realtime delay, realtime width = 0);
    for (int i = 0; i < 40 && (near_edge($realtime + delay) || width > 0 && near_edge($realtime + delay + width)); i++)
      delay += 0.01;
    return delay;
  endfunction

  // with mid_flit, the reset falls while a flit is on the lanes, which must still leave whole
  task automatic core_reset_pulse(int cycles, bit mid_flit = 0);
    int waited;
    waited = 0;
    while (mid_flit && far_end.beat_count != 1 && waited < 400) begin
      @(negedge clk_tx);
      waited++;
    end
    #(clear_of_edges(random.range(50, 1000) * 0.001));
    rst_core_n = 0;
    wait_core(cycles);
    #(clear_of_edges(random.range(50, 1000) * 0.001));
    rst_core_n = 1;
  endtask

  // Core edge at which the flush of an idle link ends after a core reset. The reset acts at the fourth core edge
  // after its assertion and the logic leaves it at the sixth after its release. Each level of the handshake crosses
  // in two edges of the receiving clock and is acted on at the third, around three idle cycles, six settle cycles
  // and three release.
  function automatic realtime idle_flush_end(realtime fall, realtime rise);
    realtime acknowledge;
    realtime settle;
    realtime released;
    acknowledge = tx_edge_after(core_edge_after(fall) + 3 * core_period) + 5 * tx_period;
    settle = core_edge_after(acknowledge) + 2 * core_period;
    if (settle < core_edge_after(rise) + 5 * core_period)
      settle = core_edge_after(rise) + 5 * core_period;
    released = tx_edge_after(settle + 6 * core_period) + 5 * tx_period;
    return core_edge_after(released) + 2 * core_period;
  endfunction

  // LINK bit 0 is read every cycle through a core reset of the idle link. A read transferred at edge n sees the
  // register between edges n+1 and n+2, where it also sees every configuration write transferred before it.
  task automatic timed_flush(int cycles);
    realtime flush_end;
    realtime seen;
    bit early_word;
    bit late_word;
    link_word_edge.delete();
    link_word_busy.delete();
    core_reset_pulse(cycles);
    link_watch = 1;
    for (int i = 0; i < 40; i++)
      config_read(INDEX_LINK);
    wait_status(600);
    link_watch = 0;
    flush_end = idle_flush_end(model.core_reset_fall, core_rise_time);
    early_word = 0;
    late_word = 0;
    foreach (link_word_edge[i]) begin
      seen = link_word_edge[i] - core_period;
      if (seen < flush_end - 0.01) begin
        early_word = 1;
        if (!link_word_busy[i])
          model.fail($sformatf("LINK shows the flush over at %0.3f, but it ends at %0.3f (reset %0d cycles)", seen,
                               flush_end, cycles));
      end else begin
        late_word = 1;
        if (link_word_busy[i])
          model.fail($sformatf("LINK shows the flush still on at %0.3f, but it ends at %0.3f (reset %0d cycles)", seen,
                               flush_end, cycles));
      end
    end
    if (!early_word || !late_word)
      model.fail($sformatf("%0d LINK reads miss the end of the flush at %0.3f", link_word_edge.size(), flush_end));
    wait_link();
  endtask

  task automatic ready_recovers();
    wait_core(8);
    if (driver0.ready_low_cycles > 5 || driver1.ready_low_cycles > 5 || driver2.ready_low_cycles > 5 ||
        driver3.ready_low_cycles > 5)
      model.fail("a request port still not ready 8 cycles after the core reset ended");
  endtask

  // run end

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    $display("flits %0d full %0d payload slots %0d reads %0d writes %0d errors %0d", model.flits,
             model.full_flits, model.payload_slots, model.delivered_reads, model.delivered_writes, model.errors);
    $display("link reset marks %0d, cut flits dropped %0d, partial writes dropped %0d", model.marks, model.cut_flits,
             model.dropped_partial);
    if (model.old_flit_latest >= 0)
      $display("latest old flit start after a core reset: %0.3f ns after the assertion", model.old_flit_latest);
    if (model.lost_cycle_latest > -1000000)
      $display("latest request lost to a transmit reset: transferred at core edge %0d after the assertion",
               model.lost_cycle_latest);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  initial begin
    #(40000.0);
    model.fail("watchdog: run did not end in 40 us");
    finish_run();
  end

  // runs

  task automatic run_workload();
    real figure;
    int window;
    write_percent = 88;
    timed_reads = 1;
    traffic_on = 4'hf;
    wait_core(300);
    model.fairness_check = 1;
    window = 1200;
    @(posedge clk_tx);
    model.window_open = 1;
    repeat (window) @(posedge clk_tx);
    model.window_open = 0;
    model.fairness_check = 0;
    traffic_on = 0;
    wait_drained();
    check_registers();
    figure = model.window_full_flits == 0 ? 999.0 : real'(window) / real'(model.window_full_flits);
    $display("window %0d transmit cycles, %0d flits, %0d full", window, model.window_flits, model.window_full_flits);
    $display("FIGURE tx_cycles_per_flit %0.3f", figure);
    if (figure > 4.0)
      $display("throughput target missed: %0.3f transmit cycles per full flit against at most 4.0", figure);
    $display("FIGURE loaded_read_latency_max %0d", model.latency_max);
    $display("FIGURE loaded_read_latency_mean %0.1f",
             model.latency_count == 0 ? 0.0 : model.latency_sum / model.latency_count);
  endtask

  // A lone request's flit commits a fixed number of core cycles after its ingress register is loaded. The
  // write pointer then crosses in two clk_tx edges, the third starts the flit and reads its first beat, and the
  // fourth loads the lane registers, so the first beat leaves on the fourth clk_tx edge after the commit.
  task automatic check_lone_launch(string what, int c, realtime ingress, int commit_cycles, int flits_before);
    realtime bound;
    realtime launch;
    if (model.flits != flits_before + 1) begin
      model.fail($sformatf("lone %s on channel %0d took %0d flits", what, c, model.flits - flits_before));
      return;
    end
    launch = model.flit_start[$];
    bound = tx_edge_after(ingress + commit_cycles * core_period) + 3 * tx_period;
    if (launch > bound + 0.01)
      model.fail($sformatf("lone %s on channel %0d taken at %0.3f left at %0.3f, %0.1f clk_tx cycles after %0.3f",
                           what, c, ingress, launch, (launch - bound) / tx_period, bound));
  endtask

  task automatic run_idle_read();
    channel_model ch;
    int flits_before;
    for (int i = 0; i < 16; i++) begin
      wait_core(random.range(12, 30));
      flits_before = model.flits;
      submit(i % CHANNELS, read_packet(fresh_address(), 1));
      wait_drained();
      ch = model.current.channel[i % CHANNELS];
      check_lone_launch("read", i % CHANNELS, ch.requests[ch.reads[$]].ingress_time, 5, flits_before);
    end

    // lone writes: last beat stored at edge 4, command slot offered at 6, slots granted 7 to 11, commit at 14
    for (int i = 0; i < 8; i++) begin
      wait_core(random.range(12, 30));
      flits_before = model.flits;
      submit(i % CHANNELS, write_packet(fresh_address()));
      wait_drained();
      ch = model.current.channel[i % CHANNELS];
      check_lone_launch("write", i % CHANNELS, ch.requests[ch.writes[$]].ingress_time, 14, flits_before);
    end
    check_registers();
    $write("read latency samples:");
    foreach (model.latency_samples[i])
      $write(" %0d", model.latency_samples[i]);
    $display("");
    $display("FIGURE read_latency %0d", model.latency_max);
    if (model.latency_max > 16)
      $display("read latency target missed: %0d core cycles against at most 16", model.latency_max);
  endtask

  task automatic run_light_reads();
    int bound;
    bound = 32;
    for (int i = 0; i < 160; i++) begin
      submit(i % CHANNELS, read_packet(fresh_address(), 1));
      wait_core(4);
    end
    wait_drained();
    check_registers();
    $display("FIGURE light_read_latency_max %0d", model.latency_max);
    if (model.latency_max > bound)
      model.fail($sformatf("light read stream latency %0d core cycles beyond the bound of %0d", model.latency_max,
                           bound));
  endtask

  task automatic run_ordering();
    bit [39:0] target;
    config_write(INDEX_PRIORITY, 63);

    // channel 0: a read waits for the last data slot of an older write
    set_limit(0, 16, 0, 64);
    // channel 1: reads held at the limit, a write waits behind an older read
    set_limit(1, 2, 32, 64);
    model.current.channel[1].hold = 1;
    // channel 2: the second read of a pair matches an older write
    set_limit(2, 16, 0, 64);
    // channel 3: more writes than any window, trickled two at a time
    set_limit(3, 16, 0, 64);
    wait_sent();
    wait_core(4);

    target = fresh_address();
    submit(0, write_packet(fresh_address()));
    submit(0, write_packet(fresh_address()));
    submit(0, write_packet(target));
    submit(0, read_packet(target));
    submit(0, read_packet(fresh_address()));

    submit(1, read_packet(fresh_address()));
    submit(1, read_packet(fresh_address()));
    wait_core(40);
    submit(1, read_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));

    target = fresh_address();
    submit(2, write_packet(target));
    submit(2, read_packet(fresh_address()));
    submit(2, read_packet(target));
    submit(2, read_packet(fresh_address()));

    target = fresh_address();
    for (int i = 0; i < 25; i++)
      submit(3, write_packet(fresh_address()));
    submit(3, write_packet(target));
    submit(3, read_packet(target));
    submit(3, read_packet(fresh_address()));
    submit(3, read_packet(target));

    wait_sent();
    wait_core(60);
    if (model.current.channel[0].cursor.next_read != 0)
      model.fail("channel 0 read passed an older write to its address");
    if (model.current.channel[1].cursor.next_read != 2 || model.current.channel[1].cursor.next_write != 0 ||
        model.current.channel[1].cursor.write_open)
      model.fail("channel 1 placed beyond its read limit or a write before an older read");
    if (model.current.channel[3].cursor.next_read != 0)
      model.fail("channel 3 read passed writes outside the window");

    // one read credit back: the read goes, then the writes
    model.return_now(1, 1, 0, 0);
    wait_core(60);
    if (model.current.channel[1].cursor.next_read != 3)
      model.fail("channel 1 read not placed after one read credit was returned");
    model.current.channel[1].hold = 0;

    set_limit(0, 16, 32, 64);
    set_limit(2, 16, 32, 64);
    set_limit(3, 16, 2, 8);
    wait_drained(6000);

    // every channel: more writes than any window, trickled two at a time; in turn, a channel holds reads to the
    // last write's address, or gets reads to other addresses, which may or may not pass the writes
    for (int round = 0; round < 2; round++) begin
      bit [39:0] last_address[CHANNELS];
      bit blocked[CHANNELS];
      for (int c = 0; c < CHANNELS; c++)
        set_limit(c, 16, 0, 64);
      wait_sent();
      wait_core(4);
      model.latency_count = 0;
      model.latency_max = 0;
      model.latency_sum = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        blocked[c] = (c % 2) == round;
        last_address[c] = fresh_address();
        for (int i = 0; i < 25; i++)
          submit(c, write_packet(fresh_address()));
        submit(c, write_packet(last_address[c]));
        if (blocked[c]) begin
          submit(c, read_packet(last_address[c]));
          submit(c, read_packet(fresh_address()));
          submit(c, read_packet(last_address[c]));
        end
      end
      wait_sent();
      wait_core(40);
      for (int c = 0; c < CHANNELS; c++)
        if (model.current.channel[c].cursor.next_read != model.current.channel[c].reads.size() - (blocked[c] ? 3 : 0))
          model.fail($sformatf("channel %0d read passed writes outside the window", c));
      for (int c = 0; c < CHANNELS; c++)
        set_limit(c, 16, 2, 8);
      for (int k = 0; k < 10; k++) begin
        wait_core(40);
        for (int c = 0; c < CHANNELS; c++)
          if (!blocked[c])
            submit(c, read_packet(fresh_address(), 1));
      end
      wait_drained(6000);
      $display("reads among trickling writes: latency at most %0d core cycles", model.latency_max);
    end
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);

    mask_patterns();
    refill_sweep();

    // a read to the address of the write just before it, at every distance, so that one meets the write's
    // last data slot in its cycle
    for (int distance = 0; distance < 24; distance++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        packet_t packet;
        target = fresh_address();
        submit(c, write_packet(target));
        packet = read_packet(target);
        packet.gap = (distance + 3 * c) % 24;
        submit(c, packet);
      end
      wait_drained();
    end

    // same addresses on every channel, priorities changing
    pause_percent = 30;
    collide_percent = 60;
    write_percent = 55;
    gap_max = 3;
    for (int i = 0; i < 8; i++)
      address_pool[i] = fresh_address();
    set_limit(3, 16, 32, 64);
    traffic_on = 4'hf;
    for (int round = 0; round < 6; round++) begin
      wait_core(120);
      submit(0, config_packet(OPCODE_CONFIG_WRITE, INDEX_PRIORITY, 64'(random.range(0, 40))));
    end
    traffic_on = 0;
    wait_drained();
    config_write(INDEX_PRIORITY, 24);
    check_registers();
  endtask

  // The window depth is taken from the ports, so that the refill sweep follows the parameter. It is the number of
  // writes held at a write limit of zero that a read to another address still passes.
  task automatic find_window_depth(output int depth[CHANNELS]);
    bit [CHANNELS-1:0] found;
    found = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      set_limit(c, 16, 0, 64);
      depth[c] = 0;
    end
    wait_sent();
    wait_core(4);
    for (int n = 1; n <= 25 && found != '1; n++) begin
      for (int c = 0; c < CHANNELS; c++)
        if (!found[c]) begin
          submit(c, write_packet(fresh_address()));
          submit(c, read_packet(fresh_address()));
        end
      wait_sent();
      wait_core(40);
      for (int c = 0; c < CHANNELS; c++)
        if (!found[c] && model.current.channel[c].cursor.next_read != model.current.channel[c].reads.size()) begin
          found[c] = 1;
          depth[c] = n - 1;
        end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      set_limit(c, 16, 32, 64);
      if (!found[c] || depth[c] < 1)
        model.fail($sformatf("channel %0d: no write window depth found (%0d)", c, depth[c]));
    end
    wait_drained(6000);
  endtask

  // A full window and one write W outside are held with credit returns stopped. A write limit of one then lets the
  // head go, and W enters as it leaves. A read one address bit away from W and a read to W's address arrive at
  // every offset around that cycle: the first must pass W and the second must wait. The second round takes the
  // complement of W's address, so that every address bit is compared both ways.
  task automatic refill_sweep();
    int depth[CHANNELS];
    bit [39:0] base[CHANNELS];
    find_window_depth(depth);
    for (int c = 0; c < CHANNELS; c++)
      base[c] = fresh_address();
    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset < 20; offset++) begin
        bit [39:0] target[CHANNELS];
        int reads[CHANNELS];
        int writes[CHANNELS];
        for (int c = 0; c < CHANNELS; c++) begin
          set_limit(c, 16, 0, 64);
          model.current.channel[c].hold = 1;
        end
        wait_sent();
        wait_core(4);
        for (int c = 0; c < CHANNELS; c++) begin
          target[c] = round == 1 ? ~base[c] : base[c];
          for (int i = 0; i < depth[c]; i++)
            submit(c, write_packet(fresh_address()));
          submit(c, write_packet(target[c]));
        end
        wait_sent();
        wait_core(10);
        for (int c = 0; c < CHANNELS; c++) begin
          reads[c] = model.current.channel[c].cursor.next_read;
          writes[c] = model.current.channel[c].cursor.next_write;
        end

        for (int c = 0; c < CHANNELS; c++)
          set_limit(c, 16, 1, 64);
        for (int c = 0; c < CHANNELS; c++) begin
          packet_t packet;
          packet = read_packet(target[c] ^ (40'd1 << ((3 * offset + 17 * round + 7 * c) % 40)));
          packet.gap = offset;
          submit(c, packet);
          submit(c, read_packet(target[c]));
        end
        wait_sent();
        wait_core(40);
        for (int c = 0; c < CHANNELS; c++)
          expect_delivered(c, reads[c] + 1, writes[c] + 1, $sformatf("refill round %0d offset %0d", round, offset));

        for (int c = 0; c < CHANNELS; c++) begin
          model.current.channel[c].hold = 0;
          set_limit(c, 16, 32, 64);
        end
        wait_drained(6000);
      end
  endtask

  // Every channel holds 31 writes behind a write limit of zero, with walking masks and pauses between beats.
  // One burst is left free, so that channel 0 still takes the configuration packets.
  task automatic mask_patterns();
    bit [39:0] target[CHANNELS];
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 0, 64);
    wait_sent();
    wait_core(4);
    for (int c = 0; c < CHANNELS; c++) begin
      target[c] = fresh_address();
      for (int i = 0; i < 31; i++) begin
        packet_t packet;
        packet = write_packet(i == 20 + c ? target[c] : fresh_address());
        for (int k = 0; k < 4; k++) begin
          packet.mask[k] = 16'h1 << ((i + 5 * k + c) % 16);
          if (i >= 16)
            packet.mask[k] = ~packet.mask[k];
          packet.pause[k] = k == 0 ? 0 : (i + k + c) % 4;
        end
        submit(c, packet);
      end
    end
    wait_sent();
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 0, 64);
    wait_core(4);

    // a read to the address of a write beyond the window waits for it
    for (int c = 0; c < CHANNELS; c++) begin
      submit(c, read_packet(fresh_address()));
      submit(c, read_packet(target[c]));
    end
    wait_core(60);
    for (int c = 0; c < CHANNELS; c++)
      if (model.current.channel[c].cursor.next_read >= model.current.channel[c].reads.size())
        model.fail($sformatf("channel %0d read passed an older write to its address beyond the window", c));
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);
    wait_drained(6000);
  endtask

  task automatic expect_delivered(int c, int reads, int writes, string what);
    cursor_t cursor;
    cursor = model.current.channel[c].cursor;
    if (cursor.next_read != reads || cursor.next_write != writes || cursor.write_open)
      model.fail($sformatf("%s: channel %0d delivered %0d reads and %0d writes, expected %0d and %0d", what, c,
                           cursor.next_read, cursor.next_write, reads, writes));
  endtask

  task automatic run_credits();
    packet_t packet;
    int delivered_reads[CHANNELS];
    int delivered_writes[CHANNELS];
    // ten reads against a read limit of eight, other channels idle
    set_limit(1, 8, 32, 64);
    model.current.channel[1].hold = 1;
    wait_sent();
    wait_core(4);
    for (int i = 0; i < 10; i++)
      submit(1, read_packet(fresh_address()));
    wait_sent();
    wait_core(80);
    expect_delivered(1, 8, 0, "read limit 8");
    config_expect(8'(INDEX_OUTSTANDING + 1), 64'd8, '1);
    wait_status();
    model.current.channel[1].hold = 0;
    wait_drained();

    // limits at zero and at the limit, returns held
    set_limit(1, 0, 0, 0);
    set_limit(2, 5, 32, 64);
    set_limit(3, 16, 3, 64);
    set_limit(0, 16, 32, 8);
    for (int c = 0; c < CHANNELS; c++)
      model.current.channel[c].hold = 1;
    wait_sent();
    wait_core(4);
    for (int i = 0; i < 4; i++) begin
      submit(1, write_packet(fresh_address()));
      submit(1, read_packet(fresh_address()));
    end
    for (int i = 0; i < 8; i++)
      submit(2, read_packet(fresh_address()));
    for (int i = 0; i < 5; i++)
      submit(3, write_packet(fresh_address()));
    for (int i = 0; i < 4; i++)
      submit(0, write_packet(fresh_address()));
    wait_sent();
    wait_core(100);
    expect_delivered(1, 10, 0, "all limits zero");
    expect_delivered(2, 5, 0, "read limit 5");
    expect_delivered(3, 0, 3, "write limit 3");
    expect_delivered(0, 0, 2, "write-data limit 8");
    config_expect(8'(INDEX_OUTSTANDING + 1), 64'h0, '1);
    config_expect(8'(INDEX_OUTSTANDING + 2), 64'h5, '1);
    config_expect(8'(INDEX_OUTSTANDING + 3), 64'h0c0300, '1);
    config_expect(8'(INDEX_OUTSTANDING + 0), 64'h080200, '1);
    wait_status();

    // two read credits back: two more reads
    model.return_now(2, 2, 0, 0);
    wait_core(60);
    expect_delivered(2, 7, 0, "two read credits returned");

    // returns larger than the count are dropped for their pool alone
    model.return_now(2, 6, 0, 0, 0);
    model.return_now(3, 1, 3, 12);
    model.return_now(1, 1, 1, 1, 0);
    model.return_now(0, 0, 2, 8);
    wait_core(60);
    expect_delivered(0, 0, 4, "write-data credits returned");
    check_registers();

    // a return equal to the count is taken
    model.return_now(2, 5, 0, 0);
    wait_core(60);
    expect_delivered(2, 8, 0, "read count back to zero");
    config_expect(8'(INDEX_OUTSTANDING + 2), 64'h1, '1);
    wait_status();

    // limits back, returns prompt: the rest drains
    for (int c = 0; c < CHANNELS; c++) begin
      model.current.channel[c].hold = 0;
      set_limit(c, 16, 32, 64);
    end
    wait_drained();
    check_registers();

    // traffic while limits move in both directions
    write_percent = 70;
    gap_max = 1;
    traffic_on = 4'he;
    for (int round = 0; round < 16; round++) begin
      int c;
      wait_core(40);
      c = random.range(1, 3);
      if (random.chance(20))
        set_limit(c, 0, 0, 0);
      else
        set_limit(c, random.range(1, 20), random.range(1, 34), random.range(4, 70));
    end
    for (int c = 1; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);
    traffic_on = 0;
    wait_drained();
    check_registers();

    // returns beyond an empty count in two and in three pools at once, on every channel
    for (int c = 0; c < CHANNELS; c++) begin
      model.return_now(c, 1, 1, 0, 0);
      model.return_now(c, 0, 2, 5, 0);
      model.return_now(c, 3, 0, 1, 0);
      model.return_now(c, 15, 15, 63, 0);
    end
    wait_core(24);
    check_registers();

    // every channel at an odd read limit, then at a write-data limit that is no multiple of four
    for (int c = 0; c < CHANNELS; c++) begin
      set_limit(c, 3 + 2 * c, 32, 64);
      model.current.channel[c].hold = 1;
    end
    wait_sent();
    wait_core(4);
    for (int c = 0; c < CHANNELS; c++) begin
      delivered_reads[c] = model.current.channel[c].cursor.next_read;
      delivered_writes[c] = model.current.channel[c].cursor.next_write;
      for (int i = 0; i < 16; i++)
        submit(c, read_packet(fresh_address()));
    end
    wait_sent();
    wait_core(80);
    for (int c = 0; c < CHANNELS; c++)
      expect_delivered(c, delivered_reads[c] + 3 + 2 * c, delivered_writes[c], "odd read limit");
    for (int c = 0; c < CHANNELS; c++)
      config_expect(8'(INDEX_OUTSTANDING + c), 64'(3 + 2 * c), '1);
    wait_status();

    // returns at the limit, some in consecutive cycles while reads are placed: each credit lets exactly one read go
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        delivered_reads[c] += round + 1;
        if (round == 2) begin
          model.return_now(c, 1, 0, 0);
          model.return_now(c, 2, 0, 0);
        end else begin
          model.return_now(c, round + 1, 0, 0);
        end
      end
      wait_core(60);
      for (int c = 0; c < CHANNELS; c++)
        expect_delivered(c, delivered_reads[c] + 3 + 2 * c, delivered_writes[c], "read credits returned at the limit");
    end
    for (int c = 0; c < CHANNELS; c++)
      model.current.channel[c].hold = 0;
    wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      set_limit(c, 16, 32, 6 + 4 * c);
      model.current.channel[c].hold = 1;
    end
    wait_sent();
    wait_core(4);
    for (int c = 0; c < CHANNELS; c++) begin
      delivered_reads[c] = model.current.channel[c].cursor.next_read;
      delivered_writes[c] = model.current.channel[c].cursor.next_write;
      for (int i = 0; i < 8; i++)
        submit(c, write_packet(fresh_address()));
    end
    wait_sent();
    wait_core(80);
    for (int c = 0; c < CHANNELS; c++)
      expect_delivered(c, delivered_reads[c], delivered_writes[c] + 1 + c, "write-data limit");
    for (int c = 0; c < CHANNELS; c++)
      config_expect(8'(INDEX_OUTSTANDING + c), {40'd0, 8'(4 + 4 * c), 8'(1 + c), 8'd0}, '1);
    wait_status();
    for (int round = 0; round < 2; round++) begin
      // no more than the count comes back, or the return would be dropped
      for (int c = 0; c < CHANNELS; c++) begin
        int back;
        back = round + 1 < c + 1 ? round + 1 : c + 1;
        delivered_writes[c] += back;
        model.return_now(c, 0, back, 4 * back);
      end
      wait_core(60);
      for (int c = 0; c < CHANNELS; c++)
        expect_delivered(c, delivered_reads[c], delivered_writes[c] + 1 + c, "write credits returned at the limit");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      model.current.channel[c].hold = 0;
      set_limit(c, 16, 32, 64);
    end
    wait_drained();
    check_registers();

    // the dropped-return count stops at 255
    for (int i = 0; i < 260; i++)
      model.return_now(3, 1, 0, 0, 0);
    while (model.inject.size() != 0)
      wait_core(1);
    wait_core(6);
    check_registers();
  endtask

  function automatic string trace_text(int trace[$]);
    string text;
    text = "";
    foreach (trace[i])
      text = {text, trace[i] == TYPE_READ ? "R" : trace[i] == TYPE_WRITE ? "W" : trace[i] == TYPE_DATA ? "d" : "-"};
    return text;
  endfunction

  // on every channel, six reads against five older writes under a threshold; writes_first of them go ahead
  task automatic priority_case(int threshold, int writes_first, bit write_threshold = 1);
    int trace[$];
    int read_slots;
    int position;
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 0, 0, 0);
    if (write_threshold)
      config_write(INDEX_PRIORITY, 64'(threshold));
    wait_sent();
    wait_core(4);
    for (int c = 0; c < CHANNELS; c++) begin
      model.slot_trace[c].delete();
      for (int i = 0; i < 5; i++)
        submit(c, write_packet(fresh_address()));
      for (int i = 0; i < 6; i++)
        submit(c, read_packet(fresh_address()));
    end
    wait_sent();
    wait_core(20);
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);
    wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      trace = model.slot_trace[c];
      if (model.trace_flits)
        $display("threshold %0d channel %0d slots %s", threshold, c, trace_text(trace));
      position = 0;
      while (position < trace.size() && trace[position] != TYPE_READ)
        position++;
      if (position != writes_first * 5)
        model.fail($sformatf("threshold %0d: channel %0d placed %0d write slots ahead of the reads, expected %0d (%s)",
                             threshold, c, position, writes_first * 5,
                             trace_text(trace)));
      read_slots = 0;
      while (position < trace.size() && trace[position] == TYPE_READ) begin
        position++;
        read_slots++;
      end
      if (read_slots < 3 || position + (5 - writes_first) * 5 != trace.size())
        model.fail($sformatf("threshold %0d: channel %0d reads not together ahead of the remaining writes (%s)",
                             threshold, c, trace_text(trace)));
    end
  endtask

  task automatic run_config();
    bit [63:0] value;
    bit [7:0] index;
    packet_t packet;
    // every index at its reset value
    for (int i = 0; i < 256; i++)
      if (i < 8'h08 || i > INDEX_LINK)
        config_read(8'(i));
      else
        config_expect(8'(i), 0, '1);
    wait_status(1200);

    // writes everywhere, with read-backs in the next cycle and the one before
    for (int i = 0; i < 40; i++) begin
      index = random.chance(60) ? 8'(random.range(0, 5)) : 8'(random.range(0, 255));
      value = random.next();
      if (random.chance(50))
        config_read(index);
      config_write(index, value);
      config_read(index);
    end
    for (int i = 0; i < 256; i++)
      if (i < 8'h08 || i > INDEX_LINK)
        config_read(8'(i));
    wait_status(1500);
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);
    config_write(INDEX_LANE_ORDER, 0);
    config_write(INDEX_PRIORITY, 24);
    check_registers();

    // read priority
    priority_case(0, 5);
    priority_case(63, 0);
    priority_case(33, 0);
    priority_case(3, 3);
    priority_case(5, 1);
    priority_case(6, 0);
    priority_case(1, 5);
    config_write(INDEX_PRIORITY, 24);

    // lane order of each group while flits flow
    write_percent = 80;
    gap_max = 2;
    traffic_on = 4'he;
    for (int value_index = 0; value_index < 5; value_index++) begin
      int flits_before;
      wait_core(60);
      flits_before = model.flits;
      config_write(INDEX_LANE_ORDER, 64'(value_index == 4 ? 0 : value_index + 1) | (random.next() & ~64'h3));
      wait_core(80);
      if (model.flits - flits_before < 4)
        model.fail("too few flits while the lane order was changed");
    end
    config_write(INDEX_LANE_ORDER, 1);
    config_write(INDEX_LANE_ORDER, 2);
    wait_core(100);
    traffic_on = 0;
    wait_drained();
    check_registers();

    // configuration opcodes on channels 1 to 3 are dropped and counted
    submit(1, config_packet(OPCODE_CONFIG_WRITE, 8'h01, 64'h00_0000));
    submit(2, config_packet(OPCODE_CONFIG_READ, 8'h04, 0));
    submit(3, config_packet(OPCODE_CONFIG_WRITE, INDEX_LANE_ORDER, 64'h1));
    submit(3, config_packet(OPCODE_CONFIG_READ, 8'h00, 0));
    // framing errors: wrong last, otherwise taken as usual
    packet = read_packet(fresh_address());
    packet.last = 0;
    submit(0, packet);
    packet = write_packet(fresh_address());
    packet.last = 4'b1010;
    submit(1, packet);
    packet = write_packet(fresh_address());
    packet.last = 4'b1001;
    submit(2, packet);
    packet = write_packet(fresh_address());
    packet.last = 4'b0000;
    submit(3, packet);
    packet = write_packet(fresh_address());
    packet.last = 4'b0111;
    submit(3, packet);
    packet = config_packet(OPCODE_CONFIG_WRITE, INDEX_PRIORITY, 64'd20);
    packet.last = 0;
    submit(0, packet);
    wait_drained();
    check_registers();
    config_write(INDEX_PRIORITY, 24);

    // the framing count stops at 255
    for (int i = 0; i < 258; i++)
      submit(2, config_packet(OPCODE_CONFIG_READ, 8'(random.range(0, 255)), 0));
    wait_drained();
    check_registers();
  endtask

  // 200 reads to other addresses pass two writes held by a write limit of zero
  task automatic run_passing_reads();
    set_limit(1, 16, 0, 64);
    wait_sent();
    wait_core(4);
    submit(1, write_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));
    for (int i = 0; i < 200; i++)
      submit(1, read_packet(fresh_address()));
    wait_sent(8000);
    wait_core(40);
    set_limit(1, 16, 32, 64);
    wait_drained();
    check_registers();

    // Every channel places more than 8,192 reads in rounds of 3,000 that pass two writes held at a write limit of
    // zero. The last round's second write enters the stream with the 14-bit read count past 8,192 and must still
    // go. Each round ends with a write behind held reads, so the order test meets both top bits of the count.
    for (int round = 0; round < 3; round++) begin
      int writes[CHANNELS];
      for (int c = 0; c < CHANNELS; c++)
        set_limit(c, 48, 0, 64);
      wait_sent();
      wait_core(4);
      for (int c = 0; c < CHANNELS; c++) begin
        writes[c] = model.current.channel[c].cursor.next_write;
        submit(c, write_packet(fresh_address()));
        submit(c, write_packet(fresh_address()));
        for (int i = 0; i < 3000; i++)
          submit(c, read_packet(fresh_address()));
      end
      wait_sent(6000);
      wait_core(60);
      for (int c = 0; c < CHANNELS; c++)
        expect_delivered(c, model.current.channel[c].reads.size(), writes[c],
                         $sformatf("round %0d of 3,000 reads past two held writes", round));
      for (int c = 0; c < CHANNELS; c++)
        set_limit(c, 16, 32, 64);
      wait_drained();
      write_behind_held_reads();
    end
    check_registers();
  endtask

  // a write waits for older reads held at the read limit
  task automatic write_behind_held_reads();
    int reads[CHANNELS];
    int writes[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      set_limit(c, 2, 32, 64);
      model.current.channel[c].hold = 1;
    end
    wait_sent();
    wait_core(4);
    for (int c = 0; c < CHANNELS; c++) begin
      reads[c] = model.current.channel[c].cursor.next_read;
      writes[c] = model.current.channel[c].cursor.next_write;
      for (int i = 0; i < 3; i++)
        submit(c, read_packet(fresh_address()));
      submit(c, write_packet(fresh_address()));
    end
    wait_sent();
    wait_core(60);
    for (int c = 0; c < CHANNELS; c++)
      expect_delivered(c, reads[c] + 2, writes[c], $sformatf("write behind reads held at the read limit, read %0d",
                                                             model.current.channel[c].reads.size()));
    for (int c = 0; c < CHANNELS; c++)
      model.return_now(c, 1, 0, 0);
    wait_core(60);
    for (int c = 0; c < CHANNELS; c++)
      if (model.current.channel[c].cursor.next_read != reads[c] + 3)
        model.fail($sformatf("channel %0d read not placed after one read credit was returned", c));
    for (int c = 0; c < CHANNELS; c++) begin
      model.current.channel[c].hold = 0;
      set_limit(c, 16, 32, 64);
    end
    wait_drained();
  endtask

  // Two writes held at a write limit of zero while 10,000 reads to other addresses pass them. The second write's
  // command is fetched only after the first write has gone, when its count of older reads is 10,000 behind the reads
  // placed, so a count that wraps at 8,192 would hold it for reads that never come.
  task automatic held_free_path();
    int reads;
    int writes;
    int waited;
    int cycles;
    int bound;
    realtime raised;
    set_limit(1, 48, 0, 64);
    wait_sent();
    wait_core(4);
    reads = model.current.channel[1].cursor.next_read;
    writes = model.current.channel[1].cursor.next_write;
    submit(1, write_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));
    for (int i = 0; i < 10000; i++)
      submit(1, read_packet(fresh_address()));
    wait_sent(16000);
    waited = 0;
    while (model.current.channel[1].cursor.next_read != reads + 10000 && waited < 400) begin
      wait_core(1);
      waited++;
    end
    expect_delivered(1, reads + 10000, writes, "10,000 reads past two held writes");

    // Both writes must arrive within 26 core cycles of the raised limit taking effect, with no request after it.
    // Their ten slots are placed one a cycle, the flit commits three cycles after its last grant and starts on the
    // lanes about five cycles later, and its last beat follows three clk_tx cycles on: 23 cycles in all, as measured.
    // The bound leaves three cycles for the clk_tx phase at the raise and no more, because a second write that waits
    // one needless cycle at the head of the empty write queue misses the first write's flit and takes 30.
    bound = 26;
    set_limit(1, 16, 32, 64);
    wait_sent();
    raised = model.limit_history[1][$].time_set;
    while (model.current.channel[1].cursor.next_write != writes + 2 && $realtime < raised + bound * core_period)
      @(negedge clk_core);
    cycles = $rtoi($ceil(($realtime - raised) / core_period));
    if (model.current.channel[1].cursor.next_write != writes + 2) begin
      model.fail($sformatf("%0d of 2 held writes placed within %0d core cycles of the write limit raised at %0.3f",
                           model.current.channel[1].cursor.next_write - writes, bound, raised));
      return;
    end
    $display("both held writes placed %0d core cycles after the write limit was raised", cycles);
    wait_drained();
    check_registers();
  endtask

  // Waits until channel c has delivered the given counts, or for at most bound core cycles.
  task automatic wait_delivered(int c, int reads, int writes, int bound);
    int waited;
    waited = 0;
    while ((model.current.channel[c].cursor.next_read != reads || model.current.channel[c].cursor.next_write != writes)
           && waited < bound) begin
      wait_core(1);
      waited++;
    end
  endtask

  // The writes of channel c must all be placed within bound core cycles of the last limit change taking effect.
  task automatic expect_writes_within(int c, int writes, int held, int bound, string what);
    realtime raised;
    int cycles;
    raised = model.limit_history[c][$].time_set;
    while (model.current.channel[c].cursor.next_write != writes && $realtime < raised + bound * core_period)
      @(negedge clk_core);
    cycles = $rtoi($ceil(($realtime - raised) / core_period));
    if (model.current.channel[c].cursor.next_write != writes)
      model.fail($sformatf("%s: %0d of %0d held writes placed within %0d core cycles of the limit change at %0.3f", what,
                           held - (writes - model.current.channel[c].cursor.next_write), held, bound, raised));
    else
      $display("%s: %0d held writes placed %0d core cycles after the limit change", what, held, cycles);
  endtask

  // A reset of the transmit side lets wait_drained skip requests taken before it, so the channel's own counts are
  // awaited instead: none of its requests was on the link when the reset fell.
  task automatic wait_channel_drained(int c, int timeout = 4000);
    wait_delivered(c, model.current.channel[c].reads.size(), model.current.channel[c].writes.size(), timeout);
    expect_delivered(c, model.current.channel[c].reads.size(), model.current.channel[c].writes.size(),
                     "requests of the channel after its held writes were released");
    wait_core(30);
  endtask

  // limit change on one port, with the other ports still sending
  task automatic set_limit_now(int c, int reads, int writes, int data);
    set_limit(c, reads, writes, data);
    wait_channel_sent(0);
    wait_core(4);
  endtask

  int held_phase = 0;
  int count_reads;
  int count_writes;
  bit [39:0] wrap_address;
  int wrap_reads;
  int wrap_writes;
  int full_reads;
  int full_writes;

  // Channel 1: the pair's second write enters the stream with 8,193 younger reads placed and the third with
  // exactly 8,192. The reads then stop at a read limit of zero, and a read, a write and two reads follow. The
  // passing reads leave the frontier at the new write's number, so it takes the count path and waits for the read.
  task automatic count_path_setup();
    set_limit_now(1, 48, 0, 64);
    count_reads = model.current.channel[1].cursor.next_read;
    count_writes = model.current.channel[1].cursor.next_write;
    submit(1, write_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));
    submit(1, read_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));
    for (int i = 0; i < 8192; i++)
      submit(1, read_packet(fresh_address()));
    wait_channel_sent(1, 12000);
    wait_delivered(1, count_reads + 8193, count_writes, 400);
    expect_delivered(1, count_reads + 8193, count_writes, "8,193 reads past three held writes");
    set_limit_now(1, 0, 0, 64);
    submit(1, read_packet(fresh_address()));
    submit(1, write_packet(fresh_address()));
    submit(1, read_packet(fresh_address()));
    submit(1, read_packet(fresh_address()));
    wait_channel_sent(1);
    wait_core(40);
    expect_delivered(1, count_reads + 8193, count_writes, "reads held at a read limit of zero");
  endtask

  // Channel 2: 250 writes, then writes 250 to 257 held with reads between them and 8,193 reads behind, all of which
  // pass. A read to write 257's address is held by it, and write 258 (number 2) waits for that read on the count
  // path, with its number and the frontier both past the wrap.
  task automatic number_wrap_setup();
    for (int i = 0; i < 250; i++)
      submit(2, write_packet(fresh_address()));
    wait_channel_sent(2, 3000);
    wait_delivered(2, 0, 250, 400);
    expect_delivered(2, 0, 250, "250 writes ahead of the wrap");
    set_limit_now(2, 48, 0, 64);
    wrap_reads = model.current.channel[2].cursor.next_read;
    wrap_writes = model.current.channel[2].cursor.next_write;
    for (int w = 250; w < 258; w++) begin
      wrap_address = fresh_address();
      submit(2, write_packet(wrap_address));
      for (int i = 0; i < w % 3; i++)
        submit(2, read_packet(fresh_address()));
    end
    for (int i = 0; i < 8193; i++)
      submit(2, read_packet(fresh_address()));
    submit(2, read_packet(wrap_address));
    submit(2, write_packet(fresh_address()));
    for (int i = 0; i < 5; i++)
      submit(2, read_packet(fresh_address()));
    wait_channel_sent(2, 12000);
    wait_delivered(2, wrap_reads + 8202, wrap_writes, 400);
    wait_core(40);
    expect_delivered(2, wrap_reads + 8202, wrap_writes, "8,202 reads past writes 250 to 257");
  endtask

  // Channel 3: two writes held while 8,193 reads pass, then 30 writes with a read after each but the last. The
  // window holds writes 0 to 7, and the reads stamped up to 8 pass. The other 24 writes wait outside the window with
  // the 23 reads behind them. No read follows the last write, because the port stays not ready with 32 writes held.
  task automatic window_full_setup();
    set_limit_now(3, 48, 0, 64);
    full_reads = model.current.channel[3].cursor.next_read;
    full_writes = model.current.channel[3].cursor.next_write;
    submit(3, write_packet(fresh_address()));
    submit(3, write_packet(fresh_address()));
    for (int i = 0; i < 8193; i++)
      submit(3, read_packet(fresh_address()));
    for (int w = 0; w < 30; w++) begin
      submit(3, write_packet(fresh_address()));
      if (w < 29)
        submit(3, read_packet(fresh_address()));
    end
    wait_channel_sent(3, 12000);
    wait_delivered(3, full_reads + 8199, full_writes, 400);
    wait_core(40);
    expect_delivered(3, full_reads + 8199, full_writes, "8,199 reads past a full window");
  endtask

  // Order one raises the write limit while the read limit is still zero. The three older writes must go and the
  // fourth must stay behind the held read. Order two holds a read by an older write's address, which frees it as
  // that write goes.
  //
  // Bounds follow the first phase: slots one a cycle, then about 13 cycles from the last grant to the flit's last
  // beat. Three writes are 15 slots (about 28 cycles, bound 45). The released read and the write are 6 slots (about
  // 19 cycles, bound 35). Two writes and the read between them are 11 slots, plus a cycle or two for the read's
  // address check after the first write's last data slot (about 26 cycles, bound 45).
  task automatic count_path_release();
    int reads;
    int writes;
    bit [39:0] address;
    set_limit_now(1, 0, 32, 64);
    expect_writes_within(1, count_writes + 3, 3, 45, "count path, three writes ahead of a held read");
    if (model.errors != 0)
      return;
    wait_core(100);
    expect_delivered(1, count_reads + 8193, count_writes + 3, "write behind a read held at a read limit of zero");
    set_limit_now(1, 48, 32, 64);
    expect_writes_within(1, count_writes + 4, 1, 35, "count path, write behind the read released by the read limit");
    if (model.errors != 0)
      return;
    wait_channel_drained(1);

    set_limit_now(1, 48, 0, 64);
    reads = model.current.channel[1].cursor.next_read;
    writes = model.current.channel[1].cursor.next_write;
    address = fresh_address();
    submit(1, write_packet(address));
    for (int i = 0; i < 20; i++)
      submit(1, read_packet(fresh_address()));
    submit(1, read_packet(address));
    submit(1, write_packet(fresh_address()));
    submit(1, read_packet(fresh_address()));
    submit(1, read_packet(fresh_address()));
    wait_channel_sent(1);
    wait_core(40);
    expect_delivered(1, reads + 20, writes, "read held by an older write's address");
    set_limit_now(1, 48, 32, 64);
    expect_writes_within(1, writes + 2, 2, 45, "count path, write behind a read held by an address match");
    if (model.errors != 0)
      return;
    wait_channel_drained(1);
    check_registers();
  endtask

  // Nine writes and the read held by write 257 are 46 slots, so about 59 cycles. Writes that enter the window
  // after the raise add a few more, and the bound is 100.
  task automatic number_wrap_release();
    set_limit_now(2, 16, 32, 64);
    expect_writes_within(2, wrap_writes + 9, 9, 100, "writes 250 to 258 across the wrap");
    if (model.errors != 0)
      return;
    wait_channel_drained(2);
    check_registers();
  endtask

  // A transmit reset falls first, while the writes are held, so that they go out on the restarted link. The 32
  // writes and the 23 reads between them are 183 slots, so about 196 cycles, plus a cycle for each write that enters
  // the window after the raise. The bound is 320.
  task automatic window_full_release();
    tx_reset_pulse(5, 0);
    wait_link();
    wait_core(10);
    set_limit_now(3, 48, 32, 64);
    expect_writes_within(3, full_writes + 32, 32, 320, "32 writes with the window full");
    if (model.errors != 0)
      return;
    wait_channel_drained(3);
    check_registers();
  endtask

  // Channel 2, once quiet: 200 writes with no read, then a read held at a read limit of zero and a write behind it.
  // Every write below the window's head is placed, so the frontier must follow the head to the new write's number.
  // A frontier left at the last read's stamp would sit 200 numbers back, which reads as 56 ahead modulo 256 and
  // frees the write past the read. The release is the read and the write, 6 slots, bound 35 as in phase 2.
  task automatic long_write_run();
    int reads;
    int writes;
    reads = model.current.channel[2].cursor.next_read;
    writes = model.current.channel[2].cursor.next_write;
    for (int i = 0; i < 200; i++)
      submit(2, write_packet(fresh_address()));
    wait_channel_sent(2, 3000);
    wait_delivered(2, reads, writes + 200, 400);
    expect_delivered(2, reads, writes + 200, "200 writes with no read");

    set_limit_now(2, 0, 0, 64);
    submit(2, read_packet(fresh_address()));
    submit(2, write_packet(fresh_address()));
    wait_channel_sent(2);
    wait_core(40);
    set_limit_now(2, 0, 32, 64);
    wait_core(100);
    expect_delivered(2, reads, writes + 200, "write behind a read held at a read limit of zero after 200 writes");
    if (model.errors != 0)
      return;

    set_limit_now(2, 16, 32, 64);
    expect_writes_within(2, writes + 201, 1, 35, "write behind the read released after 200 writes");
    if (model.errors != 0)
      return;
    wait_channel_drained(2);
    check_registers();
  endtask

  // The later phases hold writes on channels 1, 2 and 3 at once, so that their passing reads share the link, and
  // release them one channel at a time. Phase 5 follows on channel 2. With +phase=n only phase n runs.
  // A join inlined into a test's process loses its state when the simulator splits that process into several
  // functions (Verilator, --output-split-cfuncs), so forked branches count themselves down instead
  int branches_left = 0;

  task automatic held_setups();
    branches_left = 3;
    fork
      begin
        if (held_phase inside {0, 2})
          count_path_setup();
        branches_left--;
      end
      begin
        if (held_phase inside {0, 3})
          number_wrap_setup();
        branches_left--;
      end
      begin
        if (held_phase inside {0, 4})
          window_full_setup();
        branches_left--;
      end
    join_none
    wait (branches_left == 0);
  endtask

  task automatic run_held_write_wrap();
    if ($value$plusargs("phase=%d", held_phase))
      ;
    if (held_phase <= 1)
      held_free_path();
    if (model.errors != 0 || held_phase == 1)
      return;

    held_setups();
    if (model.errors != 0)
      return;

    if (held_phase inside {0, 2})
      count_path_release();
    if (model.errors == 0 && held_phase inside {0, 3})
      number_wrap_release();
    if (model.errors == 0 && held_phase inside {0, 4})
      window_full_release();
    if (model.errors == 0 && held_phase inside {0, 5})
      long_write_run();
  endtask

  task automatic run_backpressure();
    // every port fills its write buffer once and its read queue once; channel 0 fills behind held credits
    // with two requests placed, so that its port stays open for the configuration packets that release it
    for (int round = 0; round < 2; round++) begin
      int base_writes[CHANNELS];
      int base_reads[CHANNELS];
      int expected[CHANNELS];
      bit writes_full[CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        writes_full[c] = (c % 2) == round;
        if (writes_full[c])
          set_limit(c, 16, c == 0 ? 2 : 0, 64);
        else
          set_limit(c, c == 0 ? 2 : 0, 32, 64);
        expected[c] = (writes_full[c] ? 32 : 64) + (c == 0 ? 2 : 0);
      end
      wait_sent();
      wait_core(4);
      model.current.channel[0].hold = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        base_writes[c] = model.current.channel[c].writes.size();
        base_reads[c] = model.current.channel[c].reads.size();
        // a request of the other kind right after the last that fits must wait too
        for (int i = 0; i < expected[c] + 4; i++) begin
          packet_t packet;
          if (writes_full[c] == (i != expected[c]))
            packet = write_packet(fresh_address());
          else
            packet = read_packet(fresh_address());
          packet.gap = random.chance(40) ? random.range(1, 4) : 0;
          submit(c, packet);
        end
      end
      wait_core(400);
      for (int c = 0; c < CHANNELS; c++) begin
        int writes;
        int reads;
        writes = model.current.channel[c].writes.size() - base_writes[c];
        reads = model.current.channel[c].reads.size() - base_reads[c];
        if (writes != (writes_full[c] ? expected[c] : 0) || reads != (writes_full[c] ? 0 : expected[c]))
          model.fail($sformatf("channel %0d took %0d writes and %0d reads with its %s full", c, writes, reads,
                               writes_full[c] ? "write buffer" : "read queue"));
      end
      if (driver0.ready_low_cycles < 60 || driver1.ready_low_cycles < 60 || driver2.ready_low_cycles < 60 ||
          driver3.ready_low_cycles < 60)
        model.fail("ready not held low while a buffer is full");

      // release: credits back on channel 0, then limits back everywhere
      model.current.channel[0].hold = 0;
      wait_core(40);
      for (int c = 0; c < CHANNELS; c++)
        set_limit(c, 16, 32, 64);
      wait_drained(6000);
      check_registers();
    end

    // no returns, then a burst, then writes at full rate until the limits close
    write_percent = 100;
    for (int c = 0; c < CHANNELS; c++)
      model.current.channel[c].hold = 1;
    traffic_on = 4'hf;
    wait_core(150);
    for (int c = 0; c < CHANNELS; c++)
      model.current.channel[c].hold = 0;
    wait_core(240);
    // channel 0 stops first, so that its port has room for the configuration packets that follow
    traffic_on = 4'he;
    wait_core(60);
    traffic_on = 0;
    for (int c = 3; c >= 0; c--)
      set_limit(c, 0, 0, 0);
    wait_channel_sent(0);
    wait_core(120);
    begin
      realtime closed;
      int later;
      closed = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (model.limit_history[c][$].time_set > closed)
          closed = model.limit_history[c][$].time_set;
      later = 0;
      foreach (model.flit_start[i])
        if (model.flit_start[i] > closed)
          later++;
      $display("flits started after the limits closed: %0d", later);
      if (later > 6)
        model.fail($sformatf("%0d flits after the limits closed: the crossing FIFO held more than its watermark",
                             later));
    end
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);
    wait_drained();
    check_registers();
  endtask

  task automatic core_then_tx_reset();
    branches_left = 2;
    fork
      begin
        core_reset_pulse(14, 1);
        branches_left--;
      end
      begin
        wait_core(4);
        tx_reset_pulse(12, 0);
        branches_left--;
      end
    join_none
    wait (branches_left == 0);
  endtask

  task automatic tx_then_core_reset();
    branches_left = 2;
    fork
      begin
        tx_reset_pulse(14, 1);
        branches_left--;
      end
      begin
        wait_core(5);
        core_reset_pulse(6, 0);
        branches_left--;
      end
    join_none
    wait (branches_left == 0);
  endtask

  task automatic run_reset_core();
    // every register and count away from its reset value
    config_write(INDEX_LANE_ORDER, 3);
    config_write(INDEX_PRIORITY, 40);
    set_limit(2, 4, 32, 64);
    set_limit(1, 15, 30, 60);
    submit(3, config_packet(OPCODE_CONFIG_READ, INDEX_PRIORITY, 0));
    model.return_now(0, 1, 0, 0, 0);
    write_percent = 75;
    traffic_on = 4'hf;
    model.current.channel[2].hold = 1;
    wait_core(400);

    // reset in mid-traffic with credits outstanding on channel 2
    traffic_on = 4'he;
    wait_channel_sent(0);
    model.idle_delay = 40;
    core_reset_pulse(12, 1);
    model.current.channel[2].hold = 0;
    // returns before credit_idle is sampled are dropped without being counted
    model.return_now(2, 3, 1, 4, 0);
    model.return_now(0, 0, 2, 0, 0);
    model.return_now(3, 1, 0, 9, 0);
    ready_recovers();
    // flush over, waiting for credit_idle: the logic leaves the reset at the sixth edge after the release
    wait_core(16);
    config_expect(INDEX_LINK, 64'h2, 64'h3);
    wait_status();
    wait_link();
    model.idle_delay = 0;
    for (int i = 0; i < 6; i++)
      config_read(8'(i));
    for (int c = 0; c < CHANNELS; c++)
      config_expect(8'(INDEX_COUNT + c), 0, '1);
    wait_status();
    traffic_on = 4'hf;
    wait_core(300);
    traffic_on = 0;
    wait_drained();
    check_registers();

    // the reset threshold puts the reads of every channel first
    priority_case(24, 0, 0);

    // reset with every channel busy
    traffic_on = 4'hf;
    wait_core(200);
    model.idle_delay = 10;
    core_reset_pulse(7, 1);
    wait_link();
    model.idle_delay = 0;
    wait_core(200);
    traffic_on = 0;
    wait_drained();
    check_registers();

    // both domains in reset at once, in either order, with every channel busy
    traffic_on = 4'hf;
    wait_core(150);
    core_then_tx_reset();
    wait_link();
    wait_core(150);
    tx_then_core_reset();
    wait_link();
    wait_core(150);
    traffic_on = 0;
    wait_drained();
    model.check_drained();
    check_registers();

    // flushes of the idle link timed against their handshake, after a short and a long reset
    timed_flush(2);
    wait_core(20);
    timed_flush(14);
    wait_core(20);
    check_registers();

    // short reset with the link idle, then a request in the first cycle
    core_reset_pulse(3);
    submit(1, read_packet(fresh_address()));
    submit(2, write_packet(fresh_address()));
    wait_link();
    wait_drained();
    check_registers();

    // resets shorter than a cycle while every channel is busy
    traffic_on = 4'hf;
    for (int i = 0; i < 3; i++) begin
      wait_core(120);
      core_reset_pulse(0, i != 1);
      wait_link();
    end
    wait_core(100);
    traffic_on = 0;
    wait_drained();
    check_registers();
  endtask

  task automatic tx_reset_pulse(int cycles, bit mid_flit = 1);
    int waited;
    waited = 0;
    while (mid_flit && far_end.beat_count != 2 && waited < 400) begin
      @(negedge clk_tx);
      waited++;
    end
    #(clear_of_edges(0.2));
    rst_tx_n = 0;
    repeat (cycles) @(negedge clk_tx);
    #(clear_of_edges(random.range(50, 1200) * 0.001));
    rst_tx_n = 1;
  endtask

  task automatic long_tx_reset_with_link_read();
    branches_left = 2;
    fork
      begin
        tx_reset_pulse(16);
        branches_left--;
      end
      begin
        wait (rst_tx_n == 0);
        wait_core(8);
        config_expect(INDEX_LINK, 64'h1, 64'h1);
        wait_status();
        branches_left--;
      end
    join_none
    wait (branches_left == 0);
  endtask

  task automatic run_reset_tx();
    config_write(INDEX_LANE_ORDER, 2);
    set_limit(1, 6, 32, 64);
    write_percent = 75;
    traffic_on = 4'hf;
    model.current.channel[1].hold = 1;
    wait_core(400);

    // reset in mid-flit, held long, credit_idle late
    traffic_on = 4'he;
    wait_channel_sent(0);
    model.idle_delay = 40;
    long_tx_reset_with_link_read();
    model.current.channel[1].hold = 0;

    // the flush ends about 28 ns after the release, with the link reset mark sent
    wait_core(32);
    config_expect(INDEX_LINK, 64'h2, 64'h3);
    wait_status();
    wait_link();
    model.idle_delay = 0;
    traffic_on = 4'hf;
    wait_core(300);

    // second reset held long, credit_idle raised while clk_tx is still in reset
    model.idle_in_tx_reset = 1;
    tx_reset_pulse(40);
    wait_link();
    model.idle_in_tx_reset = 0;
    wait_core(100);

    // third reset short, credit_idle as soon as the far end is empty
    tx_reset_pulse(3);
    wait_link();
    wait_core(200);

    // resets shorter than a transmit cycle
    for (int i = 0; i < 2; i++) begin
      tx_reset_pulse(0, i == 0);
      wait_link();
      wait_core(100);
    end

    // a second reset while the far end still holds credit_idle low after the first
    model.idle_delay = 60;
    tx_reset_pulse(6);
    wait_core(12);
    tx_reset_pulse(4, 0);
    wait_link();
    model.idle_delay = 0;
    wait_core(150);

    // more resets at random points of the traffic, the later ones with mostly reads, many of them in pairs
    for (int i = 0; i < 10; i++) begin
      if (i == 4)
        write_percent = 20;
      model.idle_delay = random.range(0, 20);
      tx_reset_pulse(random.range(2, 10), random.chance(70));
      wait_link();
      model.idle_delay = 0;
      wait_core(random.range(40, 120));
    end
    traffic_on = 0;
    wait_drained();
    model.check_drained();
    check_registers();
  endtask

  // Each later round re-seeds the stimulus as a run with +seed=seed+round would at start-up. The reference model and
  // far end are kept, so the far end's own random stream continues from round one.
  task automatic run_random();
    if (rounds < 1) begin
      model.fail($sformatf("+rounds=%0d asks for no random round", rounds));
      return;
    end
    for (int round = 0; round < rounds; round++) begin
      if (round > 0)
        random = stimulus_random(seed + round);
      random_round();
      $display("random round %0d of %0d with seed %0d drained at core cycle %0d", round + 1, rounds, seed + round,
               core_cycle);
    end
    $display("FIGURE random_read_latency_max %0d", model.latency_max);
  endtask

  task automatic random_round();
    write_percent = random.range(50, 90);
    collide_percent = random.range(5, 40);
    framing_percent = 3;
    pause_percent = 25;
    config_percent = 4;
    gap_max = random.range(0, 4);
    timed_reads = 1;
    traffic_on = 4'hf;
    for (int phase = 0; phase < 16; phase++) begin
      int c;
      wait_core(random.range(60, 160));
      c = random.range(0, 3);
      if (phase == 5) begin
        model.idle_delay = random.range(0, 30);
        model.idle_in_tx_reset = random.chance(50);
        tx_reset_pulse(random.range(2, 30));
        wait_link();
        model.idle_delay = 0;
        model.idle_in_tx_reset = 0;
      end else if (phase == 11) begin
        model.idle_delay = random.range(0, 30);
        core_reset_pulse(random.range(3, 14), random.chance(50));
        wait_link();
        model.idle_delay = 0;
      end else begin
        case (random.range(0, 8))
          // channel 0 keeps some credit, or a full buffer would shut out the configuration packets
          0, 1: set_limit(c, random.range(c == 0, 20), random.range(c == 0, 34), random.range(c == 0 ? 4 : 0, 70));
          2: config_write(INDEX_LANE_ORDER, random.next());
          3: config_write(INDEX_PRIORITY, 64'(random.range(0, 63)));
          4: begin
            model.current.channel[c].hold = 1;
            wait_core(random.range(20, 80));
            model.current.channel[c].hold = 0;
          end
          5: begin
            write_percent = random.range(40, 95);
            gap_max = random.range(0, 4);
            collide_percent = random.range(0, 60);
          end
          6: begin
            // a quiet point: counts exact, then returns beyond them
            traffic_on = 0;
            for (int k = 0; k < CHANNELS; k++)
              set_limit(k, random.range(4, 20), random.range(2, 34), random.range(8, 70));
            wait_drained(8000);
            model.return_now(c, random.range(1, 15), 0, random.range(0, 3), 0);
            wait_core(4);
            check_registers();
            traffic_on = 4'hf;
          end
          default: ;
        endcase
      end
    end
    traffic_on = 0;
    for (int c = 0; c < CHANNELS; c++)
      set_limit(c, 16, 32, 64);
    wait_drained(8000);
    model.check_drained();
    check_registers();
  endtask

  // link resets edge by edge

  // Captures start at a beat boundary that the far end has just seen, so that the flit position is known.
  task automatic start_capture();
    @(negedge clk_tx);
    #(0.01);
    captured.delete();
    capture_position = far_end.beat_index < 0 ? 0 : far_end.beat_index;
    capturing = 1;
  endtask

  task automatic wait_mark(int seen, int timeout = 600);
    int waited;
    waited = 0;
    while (model.marks == seen) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("no link reset mark within %0d core cycles", timeout));
        return;
      end
    end
  endtask

  // Requests that a transmit reset may have lost are not awaited, so the lanes must also have been quiet a while.
  task automatic wait_quiet(int timeout = 2000);
    int waited;
    wait_drained(timeout);
    waited = 0;
    while ($realtime - far_end.last_valid_time < 60 * tx_period && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // The lanes around a transmit reset, edge by edge from what the PHY took. Beats launched at the first three clk_tx
  // edges after the assertion are sent as usual, so a flit in progress goes on and one may start. From the fourth
  // edge the lanes are idle until the link reset mark, which follows the release. A flit that the fourth edge cuts is
  // returned as its number of beats and the index of its first capture.
  task automatic check_tx_lanes(realtime fall, realtime rise, output int cut_beats, output int cut_first);
    realtime first;
    int position;
    int start;
    int edge_number;
    bit marked;
    first = tx_edge_after(fall);
    position = capture_position;
    start = -1;
    cut_beats = 0;
    cut_first = -1;
    marked = 0;
    foreach (captured[i]) begin
      if (marked)
        break;
      edge_number = $rtoi($floor((captured[i].launch - first) / tx_period + 0.5)) + 1;
      if (edge_number <= 3) begin
        if (captured[i].valid) begin
          if (position == 0)
            start = i;
          position = (position + 1) % 4;
        end else begin
          if (position != 0)
            model.fail($sformatf("flit stopped after %0d beats at clk_tx edge %0d after the transmit reset",
                                 position, edge_number));
          position = 0;
        end
      end else begin
        if (edge_number == 4 && position != 0) begin
          cut_beats = position;
          cut_first = start;
          position = 0;
        end
        if (captured[i].mark) begin
          if (captured[i].launch < rise)
            model.fail("link reset mark launched while rst_tx_n is low");
          marked = 1;
        end else if (!captured[i].idle) begin
          model.fail($sformatf("lanes not idle at clk_tx edge %0d after the transmit reset (%0.3f ns after it)",
                               edge_number, captured[i].launch - fall));
          break;
        end
      end
    end
    if (!marked)
      model.fail("the PHY took no link reset mark after the transmit reset");
  endtask

  // reads carried by the captured beats of a cut flit; they are lost, so none may arrive later
  task automatic check_cut_reads(int first, int beats);
    bit [127:0] header;
    bit [127:0] content;
    bit [63:0] command;
    int kind;
    int c;
    int found;
    channel_model ch;
    if (first < 0)
      return;
    header = captured[first].beat[127:0];
    for (int p = 1; p < 4 * beats; p++) begin
      kind = int'(header[4 * p - 4 +: 2]);
      c = int'(header[4 * p - 2 +: 2]);
      if (kind != TYPE_READ)
        continue;
      content = captured[first + p / 4].beat[128 * (p % 4) +: 128];
      for (int half = 0; half < (header[59 + p] ? 2 : 1); half++) begin
        command = content[64 * half +: 64];
        ch = model.current.channel[c];
        found = -1;
        foreach (ch.reads[j])
          if (sent_command(ch.requests[ch.reads[j]].cmd) == command)
            found = ch.reads[j];
        if (found < 0)
          model.fail($sformatf("cut flit slot %0d names no read of channel %0d: %h", p, c, command));
        else if (ch.requests[found].delivered)
          model.fail($sformatf("channel %0d read %0d arrived after the flit carrying it was cut", c, found));
      end
    end
  endtask

  // The ports around a core reset asserted offset ns after a falling edge of clk_core, while channel 1 offers a
  // write's beat 0 and a status word is valid. Beats are transferred at edges 1 to 3 and at none from edge 4, ready
  // and status_valid fall at edge 3, ready rises at the fifth edge after the release and the first beat is
  // transferred at the sixth. Beats 1 to 3 of the write carry read commands in their unread cmd field, which must
  // never reach the lanes.
  task automatic port_timing_core(realtime offset);
    packet_t packet;
    realtime fall;
    realtime rise;
    realtime first;
    realtime released;
    realtime edge_time[$];
    bit [3:0] moved[$];
    bit [3:0] open[$];
    bit word[$];
    bit zero[$];
    int m;
    int k;
    int waited;
    wait_drained();
    for (int i = 0; i < 16; i++)
      config_read(INDEX_PRIORITY);
    waited = 0;
    while (!status_valid && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    wait_core(2);
    packet = write_packet(fresh_address());
    packet.decoy = {fresh_address(), 8'h5d, 14'd0, 2'(OPCODE_READ)};
    submit(1, packet);
    submit(1, read_packet(fresh_address()));
    waited = 0;
    #(0.01);
    while (!(req_valid[1] && driver1.beat == 0) && waited < 40) begin
      @(negedge clk_core);
      #(0.01);
      waited++;
    end
    if (!status_valid)
      model.fail("no status word valid in the cycle of the core reset");
    #(clear_of_edges(offset - 0.01));
    fall = $realtime;
    rst_core_n = 0;
    first = core_edge_after(fall);

    for (int step = 0; step < 16; step++) begin
      @(negedge clk_core);
      #(0.01);
      edge_time.push_back(core_edge_after($realtime) - core_period);
      moved.push_back(transferred);
      open.push_back(req_ready);
      word.push_back(status_valid);
      zero.push_back(status_data == 0 && status_tag == 0);
      if (trace)
        $display("%0.3f edge %0.3f transferred %b ready %b status %0d valid %b beat %0d", $realtime, edge_time[$],
                 transferred, req_ready, status_valid, req_valid, driver1.beat);
      if (step == 5) begin
        #(clear_of_edges(0.3));
        rst_core_n = 1;
        rise = $realtime;
      end
    end
    released = core_edge_after(rise);

    foreach (edge_time[i]) begin
      m = $rtoi($floor((edge_time[i] - first) / core_period + 0.5)) + 1;
      k = $rtoi($floor((edge_time[i] - released) / core_period + 0.5)) + 1;
      if (k < 1) begin
        if (m <= 3 && moved[i][1:0] != 2'b11)
          model.fail($sformatf("beats transferred %b at clk_core edge %0d after the core reset, expected on 0 and 1",
                               moved[i], m));
        if (m >= 4 && moved[i] != 0)
          model.fail($sformatf("beats transferred %b at clk_core edge %0d after the core reset", moved[i], m));
        if (m <= 2 && (open[i] != 4'hf || !word[i]))
          model.fail($sformatf("ready %b status_valid %0d after clk_core edge %0d of the core reset, expected high",
                               open[i], word[i], m));
        if (m >= 3 && (open[i] != 0 || word[i] || !zero[i]))
          model.fail($sformatf("ready %b status_valid %0d status zero %0d after clk_core edge %0d of the core reset",
                               open[i], word[i], zero[i], m));
      end else begin
        if (k <= 5 && moved[i] != 0)
          model.fail($sformatf("beats transferred %b at clk_core edge %0d after the release", moved[i], k));
        if (k == 6 && moved[i][1:0] != 2'b11)
          model.fail($sformatf("beats transferred %b at clk_core edge 6 after the release, expected channels 0 and 1",
                               moved[i]));
        if (open[i] != (k <= 4 ? 4'h0 : 4'hf))
          model.fail($sformatf("ready %b after clk_core edge %0d of the release", open[i], k));
        if (k <= 7 && (word[i] || !zero[i]))
          model.fail($sformatf("status_valid %0d status zero %0d after clk_core edge %0d of the release", word[i],
                               zero[i], k));
      end
    end
    wait_link();
    wait_drained();
  endtask

  // A transmit reset asserted offset ns after the launch of a flit's beat 1, while channel 1 offers a write's beat 0
  // and a status word is valid. The core side goes on as before: every port stays ready, the write's four beats are
  // transferred on consecutive edges and a status word follows every cycle.
  task automatic port_timing_tx(realtime offset);
    realtime fall;
    realtime rise;
    realtime first;
    int marks;
    int cut_beats;
    int cut_first;
    int tries;
    int m;
    bit lined_up;
    wait_drained();
    write_percent = 100;
    traffic_on = 4'h2;
    lined_up = 0;
    for (tries = 0; tries < 60 && !lined_up; tries++) begin
      while (model.to_send[0].size() < 40)
        config_read(INDEX_PRIORITY);
      submit(3, read_packet(fresh_address()));
      start_capture();
      while (far_end.beat_index != 0) begin
        @(negedge clk_tx);
        #(0.01);
      end
      #(clear_of_edges(tx_half + offset - 0.01));
      lined_up = req_valid[1] && driver1.beat == 0 && status_valid;
    end
    if (!lined_up) begin
      model.fail("no flit's beat 1 lined up with a write's beat 0 and a status word");
      return;
    end
    marks = model.marks;
    fall = $realtime;
    rst_tx_n = 0;
    traffic_on = 0;
    first = core_edge_after(fall);
    for (int step = 0; step < 16; step++) begin
      @(negedge clk_core);
      #(0.01);
      m = $rtoi($floor((core_edge_after($realtime) - core_period - first) / core_period + 0.5)) + 1;
      if (req_ready != 4'hf)
        model.fail($sformatf("ready %b after clk_core edge %0d of a transmit reset", req_ready, m));
      if (m <= 10 && !status_valid)
        model.fail($sformatf("no status word after clk_core edge %0d of a transmit reset", m));
      if (m <= 4 && !transferred[1])
        model.fail($sformatf("write beat %0d not transferred at clk_core edge %0d of a transmit reset", m - 1, m));
      if (step == 3) begin
        #(clear_of_edges(0.2));
        rst_tx_n = 1;
        rise = $realtime;
      end
    end
    wait_mark(marks);
    wait_link();
    wait_quiet();
    capturing = 0;
    check_tx_lanes(fall, rise, cut_beats, cut_first);
  endtask

  task automatic run_reset_ports();
    port_timing_core(0.185);
    port_timing_core(0.370);
    port_timing_tx(0.370);
    port_timing_tx(0.120);
    check_registers();
  endtask

  // A transmit reset asserted offset ns after the launch of beat j of a flit. The lanes, the PHY's captures, the
  // reads of a cut flit and the lost-request counts are checked. Returns whether beat j was the one launched last
  // before the assertion.
  task automatic tx_reset_in_beat(int j, realtime offset, output bit hit);
    realtime fall;
    realtime rise;
    int cut_beats;
    int cut_first;
    int waited;
    int launched;
    int marks;
    int cuts;
    start_capture();
    waited = 0;
    while (far_end.beat_index != (offset > tx_half ? j : (j + 3) % 4) && waited < 400) begin
      @(negedge clk_tx);
      #(0.01);
      waited++;
    end
    #(clear_of_edges((offset > tx_half ? offset - tx_half : offset + tx_half) - 0.01));
    marks = model.marks;
    cuts = model.cut_flits;
    fall = $realtime;
    rst_tx_n = 0;
    traffic_on = 0;
    launched = j;
    if (offset <= tx_half) begin
      @(negedge clk_tx);
      #(0.01);
      launched = far_end.beat_index;
    end
    repeat (random.range(2, 6))
      @(negedge clk_tx);
    #(clear_of_edges(random.range(50, 1200) * 0.001));
    rst_tx_n = 1;
    rise = $realtime;
    wait_mark(marks);
    wait_link();
    wait_quiet();
    capturing = 0;
    check_tx_lanes(fall, rise, cut_beats, cut_first);
    if (model.cut_flits - cuts != (cut_beats != 0 ? 1 : 0))
      model.fail($sformatf("the far end dropped %0d cut flits, the PHY took %0d", model.cut_flits - cuts,
                           cut_beats != 0 ? 1 : 0));
    check_cut_reads(cut_first, cut_beats);
    if (trace)
      $display("transmit reset %0.3f ns after beat %0d's launch (beat %0d launched last): flit cut after %0d beats",
               offset, j, launched, cut_beats);
    check_registers();
    hit = launched == j;
  endtask

  // transmit resets inside each beat of a flit, at four points of the beat's cycle, with the lanes-only far end
  task automatic run_reset_beats();
    int offsets[4] = '{120, 370, 700, 1210};
    bit [15:0] covered;
    bit hit;
    int case_index;
    model.lanes_only = 1;
    config_write(INDEX_LANE_ORDER, 0);
    write_percent = 60;
    covered = 0;
    for (int tries = 0; tries < 40 && covered != '1 && model.errors == 0; tries++) begin
      case_index = 0;
      while (covered[case_index])
        case_index++;
      traffic_on = 4'hf;
      wait_core(random.range(40, 80));
      tx_reset_in_beat(case_index / 4, offsets[case_index % 4] * 0.001, hit);
      if (hit)
        covered[case_index] = 1;
    end
    if (covered != '1 && model.errors == 0)
      model.fail($sformatf("transmit resets missed beat and offset cases %b", ~covered));
  endtask

  // waits for the lone packet on channel c to be offered; returns the edge at which it is transferred
  task automatic lone_offer(int c, output realtime ingress);
    int waited;
    waited = 0;
    #(0.01);
    while (!req_valid[c] && waited < 40) begin
      @(negedge clk_core);
      #(0.01);
      waited++;
    end
    ingress = core_edge_after($realtime);
    if (!req_valid[c])
      model.fail($sformatf("lone packet on channel %0d not offered", c));
    if (!req_ready[c])
      model.fail($sformatf("req%0d_ready low for a lone packet on the quiet link", c));
  endtask

  // Core resets swept in 50 ps steps over three core periods from a lone read's transfer. A lone read's flit commits
  // at the fifth edge after its transfer, so the acting edge falls before, at and after the commit edge. A flit
  // committed at or after the acting edge must never reach the lanes, and one committed before it reaches them whole
  // or not at all.
  task automatic sweep_core_commit();
    realtime ingress;
    realtime fall;
    realtime acting;
    realtime commit;
    int marks;
    int old_before;
    int sent[3];
    int dropped[3];
    int position;
    sent = '{0, 0, 0};
    dropped = '{0, 0, 0};
    for (int step = 0; step * 0.05 < 3 * core_period && model.errors == 0; step++) begin
      submit(step % CHANNELS, read_packet(fresh_address()));
      lone_offer(step % CHANNELS, ingress);
      #(clear_of_edges(ingress - $realtime + 0.025 + step * 0.05));
      marks = model.marks;
      old_before = model.old_flits;
      fall = $realtime;
      rst_core_n = 0;
      wait_core(2);
      #(clear_of_edges(0.3));
      rst_core_n = 1;
      wait_mark(marks);
      wait_link();
      acting = core_edge_after(fall) + 3 * core_period;
      commit = ingress + 5 * core_period;
      position = $rtoi($floor((acting - commit) / core_period + 0.5));
      if (position <= 0 && model.old_flits != old_before)
        model.fail($sformatf("a flit committed at %0.3f was sent, though the core reset acted at %0.3f", commit,
                             acting));
      if (position >= -1 && position <= 1) begin
        if (model.old_flits != old_before)
          sent[position + 1]++;
        else
          dropped[position + 1]++;
      end
      wait_core(8);
    end
    for (int p = -1; p <= 1; p++)
      $display("core reset acting %0d edges from the commit edge: lone read's flit sent %0d times, dropped %0d", p,
               sent[p + 1], dropped[p + 1]);
  endtask

  // Transmit resets swept in 50 ps steps over three clk_tx periods, so that the acting edge falls one edge before the
  // launch of a lone read's fourth beat, at it and one edge after it. The flit must be captured whole exactly when
  // its fourth beat is launched before the acting edge, and its read counted lost exactly when it is not. A lone
  // read without a reset gives the launch of its fourth beat in clk_tx edges after the commit.
  task automatic sweep_tx_launch();
    realtime ingress;
    realtime fourth;
    realtime fall;
    realtime rise;
    realtime last_beat;
    int lag;
    int c;
    int marks;
    int lost;
    int beats;
    int cut_beats;
    int cut_first;
    int whole[2];
    start_capture();
    submit(0, read_packet(fresh_address()));
    lone_offer(0, ingress);
    wait_drained();
    capturing = 0;
    lag = 6;
    foreach (captured[i])
      if (captured[i].valid) begin
        lag = $rtoi($floor((captured[i].launch - tx_edge_after(ingress + 5 * core_period)) / tx_period + 0.5)) + 3;
        break;
      end

    whole = '{0, 0};
    for (int step = 0; step * 0.05 < 3 * tx_period && model.errors == 0; step++) begin
      c = step % CHANNELS;
      lost = model.expected_lost(c);
      start_capture();
      submit(c, read_packet(fresh_address()));
      lone_offer(c, ingress);
      fourth = tx_edge_after(ingress + 5 * core_period) + lag * tx_period;
      if (fourth - 5 * tx_period + 0.025 + step * 0.05 < $realtime + 0.05) begin
        model.fail($sformatf("sweep point %0d lies before the read's transfer (fourth beat %0d edges after the commit)",
                             step, lag));
        return;
      end
      #(clear_of_edges(fourth - 5 * tx_period + 0.025 + step * 0.05 - $realtime));
      marks = model.marks;
      fall = $realtime;
      rst_tx_n = 0;
      repeat (3)
        @(negedge clk_tx);
      #(clear_of_edges(0.2));
      rst_tx_n = 1;
      rise = $realtime;
      wait_mark(marks);
      wait_link();
      wait_quiet();
      capturing = 0;
      check_tx_lanes(fall, rise, cut_beats, cut_first);

      // beats of the read's flit ahead of the mark, and the launch of its fourth beat
      beats = 0;
      fourth = -1.0;
      foreach (captured[i]) begin
        if (captured[i].mark)
          break;
        if (captured[i].valid && beats == 0)
          fourth = captured[i].launch + 3 * tx_period;
        if (captured[i].valid)
          beats++;
      end
      last_beat = tx_edge_after(fall) + 2 * tx_period;
      if ((beats == 4) != (beats != 0 && fourth < last_beat + 0.01))
        model.fail($sformatf("%0d beats of a flit whose fourth beat was due %0.3f ns after the transmit reset", beats,
                             fourth - fall));
      if (model.current.channel[c].requests[model.current.channel[c].reads[$]].delivered != (beats == 4))
        model.fail($sformatf("read of a flit with %0d beats on the lanes %s", beats,
                             beats == 4 ? "not delivered" : "delivered"));
      if (model.expected_lost(c) != lost + (beats == 4 ? 0 : 1))
        model.fail($sformatf("channel %0d lost %0d requests to one transmit reset", c, model.expected_lost(c) - lost));
      config_expect(8'(INDEX_COUNT + c), model.count_value(c, model.expected_lost(c)), '1);
      wait_status();
      whole[beats == 4]++;
    end
    $display("transmit resets around a fourth beat's launch: flit whole %0d times, cut or dropped %0d", whole[1],
             whole[0]);
    if (model.errors == 0 && (whole[0] == 0 || whole[1] == 0))
      model.fail("the transmit reset sweep did not cross a fourth beat's launch");
  endtask

  // Output changes are held to clock edges throughout. The sweep cannot make one endpoint of a reset net late
  // while another is on time, since in RTL a net changes at all its endpoints at once. What it shows is that, at
  // every phase of the assertion, the reset reaches the ports, the crossing FIFO and the lanes on the same edge of
  // their clock: a flit is sent whole or not at all, a commit at or after the acting edge never reaches the lanes,
  // and the lost-request count matches the flits captured whole. Skew between the endpoints of the synchronized
  // reset nets in the layout is left to timing analysis.
  task automatic run_reset_sweep();
    model.lanes_only = 1;
    sweep_core_commit();
    sweep_tx_launch();
    check_registers();
  endtask

  // A link reset in the gap between two flits of one write. Channel 1 holds a read and three writes at limits of
  // zero; once they are raised its 16 slots go out, and the third write's command and three data slots end the first
  // flit. The far end knows of the reset only from the lanes. Where it has received the write in part it must drop
  // it at the mark and raise credit_idle, and traffic on channels 2 and 3 must then arrive.
  //
  // Kind 0 is a transmit reset asserted in the gap. Kind 1 is a core reset asserted in the gap: the second flit
  // was committed before the reset acts, so it may still leave as an old flit and complete the write. Kind 2 is a
  // core reset asserted as the first flit starts, which acts in the gap, before the second flit is committed.
  task automatic gap_reset(int kind);
    epoch_model epoch;
    int flits;
    int marks;
    int partial;
    int third;
    int waited;
    bit dropped;
    bit completed;
    set_limit(1, 0, 0, 0);
    wait_sent();
    wait_core(4);
    submit(1, read_packet(fresh_address()));
    for (int i = 0; i < 3; i++)
      submit(1, write_packet(fresh_address()));
    wait_sent();
    wait_core(10);
    epoch = model.current;
    third = epoch.channel[1].writes[$];
    flits = model.flits;
    marks = model.marks;
    partial = model.dropped_partial;
    set_limit(1, 16, 32, 64);
    waited = 0;
    #(0.01);
    while ((kind == 2 ? far_end.beat_index != 0 : model.flits == flits) && waited < 400) begin
      @(negedge clk_tx);
      #(0.01);
      waited++;
    end
    if (kind != 2 && !model.partial_write_held())
      model.fail("the first flit does not end in the middle of a write");
    if (kind == 0) begin
      #(clear_of_edges(0.19, tx_period + 0.2));
      rst_tx_n = 0;
      #(tx_period + 0.2);
      rst_tx_n = 1;
    end else begin
      #(clear_of_edges(0.19, 2 * core_period));
      rst_core_n = 0;
      #(2 * core_period);
      rst_core_n = 1;
    end

    wait_core(150);
    config_expect(INDEX_LINK, 0, '1);
    wait_status();
    for (int i = 0; i < 12; i++) begin
      submit(2 + i % 2, write_packet(fresh_address()));
      submit(2 + i % 2, read_packet(fresh_address()));
    end
    wait_mark(marks, 10);
    dropped = model.dropped_partial == partial + 1;
    completed = epoch.channel[1].requests[third].delivered;
    if (model.dropped_partial > partial + 1 || dropped == completed || kind != 1 && !dropped)
      model.fail($sformatf("gap reset %0d: the far end dropped %0d writes received in part, and the third write %s",
                           kind, model.dropped_partial - partial, completed ? "arrived whole" : "did not arrive"));
    wait_link();
    wait_quiet(1000);
    check_registers();
  endtask

  task automatic run_reset_gap();
    model.lanes_only = 1;
    gap_reset(0);
    gap_reset(1);
    gap_reset(2);
  endtask

  // Each test runs in a process of its own. Verilator inlines a test's tasks into the process that calls them, and
  // one process holding every test made a single function that took most of the build time to compile.
  string test_names[] = '{"workload", "idle_read", "light_reads", "ordering", "credits", "config", "backpressure",
                          "passing_reads", "held_write_wrap", "reset_core", "reset_tx", "random", "reset_ports",
                          "reset_beats", "reset_sweep", "reset_gap"};
  int test_chosen = -1;
  bit test_over = 0;

  initial begin
    wait (test_chosen == 0);
    run_workload();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 1);
    run_idle_read();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 2);
    run_light_reads();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 3);
    run_ordering();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 4);
    run_credits();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 5);
    run_config();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 6);
    run_backpressure();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 7);
    run_passing_reads();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 8);
    run_held_write_wrap();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 9);
    run_reset_core();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 10);
    run_reset_tx();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 11);
    run_random();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 12);
    run_reset_ports();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 13);
    run_reset_beats();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 14);
    run_reset_sweep();
    test_over = 1;
  end

  initial begin
    wait (test_chosen == 15);
    run_reset_gap();
    test_over = 1;
  end

  task automatic run_test(string name);
    model.lanes_only = 0;
    foreach (test_names[i])
      if (test_names[i] == name) begin
        test_over = 0;
        test_chosen = i;
        wait (test_over);
        test_chosen = -1;
        return;
      end
    model.fail($sformatf("unknown test %s", name));
  endtask

  // +test= names one test or several, separated by commas, which run in turn after one power-on
  initial begin
    int first;
    wait (started);
    power_on();
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (model.errors == 0)
          run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    model.check_drained();
    finish_run();
  end

endmodule
