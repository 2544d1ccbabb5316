module rqp_clock_forward (
  input  logic clock,
  output logic forwarded_clock
);

  BUFx4_ASAP7_75t_R u_buffer (
    .A (clock),
    .Y (forwarded_clock)
  );

endmodule
