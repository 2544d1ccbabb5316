module rqp_channel_driver
  import rqp_model_pkg::*;
(
  input  logic         clk_core,
  input  logic [1:0]   channel,
  input  logic         core_reset_edge,
  input  logic         port_closed,
  input  logic         ready,
  output logic         valid,
  output logic [63:0]  cmd,
  output logic [127:0] data,
  output logic [15:0]  mask,
  output logic         last
);

  bit ready_seen = 0;
  int beat = 0;
  int gap = 0;
  int pause = 0;
  bit active = 0;
  bit gap_loaded = 0;
  packet_t packet;
  bit [63:0] junk = 64'h9e37_79b9_7f4a_7c15;
  longint ready_low_cycles = 0;
  longint since_reset = 0;
  longint cycle = 0;
  bit defined = 0;
  realtime edge_time = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  initial begin
    valid = 0;
    cmd = 0;
    data = 0;
    mask = 0;
    last = 0;
  end

  function automatic bit [63:0] scramble();
    junk = junk ^ (junk << 13);
    junk = junk ^ (junk >> 7);
    junk = junk ^ (junk << 17);
    return junk;
  endfunction

  function automatic void first_beat(int c);
    int opcode;
    opcode = int'(packet.cmd[1:0]);
    if (opcode <= OPCODE_WRITE) begin
      model.accept_request(c, packet, edge_time);
    end else if (c != 0) begin
      model.count_framing(c, edge_time);
    end else if (opcode == OPCODE_CONFIG_WRITE) begin
      model.config_write(packet.cmd[31:24], packet.data[0][63:0], edge_time);
    end else begin
      model.config_read(packet, cycle, edge_time);
    end
  endfunction

  // fields that are not read: half of them look like a configuration packet for a defined register
  function automatic bit [63:0] unread_command();
    bit [63:0] word;
    word = scramble();
    if (word[63]) begin
      word[31:24] = {5'd0, word[42:40]};
      word[1] = 1;
    end
    return word;
  endfunction

  always @(negedge clk_core) begin
    int c;
    c = int'(channel);

    // the beat driven last time was taken at the edge just passed
    if (core_reset_edge) begin
      if (active && beat != 0) begin
        void'(model.to_send[c].pop_front());
        active = 0;
        beat = 0;
      end
      pause = 0;
    end else if (valid && ready_seen) begin
      if (beat == 0)
        first_beat(c);
      if (packet.last[beat] != (beat == packet.beats - 1))
        model.count_framing(c, edge_time);
      beat++;
      if (beat < packet.beats)
        pause = packet.pause[beat];
      if (beat == packet.beats) begin
        void'(model.to_send[c].pop_front());
        active = 0;
        beat = 0;
        gap_loaded = 0;
      end
    end

    ready_seen = ready;
    if (port_closed)
      defined = 1;
    if (port_closed && ready)
      model.fail($sformatf("req%0d_ready high while the port is closed for a core reset", c));

    // Ready follows buffer space alone: high through a write, and between packets whenever a burst and a read
    // entry are free. Requests not yet seen on the lanes bound those held. Ready is undefined until the power-on
    // reset closes the port.
    if (defined && !port_closed && !ready && !model.before_reset(edge_time)) begin
      int writes_held;
      int reads_held;
      writes_held = model.current.channel[c].writes.size() - model.current.channel[c].cursor.next_write;
      reads_held = model.current.channel[c].reads.size() - model.current.channel[c].cursor.next_read;
      if (active && beat != 0)
        model.fail($sformatf("req%0d_ready low after beat %0d of a write", c, beat - 1));
      else if (writes_held < 32 && reads_held < 64)
        model.fail($sformatf("req%0d_ready low with at most %0d writes and %0d reads held", c, writes_held,
                             reads_held));
    end

    ready_low_cycles = ready ? 0 : ready_low_cycles + 1;
    since_reset = core_reset_edge ? 0 : since_reset + 1;
    if (ready_low_cycles == 12 && since_reset > 20 && !model.link_reset_active && !active &&
        model.current.channel[c].undelivered() == 0)
      model.fail($sformatf("req%0d_ready low for 12 cycles with an empty buffer", c));

    if (!active && model.to_send[c].size() != 0) begin
      packet = model.to_send[c][0];
      if (!gap_loaded) begin
        gap = packet.gap;
        gap_loaded = 1;
      end
      if (gap == 0)
        active = 1;
      else
        gap--;
    end

    // valid falls between the beats of a packet, with the other fields changing
    if (active && pause != 0) begin
      pause--;
      valid <= 0;
      cmd <= unread_command();
      data <= {scramble(), scramble()};
      mask <= 16'(scramble());
      last <= junk[40];
    end else if (active) begin
      valid <= 1;
      cmd <= beat == 0 ? packet.cmd : packet.decoy != 0 ? packet.decoy ^ (64'(beat) << 40) : unread_command();
      data <= packet.data[beat];
      mask <= packet.mask[beat];
      last <= packet.last[beat];
    end else begin
      valid <= 0;
      cmd <= unread_command();
      data <= {scramble(), scramble()};
      mask <= 16'(scramble());
      last <= junk[40];
    end
  end

endmodule
