module rqp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset
);

  logic capture;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      capture <= 1'b1;
      reset <= 1'b1;
    end else begin
      capture <= 1'b0;
      reset <= capture;
    end
  end

endmodule
