module rqp_slot_scheduler
  import rqp_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 link_flush,
  input  logic                 drop_busy,

  // candidates of the slot streams
  input  logic [3:0]           read_ready,
  input  logic [3:0]           pair_ready,
  input  logic [3:0]           write_ready,
  input  logic [3:0]           write_is_command,
  input  logic [3:0]           write_is_last,
  input  logic [3:0]           read_unjudged,

  // writes held against the threshold, with and without one write fewer
  input  logic [3:0]           threshold_reached,
  input  logic [3:0]           threshold_passed,

  // credit room at the start of the cycle
  input  logic [3:0]           room_read,
  input  logic [3:0]           room_pair,
  input  logic [3:0]           room_write,

  // crossing FIFO and packer state
  input  logic [4:0]           flits_held,
  input  logic                 header_pending,

  // decision, same cycle
  output logic [3:0]           take_read,
  output logic [3:0]           take_pair,
  output logic [3:0]           take_write,
  output logic [3:0]           take_command,

  // grant register
  output logic [3:0]           grant_valid,
  output logic [3:0][1:0]      grant_kind,
  output logic [3:0]           grant_last,
  output logic [3:0][1:0]      grant_position,
  output logic [1:0]           grant_beat,
  output logic                 grant_flit_end,
  output logic                 grant_close
);

  logic [3:0] slot;
  logic [1:0] turn;

  logic       hold;
  logic       blocked;
  logic       header_was_pending;
  logic       stall;
  logic       close_allowed;
  logic [1:0] position;
  logic [2:0] free;

  logic [3:0] read_can;
  logic [3:0] pair_can;
  logic [3:0] write_can;
  logic [3:0] writes_first;
  logic [3:0] read_held;
  logic [3:0] pick_write;
  logic [3:0] request;
  logic [3:0][1:0] rank;
  logic [3:0] grant;
  logic [3:0] left_first;
  logic [2:0] requested;
  logic [2:0] granted;
  logic [4:0] slot_sum;
  logic       flit_end;
  logic       close;
  logic [1:0] turn_next;
  logic [3:0][1:0] distance;

  assign hold = link_flush | drop_busy;

  // Stall at three committed flits (12 beats). The flit being built is left out of the level, because
  // counting it starves the transmit side through the pointer round trip. The FIFO count arrives late
  // from a pointer subtraction, and the stall therefore gates the grants after the arbitration.
  assign stall = flits_held >= 5'd3;
  assign blocked = stall | hold;

  // no complete flit waits, counting those still in the packer or just committed
  always_ff @(posedge clock) begin
    if (reset) begin
      header_was_pending <= 1'b0;
    end else begin
      header_was_pending <= header_pending;
    end
  end

  assign close_allowed = (flits_held == 5'd0) & ~header_pending & ~header_was_pending & ~grant_flit_end & ~grant_close;

  // free positions in the current beat
  assign position = slot[1:0];
  assign free = 3'd4 - {1'b0, position};

  // Per-channel choice between read and write. With reads first, a write waits while the oldest
  // read's eligibility is not known yet. A read known to be blocked by an ordering rule holds nothing,
  // since it may be waiting for that very write.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_held[c] = read_unjudged[c] & room_read[c] & ~writes_first[c];
      read_can[c] = read_ready[c] & room_read[c];
      pair_can[c] = pair_ready[c] & room_pair[c];
      write_can[c] = write_ready[c] & (~write_is_command[c] | room_write[c]) & ~read_held[c];
      request[c] = read_can[c] | write_can[c];
      pick_write[c] = write_can[c] & (~read_can[c] | writes_first[c]);
    end
  end

  // channels take turns from the turn pointer
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      distance[c] = 2'(c) - turn;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rank[c] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j != c && request[j] && (distance[j] < distance[c])) begin
          rank[c] = rank[c] + 2'd1;
        end
      end
      grant[c] = request[c] & ({1'b0, rank[c]} < free) & ~blocked;
      left_first[c] = request[c] & ({1'b0, rank[c]} == free);
    end
  end

  always_comb begin
    requested = 3'd0;
    for (int c = 0; c < 4; c++) begin
      requested = requested + {2'd0, request[c]};
    end
    granted = (requested < free) ? requested : free;
  end

  always_comb begin
    turn_next = turn;
    for (int c = 0; c < 4; c++) begin
      if (left_first[c]) begin
        turn_next = 2'(c);
      end
    end
  end

  assign slot_sum = {1'b0, slot} + {2'd0, granted};
  assign flit_end = (slot_sum == 5'd16) & ~blocked;
  assign close = ~(|request) & (slot != 4'd1) & close_allowed & ~hold;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      take_write[c] = grant[c] & pick_write[c];
      take_command[c] = grant[c] & pick_write[c] & write_is_command[c];
      take_pair[c] = grant[c] & ~pick_write[c] & pair_can[c];
      take_read[c] = grant[c] & ~pick_write[c] & ~pair_can[c];
    end
  end

  // The threshold compare for the next decision is registered here. The ingress count still holds a
  // write whose last data slot is placed now, so that decision selects the compare without it.
  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (reset) begin
        writes_first[c] <= 1'b0;
      end else if (take_write[c] && write_is_last[c]) begin
        writes_first[c] <= threshold_passed[c];
      end else begin
        writes_first[c] <= threshold_reached[c];
      end
    end
  end

  // slot pointer and turn
  always_ff @(posedge clock) begin
    if (reset || hold || close || flit_end) begin
      slot <= 4'd1;
    end else if (!stall) begin
      slot <= slot_sum[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset || hold) begin
      turn <= 2'd0;
    end else if (!stall) begin
      turn <= turn_next;
    end
  end

  // grant register
  always_ff @(posedge clock) begin
    if (reset) begin
      grant_valid <= '0;
      grant_last <= '0;
      grant_flit_end <= 1'b0;
      grant_close <= 1'b0;
    end else begin
      grant_valid <= grant;
      for (int c = 0; c < 4; c++) begin
        grant_last[c] <= take_write[c] & write_is_last[c];
      end
      grant_flit_end <= flit_end;
      grant_close <= close;
    end
  end

  always_ff @(posedge clock) begin
    grant_beat <= slot[3:2];
    for (int c = 0; c < 4; c++) begin
      grant_position[c] <= position + rank[c];
      if (pick_write[c]) begin
        grant_kind[c] <= write_is_command[c] ? GRANT_COMMAND : GRANT_DATA;
      end else begin
        grant_kind[c] <= pair_can[c] ? GRANT_PAIR : GRANT_READ;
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
      granted_within_beat: assert (({2'd0, grant[0]} + {2'd0, grant[1]} + {2'd0, grant[2]} + {2'd0, grant[3]}) <= free);
      if (blocked) begin
        nothing_granted_when_blocked: assert ((grant == 4'd0) && !flit_end);
      end
      if (hold) begin
        no_close_on_hold: assert (!close);
      end
      read_credit_spent_once: assert (((take_read | take_pair) & ~room_read) == 4'd0);
      pair_credit_spent_once: assert ((take_pair & ~room_pair) == 4'd0);
      write_credit_spent_once: assert ((take_command & ~room_write) == 4'd0);
      one_slot_per_channel: assert (((take_read & take_pair) | (take_read & take_write) | (take_pair & take_write)) == 4'd0);
      slot_in_range: assert (slot >= 4'd1);
    end
  end

endmodule
