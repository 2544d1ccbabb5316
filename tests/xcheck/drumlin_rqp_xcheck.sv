`timescale 1ns / 1ps

module drumlin_rqp_xcheck;

  reg clk_core = 0;
  reg clk_tx = 0;
  reg rst_core_n = 1;
  reg rst_tx_n = 1;

  reg [3:0] req_valid = 0;
  reg [63:0] req_cmd [0:3];
  reg [127:0] req_data = 0;
  reg [15:0] req_mask = 0;
  reg [3:0] req_last = 4'hf;
  wire [3:0] req_ready;

  reg credit_valid = 0;
  reg credit_idle = 1;

  wire status_valid;
  wire [63:0] status_data;
  wire [7:0] status_tag;
  wire [255:0] lane_a_data;
  wire [15:0] lane_a_valid;
  wire [255:0] lane_b_data;
  wire [15:0] lane_b_valid;
  wire fwd_a;
  wire fwd_b;
  wire [7:0] scan_out;

  integer unknown = 0;
  integer checked = 0;
  reg checking = 0;

  always #0.556 clk_core = ~clk_core;

  initial begin
    #0.291;
    forever #0.667 clk_tx = ~clk_tx;
  end

  drumlin_rqp dut (
    .clk_core(clk_core), .clk_tx(clk_tx), .rst_core_n(rst_core_n), .rst_tx_n(rst_tx_n),
    .req0_valid(req_valid[0]), .req0_cmd(req_cmd[0]), .req0_data(req_data), .req0_mask(req_mask),
    .req0_last(req_last[0]), .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]), .req1_cmd(req_cmd[1]), .req1_data(req_data), .req1_mask(req_mask),
    .req1_last(req_last[1]), .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]), .req2_cmd(req_cmd[2]), .req2_data(req_data), .req2_mask(req_mask),
    .req2_last(req_last[2]), .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]), .req3_cmd(req_cmd[3]), .req3_data(req_data), .req3_mask(req_mask),
    .req3_last(req_last[3]), .req3_ready(req_ready[3]),
    .credit_valid(credit_valid), .credit_channel(2'd0), .credit_read(4'd0), .credit_write(4'd0),
    .credit_data(6'd0), .credit_idle(credit_idle),
    .status_valid(status_valid), .status_data(status_data), .status_tag(status_tag),
    .lane_a_data(lane_a_data), .lane_a_valid(lane_a_valid), .lane_b_data(lane_b_data),
    .lane_b_valid(lane_b_valid), .fwd_a(fwd_a), .fwd_b(fwd_b),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // control outputs in the core domain
  always @(negedge clk_core)
    if (checking) begin
      checked = checked + 1;
      if ((^{req_ready, status_valid}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 8)
          $display("%0.3f ns unknown core control output: ready %b status_valid %b", $realtime, req_ready,
                   status_valid);
      end
    end

  // control outputs in the transmit domain
  always @(negedge clk_tx)
    if (checking) begin
      checked = checked + 1;
      if ((^{lane_a_valid, lane_b_valid, fwd_a, fwd_b}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 8)
          $display("%0.3f ns unknown transmit control output: valid a %h b %h fwd %b%b", $realtime, lane_a_valid,
                   lane_b_valid, fwd_a, fwd_b);
      end
    end

  integer c;

  initial begin
    for (c = 0; c < 4; c = c + 1)
      req_cmd[c] = 64'd0;

    // both resets fall after time zero and stay long enough for every synchronizer
    #0.05;
    rst_core_n = 0;
    rst_tx_n = 0;
    repeat (6) @(negedge clk_core);
    checking = 1;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1;
    repeat (2) @(negedge clk_tx);
    rst_tx_n = 1;
    repeat (20) @(negedge clk_core);

    // a configuration read and one read request, each offered when ready is high
    while (req_ready[0] !== 1'b1)
      @(negedge clk_core);
    req_cmd[0] = {32'd0, 8'h04, 8'h5a, 14'd0, 2'd3};
    req_valid[0] = 1;
    @(negedge clk_core);
    req_valid[0] = 0;
    while (req_ready[0] !== 1'b1)
      @(negedge clk_core);
    req_cmd[0] = {40'h12_3456_7800, 8'h21, 14'd0, 2'd0};
    req_valid[0] = 1;
    @(negedge clk_core);
    req_valid[0] = 0;
    repeat (60) @(negedge clk_core);

    $display("%0d samples, %0d with an unknown control output", checked, unknown);
    if (unknown == 0 && checked > 100)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
