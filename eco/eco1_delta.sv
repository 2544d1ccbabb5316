// Patch logic of release 1.1 for one channel's slot stream, on the nets of the released layout.
// The released flip-flops give QN only, so register outputs come in inverted. The reads placed and the
// write taken in this cycle are read off the next state of reads_placed and write_head, since the take
// signals have no net of their own in the released layout. That is exact unless reset or link_flush is
// asserted, and both cases are masked where it matters.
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
  input  logic [1:0]  reads_placed_next,
  input  logic [1:0]  write_head_next,
  input  logic [1:0]  read_head_n,
  input  logic [31:0] read_stamp_n,
  input  logic [7:0]  prefetch_number_n,
  input  logic [7:0]  window_head_number_n,
  input  logic [7:0]  frontier_n,
  output logic [20:0] pending_next,
  output logic        ready_next,
  output logic [7:0]  frontier_next
);

  logic [7:0] frontier;
  logic [7:0] head_number;
  logic [7:0] kept;
  logic [7:0] first_stamp;
  logic [7:0] second_stamp;
  logic [7:0] after_first;
  logic [7:0] after_second;
  logic [1:0] read_head;
  logic [1:0] reads_taken;
  logic [1:0] write_tail;
  logic [1:0] write_head;
  logic [1:0] head_advanced;
  logic       take_write;
  logic       start_free;
  logic       loaded_free;

  assign frontier = ~frontier_n;
  assign head_number = ~window_head_number_n;
  assign read_head = ~read_head_n;
  assign write_tail = ~write_tail_n;
  assign write_head = ~write_head_n;
  assign reads_taken = reads_placed_next - ~reads_placed_n;
  assign first_stamp = ~read_stamp_n[8 * read_head +: 8];
  assign second_stamp = ~read_stamp_n[8 * 2'(read_head + 2'd1) +: 8];

  // frontier
  assign kept = ($signed(head_number - frontier) > 0) ? head_number : frontier;
  assign after_first = ($signed(first_stamp - kept) > 0) ? first_stamp : kept;
  assign after_second = ($signed(second_stamp - kept) > 0) ? second_stamp : kept;

  always_comb begin
    case (reads_taken)
      2'd1: frontier_next = after_first;
      2'd2: frontier_next = after_second;
      default: frontier_next = kept;
    endcase
    if (!reset_n) begin
      frontier_next = 8'd0;
    end
  end

  // a command fetched below the frontier loads no older reads
  assign start_free = $signed(~prefetch_number_n - frontier) < 0;
  assign loaded_free = ~issued_n & start_free;

  for (genvar e = 0; e < 3; e++) begin : gen_entry
    assign pending_next[7 * e +: 7] = pending_next_released[7 * e +: 7] & ~{7{loaded_free & (write_tail == 2'(e))}};
  end

  // such a command at the head, or at the next head after a take, is ready
  assign head_advanced = (write_head == 2'd2) ? 2'd0 : write_head + 2'd1;
  assign take_write = write_head_next != write_head;
  assign ready_next = ready_next_released
                    | (reset_n & flush_n & loaded_free
                       & (take_write ? ((write_tail == head_advanced) & (write_count_n != 2'b11)) : (write_tail == write_head)));

endmodule
