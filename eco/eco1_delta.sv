// Patch logic of release 1.1 for one channel's slot stream, on the nets of the released layout.
// The released flip-flops give QN only, so register outputs come in inverted. The write taken in this cycle
// is read off the next state of write_head, since the take signals have no net of their own in the released
// layout. That is exact unless reset or link_flush is asserted, and both are masked where it is used.
module eco1_delta (
  input  logic [20:0] pending_next_released,
  input  logic        ready_next_released,
  input  logic        reset_n,
  input  logic        flush_n,
  input  logic        issued_n,
  input  logic [1:0]  write_tail_n,
  input  logic [1:0]  write_head_n,
  input  logic [1:0]  write_count_n,
  input  logic [1:0]  reads_placed_n,
  input  logic [1:0]  placed_before_n,
  input  logic [1:0]  last_read_head_n,
  input  logic        last_pair_n,
  input  logic [1:0]  write_head_next,
  input  logic [1:0]  read_head_n,
  input  logic [31:0] read_stamp_n,
  input  logic [7:0]  prefetch_number_n,
  input  logic [7:0]  window_head_number_n,
  input  logic [7:0]  frontier_n,
  output logic [20:0] pending_next,
  output logic        ready_next,
  output logic [7:0]  frontier_next,
  output logic [1:0]  placed_before_next
);

  logic [7:0] frontier;
  logic [7:0] head_number;
  logic [7:0] kept;
  logic [7:0] last_stamp;
  logic [1:0] last_read_head;
  logic [1:0] write_tail;
  logic [1:0] write_head;
  logic [1:0] head_advanced;
  logic       ready_early;
  logic       head_reaches_tail;
  logic [2:0] entry_loaded_free;
  logic       start_free;
  logic       loaded_free;

  assign frontier = ~frontier_n;
  assign head_number = ~window_head_number_n;
  assign last_read_head = ~last_read_head_n;
  assign write_tail = ~write_tail_n;
  assign write_head = ~write_head_n;
  assign last_stamp = last_pair_n ? ~read_stamp_n[8 * last_read_head +: 8] : ~read_stamp_n[8 * 2'(last_read_head + 2'd1) +: 8];

  // frontier, from the slot placed in the previous cycle
  assign kept = ($signed(head_number - frontier) > 0) ? head_number : frontier;

  always_comb begin
    if (!reset_n) begin
      frontier_next = 8'd0;
      placed_before_next = 2'd0;
    end else begin
      placed_before_next = ~reads_placed_n;
      if ((reads_placed_n != placed_before_n) && ($signed(last_stamp - kept) > 0)) begin
        frontier_next = last_stamp;
      end else begin
        frontier_next = kept;
      end
    end
  end

  // a command fetched below the frontier loads no older reads
  assign start_free = $signed(~prefetch_number_n - frontier) < 0;
  assign loaded_free = ~issued_n & start_free;

  for (genvar e = 0; e < 3; e++) begin : gen_entry
    assign entry_loaded_free[e] = loaded_free & (write_tail == 2'(e));
    assign pending_next[7 * e +: 7] = pending_next_released[7 * e +: 7] & ~{7{entry_loaded_free[e]}};
  end

  // Such a command at the head, or at the next head after a take, is ready. Out of reset and flush the next
  // head is the head or, after a take, the advanced head, so the take shows as the next head reaching the
  // tail, and only that late comparison meets the rest at the end.
  assign head_advanced = (write_head == 2'd2) ? 2'd0 : write_head + 2'd1;
  assign ready_early = reset_n & flush_n & loaded_free
                     & ((write_tail == head_advanced) ? (write_count_n != 2'b11) : (write_tail == write_head));
  assign head_reaches_tail = write_head_next == write_tail;

  // the last gate is a kit cell, so that mapping cannot fold the late inputs deeper
  AO21x1_ASAP7_75t_L u_ready (
    .A1 (ready_early),
    .A2 (head_reaches_tail),
    .B  (ready_next_released),
    .Y  (ready_next)
  );

endmodule
