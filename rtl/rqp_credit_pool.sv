module rqp_credit_pool
  import rqp_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic               link_flush,

  // credit-return port
  input  logic               credit_valid,
  input  logic [1:0]         credit_channel,
  input  logic [3:0]         credit_read,
  input  logic [3:0]         credit_write,
  input  logic [5:0]         credit_data,
  input  logic               credit_idle,

  // limits and spends
  input  limit_t [3:0]       limit,
  input  logic [3:0]         take_read,
  input  logic [3:0]         take_pair,
  input  logic [3:0]         take_command,

  output logic [3:0]         room_read,
  output logic [3:0]         room_pair,
  output logic [3:0]         room_write,
  output logic [3:0][23:0]   outstanding,
  output logic [3:0][7:0]    dropped_returns,
  output logic               waiting
);

  logic              return_valid;
  logic [1:0]        return_channel;
  logic [3:0]        return_read;
  logic [3:0]        return_write;
  logic [5:0]        return_data;
  logic              return_idle;

  logic [3:0][7:0]   read_count;
  logic [3:0][7:0]   write_count;
  logic [3:0][7:0]   data_count;

  logic [3:0]        returned;
  logic [3:0]        drop_read;
  logic [3:0]        drop_write;
  logic [3:0]        drop_data;
  logic [3:0]        keep_read;
  logic [3:0]        keep_write;
  logic [3:0]        keep_data;
  logic [7:0]        read_after [4][3];
  logic [7:0]        write_after [4][2];
  logic [7:0]        data_after [4][2];
  logic [3:0][1:0]   drops;
  logic              read_fits [4][1:4];
  logic              write_fits [4][1:2];
  logic              data_fits [4][1:2];
  logic [3:0]        read_room;
  logic [3:0]        pair_room;
  logic [3:0]        write_room;
  logic [8:0]        dropped_sum [4];

  // port register
  always_ff @(posedge clock) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_idle <= 1'b0;
    end else begin
      return_valid <= credit_valid;
      return_idle <= credit_idle;
    end
  end

  always_ff @(posedge clock) begin
    return_channel <= credit_channel;
    return_read <= credit_read;
    return_write <= credit_write;
    return_data <= credit_data;
  end

  // after a link flush nothing is spent and returns are dropped until the far end reports idle
  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      waiting <= 1'b1;
    end else if (return_idle) begin
      waiting <= 1'b0;
    end
  end

  // A return larger than the count is dropped for that pool alone. While waiting the counts are zero,
  // which drops every return, and those drops are not counted.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      returned[c] = return_valid & (return_channel == 2'(c));
      drop_read[c] = {4'd0, return_read} > read_count[c];
      drop_write[c] = {4'd0, return_write} > write_count[c];
      drop_data[c] = {2'd0, return_data} > data_count[c];
      keep_read[c] = ~returned[c] | drop_read[c];
      keep_write[c] = ~returned[c] | drop_write[c];
      keep_data[c] = ~returned[c] | drop_data[c];
      drops[c] = {1'b0, returned[c] & drop_read[c]} + {1'b0, returned[c] & drop_write[c]} + {1'b0, returned[c] & drop_data[c]};
      dropped_sum[c] = {1'b0, dropped_returns[c]} + {7'd0, waiting ? 2'd0 : drops[c]};
    end
  end

  // counts after this cycle's return, for each possible spend
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) begin
        if (keep_read[c]) begin
          read_after[c][k] = read_count[c] + 8'(k);
        end else begin
          read_after[c][k] = read_count[c] - {4'd0, return_read} + 8'(k);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (keep_write[c]) begin
          write_after[c][k] = write_count[c] + 8'(k);
        end else begin
          write_after[c][k] = write_count[c] - {4'd0, return_write} + 8'(k);
        end
        if (keep_data[c]) begin
          data_after[c][k] = data_count[c] + 8'(4 * k);
        end else begin
          data_after[c][k] = data_count[c] - {2'd0, return_data} + 8'(4 * k);
        end
      end
    end
  end

  // Room for the next decision is registered. It is formed for every possible spend of this cycle and
  // the decision selects one. The return is moved to the limit side to keep a subtraction out of the
  // comparison.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 1; k <= 4; k++) begin
        if (!keep_read[c]) begin
          read_fits[c][k] = {2'd0, read_count[c]} + 10'(k) <= {2'd0, limit[c].read} + {6'd0, return_read};
        end else begin
          read_fits[c][k] = {1'b0, read_count[c]} + 9'(k) <= {1'b0, limit[c].read};
        end
      end
      for (int k = 1; k <= 2; k++) begin
        if (!keep_write[c]) begin
          write_fits[c][k] = {2'd0, write_count[c]} + 10'(k) <= {2'd0, limit[c].write} + {6'd0, return_write};
        end else begin
          write_fits[c][k] = {1'b0, write_count[c]} + 9'(k) <= {1'b0, limit[c].write};
        end
        if (!keep_data[c]) begin
          data_fits[c][k] = {2'd0, data_count[c]} + 10'(4 * k) <= {2'd0, limit[c].data} + {4'd0, return_data};
        end else begin
          data_fits[c][k] = {1'b0, data_count[c]} + 9'(4 * k) <= {1'b0, limit[c].data};
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (reset || link_flush) begin
        read_room[c] <= 1'b0;
        pair_room[c] <= 1'b0;
        write_room[c] <= 1'b0;
      end else begin
        if (take_pair[c]) begin
          read_room[c] <= read_fits[c][3];
          pair_room[c] <= read_fits[c][4];
        end else if (take_read[c]) begin
          read_room[c] <= read_fits[c][2];
          pair_room[c] <= read_fits[c][3];
        end else begin
          read_room[c] <= read_fits[c][1];
          pair_room[c] <= read_fits[c][2];
        end
        if (take_command[c]) begin
          write_room[c] <= write_fits[c][2] & data_fits[c][2];
        end else begin
          write_room[c] <= write_fits[c][1] & data_fits[c][1];
        end
      end
    end
  end

  assign room_read = read_room & {4{~waiting}};
  assign room_pair = pair_room & {4{~waiting}};
  assign room_write = write_room & {4{~waiting}};

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (reset || link_flush) begin
        read_count[c] <= 8'd0;
        write_count[c] <= 8'd0;
        data_count[c] <= 8'd0;
      end else begin
        if (take_pair[c]) begin
          read_count[c] <= read_after[c][2];
        end else if (take_read[c]) begin
          read_count[c] <= read_after[c][1];
        end else begin
          read_count[c] <= read_after[c][0];
        end
        if (take_command[c]) begin
          write_count[c] <= write_after[c][1];
          data_count[c] <= data_after[c][1];
        end else begin
          write_count[c] <= write_after[c][0];
          data_count[c] <= data_after[c][0];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (reset) begin
        dropped_returns[c] <= 8'd0;
      end else if (dropped_sum[c][8]) begin
        dropped_returns[c] <= 8'hff;
      end else begin
        dropped_returns[c] <= dropped_sum[c][7:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      outstanding[c] = {data_count[c], write_count[c], read_count[c]};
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
      for (int c = 0; c < 4; c++) begin
        if (take_read[c] || take_pair[c]) begin
          assert (room_read[c]);
        end
        if (take_command[c]) begin
          assert (room_write[c]);
        end
      end
    end
  end

endmodule
