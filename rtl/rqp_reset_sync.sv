// Reset synchronizer. The reset input sets the first pair of flip-flops at once and is released from them
// synchronously, so a pulse of any width is held until two edges after its release. capture_assert and reset_early
// synchronize that signal again, so that its assertion too reaches the logic only on a clock edge, and reset
// follows one edge later: static timing holds every register and macro enable of the domain to it, so each takes
// a reset at the same edge. reset_early leads reset by one edge and clears the registers that drive the domain's
// handshake and status ports, so that no port transfers at the edge at which the logic takes its reset.
module rqp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_early,
  output logic reset
);

  logic capture;
  logic held;
  logic capture_assert;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      capture <= 1'b1;
      held <= 1'b1;
    end else begin
      capture <= 1'b0;
      held <= capture;
    end
  end

  always_ff @(posedge clock) begin
    capture_assert <= held;
    reset_early <= capture_assert;
    reset <= reset_early;
  end

endmodule
