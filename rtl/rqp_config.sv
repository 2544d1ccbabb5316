module rqp_config
  import rqp_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic               port_reset,

  // configuration packet in the channel 0 ingress register
  input  logic               config_valid,
  input  logic               config_write,
  input  logic [7:0]         config_index,
  input  logic [63:0]        config_value,
  input  logic [7:0]         config_tag,

  // read-only sources
  input  logic [3:0][15:0]   lost_requests,
  input  logic [3:0][7:0]    dropped_returns,
  input  logic [3:0][7:0]    framing_errors,
  input  logic [3:0][23:0]   outstanding,
  input  logic               link_busy,
  input  logic               credit_waiting,

  // settings
  output limit_t [3:0]       limit,
  output logic [5:0]         write_threshold,
  output logic [1:0]         lane_order,

  // status port
  output logic               status_valid,
  output logic [63:0]        status_data,
  output logic [7:0]         status_tag
);

  logic        stage_valid;
  logic        stage_write;
  logic [7:0]  stage_index;
  logic [1:0]  stage_value;
  logic [7:0]  stage_tag;
  logic [31:0] read_word;
  logic [31:0] status_word;

  // one stage between the ingress register and the registers
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= config_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (config_valid) begin
      stage_write <= config_write;
      stage_index <= config_index;
      stage_value <= config_value[1:0];
      stage_tag <= config_tag;
    end
  end

  // The limits and the threshold load straight from the ingress register, one edge ahead of the other
  // registers. The credit pool and the scheduler register their room and threshold compare from them,
  // and decisions change at the second edge as for the others.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int c = 0; c < 4; c++) begin
        limit[c] <= 24'h402010;
      end
      write_threshold <= 6'd24;
    end else if (config_valid && config_write) begin
      for (int c = 0; c < 4; c++) begin
        if (config_index == 8'(c)) begin
          limit[c] <= config_value[23:0];
        end
      end
      if (config_index == 8'h04) begin
        write_threshold <= config_value[5:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_order <= 2'd0;
    end else if (stage_valid && stage_write) begin
      if (stage_index == 8'h05) begin
        lane_order <= stage_value;
      end
    end
  end

  // read-back
  always_comb begin
    read_word = 32'd0;
    case (stage_index)
      8'h00, 8'h01, 8'h02, 8'h03: read_word = {8'd0, limit[stage_index[1:0]]};
      8'h04: read_word = {26'd0, write_threshold};
      8'h05: read_word = {30'd0, lane_order};
      8'h08, 8'h09, 8'h0a, 8'h0b: read_word = {framing_errors[stage_index[1:0]], dropped_returns[stage_index[1:0]], lost_requests[stage_index[1:0]]};
      8'h0c, 8'h0d, 8'h0e, 8'h0f: read_word = {8'd0, outstanding[stage_index[1:0]]};
      8'h10: read_word = {30'd0, credit_waiting, link_busy};
      default: read_word = 32'd0;
    endcase
  end

  // the status port falls silent one edge ahead of the reset, as ready does
  always_ff @(posedge clock) begin
    if (port_reset) begin
      status_valid <= 1'b0;
      status_word <= 32'd0;
      status_tag <= 8'd0;
    end else begin
      status_valid <= stage_valid & ~stage_write;
      if (stage_valid && !stage_write) begin
        status_word <= read_word;
        status_tag <= stage_tag;
      end
    end
  end

  // no register is wider than 32 bits
  assign status_data = {32'd0, status_word};

endmodule
