module rqp_far_end
  import rqp_model_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         core_reset_edge,
  input  logic         tx_reset_edge,
  input  logic [255:0] lane_a_data,
  input  logic [15:0]  lane_a_valid,
  input  logic [255:0] lane_b_data,
  input  logic [15:0]  lane_b_valid,
  output logic         credit_valid,
  output logic [1:0]   credit_channel,
  output logic [3:0]   credit_read,
  output logic [3:0]   credit_write,
  output logic [5:0]   credit_data,
  output logic         credit_idle
);

  realtime tx_edge_time = 0;
  realtime last_valid_time = 0;
  int beat_count = 0;
  int beat_index = -1;
  bit [3:0][255:0] raw_a = '0;
  bit [3:0][255:0] raw_b = '0;
  realtime beat_time[4] = '{0, 0, 0, 0};
  int next_channel = 0;
  int idle_wait = 0;
  bit [63:0] junk = 64'h2545_f491_4f6c_dd1d;

  // link resets as the lanes show them, checked against the bench's reset edges
  bit lanes_defined = 0;
  bit tx_reset_before = 0;
  bit core_reset_before = 0;
  bit flit_cut = 0;
  bit mark_before = 0;
  bit mark_awaited = 0;
  bit tx_mark_due = 0;
  bit reset_since_flit = 0;

  initial begin
    credit_valid = 0;
    credit_channel = 0;
    credit_read = 0;
    credit_write = 0;
    credit_data = 0;
    credit_idle = 0;
  end

  always @(posedge clk_tx) begin
    tx_edge_time = $realtime;
  end

  // Without lanes_only the far end also learns of a reset from the bench, at the edge at which it acts.
  always @(negedge clk_core) begin
    if (core_reset_edge && !core_reset_before) begin
      reset_since_flit = 1;
      if (!model.lanes_only)
        mark_awaited = 1;
    end
    core_reset_before = core_reset_edge;
  end

  function automatic bit holds_nothing();
    return model.far_end_empty() && beat_count == 0 && !model.partial_write_held();
  endfunction

  function automatic void take_mark();
    if (mark_before)
      model.fail("link reset mark longer than one clk_tx cycle");
    if (!reset_since_flit)
      model.fail("link reset mark with no reset since the last flit");
    if (beat_count != 0) begin
      if (!flit_cut)
        model.fail($sformatf("link reset mark right after beat %0d of a flit", beat_count - 1));
      model.cut_flits++;
    end
    beat_count = 0;
    flit_cut = 0;
    tx_mark_due = 0;
    mark_awaited = 0;
    if (model.trace_flits)
      $display("%0.3f link reset mark", $realtime);
    model.link_mark($realtime);
  endfunction

  function automatic void flit_started();
    if (tx_mark_due)
      model.fail("flit started after a transmit reset with no link reset mark before it");
    if (!model.previous_valid)
      reset_since_flit = 0;
  endfunction

  // flits as they leave the lanes
  always @(negedge clk_tx) begin
    bit all_high;
    bit all_low;
    bit acting;
    all_high = &lane_a_valid && &lane_b_valid;
    all_low = lane_a_valid == 0 && lane_b_valid == 0;
    acting = tx_reset_edge && !tx_reset_before;
    tx_reset_before = tx_reset_edge;
    if (acting) begin
      lanes_defined = 1;
      reset_since_flit = 1;
      tx_mark_due = 1;
      if (!model.lanes_only)
        mark_awaited = 1;
    end

    // the lanes are undefined until the power-on reset acts
    beat_index = -1;
    if (lanes_defined) begin
      if (!all_high && !all_low)
        model.fail($sformatf("lane valids disagree: a %h b %h", lane_a_valid, lane_b_valid));
      if (tx_reset_edge && (!all_low || lane_a_data != 0 || lane_b_data != 0))
        model.fail("lanes not idle while clk_tx logic is in reset");
      if (!all_high && &lane_a_data && &lane_b_data) begin
        take_mark();
        mark_before = 1;
      end else if (!all_high) begin
        mark_before = 0;
        if (lane_a_data != 0 || lane_b_data != 0)
          model.fail($sformatf("lane data with valid low is neither zero nor the link reset mark (%0d of 512 bits set)",
                               $countones(lane_a_data) + $countones(lane_b_data)));
        if (beat_count != 0 && !flit_cut) begin
          if (!acting)
            model.fail($sformatf("flit stopped after %0d beats with no transmit reset acting at that edge",
                                 beat_count));
          flit_cut = 1;
        end
      end else begin
        mark_before = 0;
        if (flit_cut) begin
          model.fail($sformatf("flit resumed after %0d beats and a gap, with no link reset mark between", beat_count));
          flit_cut = 0;
          beat_count = 0;
        end
        if (beat_count == 0)
          flit_started();
        beat_index = beat_count;
        last_valid_time = $realtime;
        raw_a[beat_count] = lane_a_data;
        raw_b[beat_count] = lane_b_data;
        beat_time[beat_count] = tx_edge_time;
        beat_count++;
        if (beat_count == 4) begin
          receive_flit();
          beat_count = 0;
        end
      end
    end
  end

  task automatic receive_flit();
    bit [1:0] allowed_a;
    bit [1:0] allowed_b;
    bit [3:0][511:0] beat;
    bit [1:0] order;
    bit [1:0] chosen;
    allowed_a = model.orders_allowed(0, beat_time[0]);
    allowed_b = model.orders_allowed(1, beat_time[0]);
    chosen = {allowed_b[1], allowed_a[1]};
    if ($countones(allowed_a) > 1 || $countones(allowed_b) > 1) begin
      int fewest;
      int faults;
      fewest = 1 << 30;
      for (int candidate = 0; candidate < 4; candidate++) begin
        order = candidate[1:0];
        if (allowed_a[order[0]] && allowed_b[order[1]]) begin
          for (int m = 0; m < 4; m++)
            beat[m] = lanes_to_beat(raw_a[m], raw_b[m], order);
          model.check_flit(beat, beat_time, 0);
          faults = model.local_errors;
          if (faults < fewest) begin
            fewest = faults;
            chosen = order;
          end
        end
      end
    end
    if (model.trace_flits)
      $display("%0.3f lane orders allowed a %b b %b, chosen %b", $realtime, allowed_a, allowed_b, chosen);
    for (int m = 0; m < 4; m++)
      beat[m] = lanes_to_beat(raw_a[m], raw_b[m], chosen);
    model.check_flit(beat, beat_time, 1);
  endtask

  // credit returns and credit_idle
  always @(negedge clk_core) begin
    return_t next;
    bit have;
    bit conditions;
    channel_model ch;
    if (credit_valid && !core_reset_edge)
      model.take_return(int'(credit_channel), int'(credit_read), int'(credit_write), int'(credit_data));

    have = 0;
    if (model.inject.size() != 0) begin
      next = model.inject.pop_front();
      have = 1;
    end else begin
      for (int k = 0; k < CHANNELS && !have; k++) begin
        int c;
        c = (next_channel + k) % CHANNELS;
        ch = model.current.channel[c];
        if (ch.hold || ch.due.size() == 0 || ch.due[0].ready_time > $realtime)
          continue;
        next.channel = c;
        next.reads = 0;
        next.writes = 0;
        next.data = 0;
        while (ch.due.size() != 0 && ch.due[0].ready_time <= $realtime) begin
          int take;
          take = ch.due[0].reads < 15 - next.reads ? ch.due[0].reads : 15 - next.reads;
          next.reads += take;
          ch.due[0].reads -= take;
          take = ch.due[0].writes < 15 - next.writes ? ch.due[0].writes : 15 - next.writes;
          next.writes += take;
          ch.due[0].writes -= take;
          take = ch.due[0].data < 63 - next.data ? ch.due[0].data : 63 - next.data;
          next.data += take;
          ch.due[0].data -= take;
          if (ch.due[0].reads == 0 && ch.due[0].writes == 0 && ch.due[0].data == 0)
            void'(ch.due.pop_front());
          else
            break;
        end
        have = 1;
        next_channel = (c + 1) % CHANNELS;
      end
    end

    junk = junk ^ (junk << 13);
    junk = junk ^ (junk >> 7);
    junk = junk ^ (junk << 17);
    if (have) begin
      credit_valid <= 1;
      credit_channel <= 2'(next.channel);
      credit_read <= 4'(next.reads);
      credit_write <= 4'(next.writes);
      credit_data <= 6'(next.data);
    end else begin
      credit_valid <= 0;
      credit_channel <= junk[1:0];
      credit_read <= junk[5:2];
      credit_write <= junk[9:6];
      credit_data <= junk[15:10];
    end

    // Without lanes_only, credit_idle after a reset waits for the mark and for the bench's own conditions; with
    // it, for the mark alone. Either way it is high only while the far end holds nothing of the link.
    if (model.link_reset_active) begin
      if (model.lanes_only)
        conditions = holds_nothing() && model.inject.size() == 0 && !have;
      else
        conditions = !core_reset_edge && rst_core_n && holds_nothing() && model.inject.size() == 0 &&
                     $realtime - last_valid_time > 8 * model.tx_period && !have &&
                     ((!mark_awaited && !tx_reset_edge && rst_tx_n) ||
                      (model.idle_in_tx_reset && model.tx_reset_seen &&
                       $realtime - model.tx_reset_time > 8 * model.core_period));
      idle_wait = conditions ? idle_wait + 1 : 0;
      if (conditions && idle_wait > model.idle_delay + 3) begin
        credit_idle <= 1;
        model.link_restart($realtime);
        idle_wait = 0;
      end else begin
        credit_idle <= 0;
      end
    end else begin
      credit_idle <= holds_nothing() && !have;
    end
  end

endmodule
