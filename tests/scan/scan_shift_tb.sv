`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Extra = 256;
  localparam int HalfPeriod = 5;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  int length [Chains];
  int longest = 0;
  int errors = 0;
  int checked = 0;
  int chain_errors [Chains];
  bit pattern [Chains][$];
  bit observed [Chains][$];

  drumlin_rqp dut (
    .clk_core   (clock),
    .clk_tx     (clock),
    .rst_core_n (1'b0),
    .rst_tx_n   (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #HalfPeriod clock = ~clock;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      for (int bit_index = 0; bit_index < length[chain] + Extra; bit_index++) begin
        pattern[chain].push_back(1'($urandom()));
      end
    end

    // drive each bit between rising edges, and compare after every edge from the chain's length on
    for (int edge_count = 0; edge_count < longest + Extra; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        if (edge_count >= length[chain] && edge_count < length[chain] + Extra) begin
          // every scan flip-flop inverts, so a chain of odd length returns the pattern inverted
          bit expected;
          expected = pattern[chain][edge_count - length[chain]] ^ 1'(length[chain] % 2);
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20) $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
            errors++;
            chain_errors[chain]++;
          end
        end
        scan_in[chain] = edge_count < length[chain] + Extra ? pattern[chain][edge_count] : 1'b0;
      end
    end

    @(negedge clock);
    // for a chain that failed, the delay and polarity at which its output does follow the pattern
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits wrong", chain, length[chain], chain_errors[chain]);
      if (chain_errors[chain] != 0) begin
        for (int delay = 0; delay < longest; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            int same;
            same = 0;
            for (int bit_index = 0; bit_index < Extra && delay + bit_index < observed[chain].size(); bit_index++) begin
              if (observed[chain][delay + bit_index] == (pattern[chain][bit_index] ^ 1'(inverted))) same++;
            end
            if (same == Extra) $display("chain %0d: follows the pattern after %0d edges, %s", chain, delay,
                                         inverted ? "inverted" : "not inverted");
          end
        end
      end
    end
    if (errors == 0 && checked == Chains * Extra) $display("PASS: %0d bits shifted through %0d chains", checked, Chains);
    else $display("FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
