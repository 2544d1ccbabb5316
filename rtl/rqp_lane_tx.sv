module rqp_lane_tx (
  input  logic         clk_tx,
  input  logic         tx_reset,
  input  logic [511:0] read_data,
  input  logic         read_valid,
  input  logic [1:0]   read_beat,
  input  logic [1:0]   tx_lane_order,
  input  logic         link_mark,
  output logic [255:0] lane_a_data,
  output logic [15:0]  lane_a_valid,
  output logic [255:0] lane_b_data,
  output logic [15:0]  lane_b_valid
);

  logic         header_beat;
  logic [15:1]  header_empty;
  logic [15:4]  later_empty;
  logic [1:0]   order_held;
  logic [3:0]   slot_keep;
  logic [511:0] beat_kept;
  logic         order_a;
  logic         order_b;
  logic [255:0] lanes_a_next;
  logic [255:0] lanes_b_next;
  logic [15:0]  valid_a;
  logic [15:0]  valid_b;

  assign header_beat = read_beat == 2'd0;

  // slot types from the header
  always_comb begin
    for (int p = 1; p < 16; p++) begin
      header_empty[p] = read_data[4*p-4 +: 2] == 2'b00;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      later_empty <= '0;
      order_held <= '0;
    end else if (read_valid && header_beat) begin
      later_empty <= header_empty[15:4];
      order_held <= tx_lane_order;
    end
  end

  // empty slot zeroing
  always_comb begin
    case (read_beat)
      2'd0: slot_keep = {~header_empty[3:1], 1'b1};
      2'd1: slot_keep = ~later_empty[7:4];
      2'd2: slot_keep = ~later_empty[11:8];
      default: slot_keep = ~later_empty[15:12];
    endcase
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_kept[128*j +: 128] = read_data[128*j +: 128] & {128{slot_keep[j]}};
    end
  end

  // lane order, from the synchronizer for the header beat, then held for the flit
  assign order_a = header_beat ? tx_lane_order[0] : order_held[0];
  assign order_b = header_beat ? tx_lane_order[1] : order_held[1];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (order_a) begin
        lanes_a_next[16*lane +: 16] = beat_kept[16*(15-lane) +: 16];
      end else begin
        lanes_a_next[16*lane +: 16] = beat_kept[16*lane +: 16];
      end
      if (order_b) begin
        lanes_b_next[16*lane +: 16] = beat_kept[256 + 16*(15-lane) +: 16];
      end else begin
        lanes_b_next[16*lane +: 16] = beat_kept[256 + 16*lane +: 16];
      end
    end
  end

  // lane output registers. Between flits every bit is zero, except in the link reset mark, where every data bit
  // is one with the valids low; no flit is read then.
  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      lane_a_data <= '0;
      lane_b_data <= '0;
    end else if (!read_valid) begin
      lane_a_data <= {256{link_mark}};
      lane_b_data <= {256{link_mark}};
    end else begin
      lane_a_data <= lanes_a_next;
      lane_b_data <= lanes_b_next;
    end
  end

  // one valid flip-flop per lane, placed with its lane. opt_merge leaves equal flip-flops apart only when
  // both carry keep, and read_slang puts the attribute on the cell only from the always_ff block.
  for (genvar lane = 0; lane < 16; lane++) begin : g_valid
    (* keep *)
    always_ff @(posedge clk_tx) begin
      if (tx_reset) begin
        valid_a[lane] <= 1'b0;
      end else begin
        valid_a[lane] <= read_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk_tx) begin
      if (tx_reset) begin
        valid_b[lane] <= 1'b0;
      end else begin
        valid_b[lane] <= read_valid;
      end
    end
  end

  assign lane_a_valid = valid_a;
  assign lane_b_valid = valid_b;

endmodule
