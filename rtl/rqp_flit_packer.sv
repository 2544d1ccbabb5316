module rqp_flit_packer
  import rqp_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 link_flush,
  input  logic                 flush_drop_valid,
  input  logic [4:0]           flush_drop_count,

  // grant register of the scheduler
  input  logic [3:0]           grant_valid,
  input  logic [3:0][1:0]      grant_kind,
  input  logic [3:0]           grant_last,
  input  logic [3:0][1:0]      grant_position,
  input  logic [1:0]           grant_beat,
  input  logic                 grant_flit_end,
  input  logic                 grant_close,

  // granted slots, the cycle after the decision
  input  logic [3:0][127:0]    slot_data,

  // crossing FIFO
  output logic                 beat_write,
  output logic [1:0]           beat_index,
  output logic [511:0]         beat_data,
  output logic                 header_write,
  output logic [127:0]         header_data,

  output logic                 header_pending,
  output logic                 drop_busy,
  output logic [3:0][15:0]     lost_requests
);

  logic [511:0]    beat_register;
  logic [1:0]      beat_number;
  logic            beat_dirty;
  logic            beat_full;
  logic [3:0]      select [4];
  logic [3:0]      load;
  logic [3:0][127:0] position_data;
  logic            write_now;
  logic            flit_done;

  logic [3:0][1:0] slot_type;
  logic [74:0]     header_fields;
  logic [74:0]     header_fields_next;
  logic [7:0]      sequence_number;
  logic [82:0]     header_out;
  logic            header_wait;
  logic            header_clock;

  logic [3:0][1:0] completions;
  logic [3:0][4:0] open_count;
  logic [3:0][4:0] closing_count;
  logic [4:0]      place_count [16][4];
  logic [3:0]      flit_place;
  logic [3:0]      walk_place;
  logic [4:0]      walk_remaining;
  logic            link_flush_previous;
  logic [3:0][6:0] loss;
  logic [3:0][6:0] loss_held;
  logic [16:0]     lost_sum [4];

  // slot of each channel into its beat position
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      position_data[j] = '0;
      for (int c = 0; c < 4; c++) begin
        select[j][c] = grant_valid[c] & (grant_position[c] == 2'(j));
        if (select[j][c]) begin
          position_data[j] = position_data[j] | slot_data[c];
        end
      end
      load[j] = |select[j];
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 4; j++) begin
      if (load[j]) begin
        beat_register[128*j +: 128] <= position_data[j];
      end
    end
  end

  // a beat goes out when full, or partly filled when the flit closes
  assign write_now = beat_dirty & (beat_full | grant_close) & ~link_flush;
  assign flit_done = (grant_flit_end | grant_close) & ~link_flush;

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      beat_dirty <= 1'b0;
      beat_full <= 1'b0;
      beat_number <= 2'd0;
    end else if (|grant_valid) begin
      beat_dirty <= 1'b1;
      beat_full <= load[3];
      beat_number <= grant_beat;
    end else if (write_now) begin
      beat_dirty <= 1'b0;
      beat_full <= 1'b0;
    end
  end

  assign beat_write = write_now;
  assign beat_index = beat_number;
  assign beat_data = beat_register;

  // header descriptors of the open flit
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (grant_kind[c])
        GRANT_COMMAND: slot_type[c] = SLOT_COMMAND;
        GRANT_DATA: slot_type[c] = SLOT_DATA;
        default: slot_type[c] = SLOT_READ;
      endcase
    end
  end

  always_comb begin
    header_fields_next = header_fields;
    for (int c = 0; c < 4; c++) begin
      for (int p = 1; p < 16; p++) begin
        if (grant_valid[c] && ({grant_beat, grant_position[c]} == 4'(p))) begin
          header_fields_next[4*p-4 +: 4] = {2'(c), slot_type[c]};
          header_fields_next[59+p] = grant_kind[c] == GRANT_PAIR;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush || flit_done) begin
      header_fields <= '0;
    end else begin
      header_fields <= header_fields_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      sequence_number <= 8'd0;
    end else if (flit_done) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // finished header, written after the flit's last beat
  rqp_clock_gate u_header_gate (
    .clock       (clock),
    .enable      (flit_done),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_out <= {sequence_number, header_fields_next};
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      header_pending <= 1'b0;
      header_wait <= 1'b0;
    end else if (flit_done) begin
      header_pending <= 1'b1;
      header_wait <= grant_flit_end;
    end else if (header_write) begin
      header_pending <= 1'b0;
      header_wait <= 1'b0;
    end else begin
      header_wait <= 1'b0;
    end
  end

  assign header_write = header_pending & ~header_wait & ~link_flush;
  assign header_data = {45'd0, header_out};

  // requests completed in each flit, for the lost count after a link flush
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      completions[c] = 2'd0;
      if (grant_valid[c]) begin
        case (grant_kind[c])
          GRANT_READ: completions[c] = 2'd1;
          GRANT_PAIR: completions[c] = 2'd2;
          GRANT_DATA: completions[c] = {1'b0, grant_last[c]};
          default: completions[c] = 2'd0;
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (reset || link_flush) begin
        open_count[c] <= 5'd0;
      end else if (flit_done) begin
        open_count[c] <= 5'd0;
      end else begin
        open_count[c] <= open_count[c] + {3'd0, completions[c]};
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (flit_done) begin
        closing_count[c] <= open_count[c] + {3'd0, completions[c]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (header_write) begin
      for (int c = 0; c < 4; c++) begin
        place_count[flit_place][c] <= closing_count[c];
      end
    end
  end

  always_ff @(posedge clock) begin
    link_flush_previous <= link_flush;
  end

  // the place count restarts with the FIFO write pointer when the flush ends
  always_ff @(posedge clock) begin
    if (reset || flush_drop_valid || (link_flush_previous && !link_flush)) begin
      flit_place <= 4'd0;
    end else if (header_write) begin
      flit_place <= flit_place + 4'd1;
    end
  end

  // dropped flits are added one a cycle while the scheduler waits
  always_ff @(posedge clock) begin
    if (reset) begin
      walk_remaining <= 5'd0;
    end else if (flush_drop_valid) begin
      walk_remaining <= flush_drop_count;
      walk_place <= flit_place - 4'd1;
    end else if (drop_busy) begin
      walk_remaining <= walk_remaining - 5'd1;
      walk_place <= walk_place - 4'd1;
    end
  end

  assign drop_busy = walk_remaining != 5'd0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      loss[c] = 7'd0;
      if (link_flush) begin
        loss[c] = {2'd0, open_count[c]} + {5'd0, completions[c]};
        if (header_pending) begin
          loss[c] = loss[c] + {2'd0, closing_count[c]};
        end
      end
      if (drop_busy) begin
        loss[c] = loss[c] + {2'd0, place_count[walk_place][c]};
      end
      lost_sum[c] = {1'b0, lost_requests[c]} + {10'd0, loss_held[c]};
    end
  end

  // losses are registered before they are added to the counts
  always_ff @(posedge clock) begin
    if (reset) begin
      loss_held <= '0;
    end else begin
      loss_held <= loss;
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (reset) begin
        lost_requests[c] <= 16'd0;
      end else if (lost_sum[c][16]) begin
        lost_requests[c] <= 16'hffff;
      end else begin
        lost_requests[c] <= lost_sum[c][15:0];
      end
    end
  end

  // the state before the first reset is undefined, so the checks start after it
  logic reset_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clock) begin
    if (reset_seen && !reset) begin
      for (int j = 0; j < 4; j++) begin
        assert ((select[j] & (select[j] - 4'd1)) == 4'd0);
      end
      if (flit_done && header_pending) begin
        single_pending_header: assert (header_write);
      end
    end
  end

endmodule
