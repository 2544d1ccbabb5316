module rqp_slot_stream
  import rqp_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            link_flush,

  // reads from the read queue
  input  logic                            read_enter_valid,
  input  logic                            read_enter_bypass,
  input  logic [63:0]                     read_enter_command,
  input  logic                            read_waiting,
  output logic [2:0]                      read_space,

  // write window
  input  logic [WINDOW_DEPTH-1:0]         probe_match,
  input  logic                            window_enter_valid,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] window_enter_index,
  input  logic [7:0]                      window_enter_number,
  input  logic [39:0]                     window_enter_address,
  input  logic                            window_leave,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] window_head_index,
  input  logic [7:0]                      window_head_number,
  input  logic [7:0]                      window_tail_number,
  input  logic                            window_bypass_clear,
  output logic [$clog2(WINDOW_DEPTH)-1:0] lookup_index,
  input  logic [61:0]                     lookup_entry,

  // write buffer
  input  logic [7:0]                      complete_number,
  output logic                            data_read,
  output logic [6:0]                      data_address,
  input  logic [127:0]                    data_word,
  output logic                            mask_read,
  output logic [4:0]                      mask_burst,
  input  logic [63:0]                     mask_word,

  // scheduler
  output logic                            read_ready,
  output logic                            pair_ready,
  output logic                            read_unjudged,
  output logic                            write_ready,
  output logic                            write_is_command,
  output logic                            write_is_last,
  input  logic                            take_read,
  input  logic                            take_pair,
  input  logic                            take_write,

  // packer, the cycle after the take
  output logic [127:0]                    slot_data
);

  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(WINDOW_DEPTH - 1);
  localparam int READ_DEPTH = 4;
  localparam int WRITE_DEPTH = 3;

  // read prefetch: address and tag 55:8, writes taken before the read 7:0
  logic [55:0]                             read_entry [READ_DEPTH];
  logic [READ_DEPTH-1:0]                   read_valid;
  logic [WINDOW_DEPTH-1:0]                 read_match [READ_DEPTH];
  logic [READ_DEPTH-1:0]                   read_clock;
  logic [WINDOW_DEPTH-1:0]                 match_next [READ_DEPTH];
  logic [READ_DEPTH-1:0]                   eligible_next;
  logic [1:0]                              head_next;
  logic [2:0]                              count_after [3];
  logic [2:0]                              unjudged_after;
  logic [1:0]                              read_head;
  logic [1:0]                              read_tail;
  logic [2:0]                              read_count;
  logic [1:0]                              reads_taken;
  logic [7:0]                              tail_after;
  logic [WINDOW_DEPTH-1:0]                 leave_mask;
  logic [WINDOW_DEPTH-1:0]                 enter_mask;

  // write slot queue
  logic [127:0]                            write_entry [WRITE_DEPTH];
  logic                                    write_entry_command [WRITE_DEPTH];
  logic                                    write_entry_last [WRITE_DEPTH];
  logic [6:0]                              write_entry_pending [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0]                  write_clock;
  logic [1:0]                              write_head;
  logic [1:0]                              write_tail;
  logic [1:0]                              write_count;
  logic [13:0]                             reads_placed;
  logic [7:0]                              order_frontier;
  logic [7:0]                              frontier_kept;
  logic [7:0]                              last_stamp;
  logic [1:0]                              placed_before;
  logic                                    start_free;
  logic [13:0]                             pending_start;
  logic [13:0]                             placed_after [3];
  logic [6:0]                              start_left [3];
  logic [6:0]                              entry_left [WRITE_DEPTH][3];
  logic [2:0]                              start_blocked;
  logic [2:0]                              entry_blocked [WRITE_DEPTH];
  logic [1:0]                              write_head_advanced;
  logic [WRITE_DEPTH-1:0]                  command_after;
  logic [WRITE_DEPTH-1:0]                  last_after;
  logic [2:0]                              blocked_after [WRITE_DEPTH];
  logic [2:0]                              ready_kept;
  logic                                    ready_advanced;

  // prefetch walk over the window's writes
  logic [7:0]                              prefetch_number;
  logic [INDEX_BITS-1:0]                   prefetch_index;
  logic [2:0]                              prefetch_phase;
  logic                                    issue;
  logic                                    issued;
  logic [2:0]                              issued_phase;
  logic [13:0]                             issued_reads;
  logic [127:0]                            returned_slot;

  // slot taken in the previous cycle
  logic [1:0]                              last_read_head;
  logic                                    last_pair;
  logic [1:0]                              last_write_head;
  logic                                    last_was_write;
  logic [63:0]                             first_read;
  logic [63:0]                             second_read;

  assign reads_taken = take_pair ? 2'd2 : {1'b0, take_read};
  assign tail_after = window_tail_number + {7'd0, window_enter_valid};
  assign read_space = 3'(READ_DEPTH) - read_count;

  always_comb begin
    leave_mask = '0;
    enter_mask = '0;
    if (window_leave) begin
      leave_mask[window_head_index] = 1'b1;
    end
    if (window_enter_valid) begin
      enter_mask[window_enter_index] = 1'b1;
    end
  end

  // read entries
  for (genvar e = 0; e < READ_DEPTH; e++) begin : gen_read
    rqp_clock_gate u_gate (
      .clock       (clock),
      .enable      (read_enter_valid && (read_tail == 2'(e))),
      .gated_clock (read_clock[e])
    );

    logic [55:0] stored;

    always_ff @(posedge read_clock[e]) begin
      stored <= {read_enter_command[63:16], read_enter_command[9:2]};
    end

    assign read_entry[e] = stored;
  end

  // match vectors follow the window, and the outside test uses the tail after this cycle
  always_comb begin
    for (int e = 0; e < READ_DEPTH; e++) begin
      if (read_enter_valid && (read_tail == 2'(e))) begin
        match_next[e] = probe_match;
        eligible_next[e] = read_enter_bypass & window_bypass_clear;
      end else begin
        match_next[e] = read_match[e] & ~leave_mask;
        if (($signed(read_entry[e][7:0] - window_enter_number) > 0) && (read_entry[e][55:16] == window_enter_address)) begin
          match_next[e] = match_next[e] | enter_mask;
        end
        eligible_next[e] = read_valid[e] & ~(|match_next[e]) & ~($signed(read_entry[e][7:0] - tail_after) > 0);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < READ_DEPTH; e++) begin
      read_match[e] <= match_next[e];
    end
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      read_valid <= '0;
      read_head <= 2'd0;
      read_tail <= 2'd0;
      read_count <= 3'd0;
    end else begin
      for (int e = 0; e < READ_DEPTH; e++) begin
        if (read_enter_valid && (read_tail == 2'(e))) begin
          read_valid[e] <= 1'b1;
        end else if ((take_read || take_pair) && (read_head == 2'(e))) begin
          read_valid[e] <= 1'b0;
        end else if (take_pair && (read_head + 2'd1 == 2'(e))) begin
          read_valid[e] <= 1'b0;
        end
      end
      read_head <= head_next;
      read_tail <= read_tail + {1'b0, read_enter_valid};
      read_count <= count_after[reads_taken];
    end
  end

  // The head's eligibility is registered. Entries at the new head were not taken this cycle, and their
  // eligibility is formed without the decision, which only picks the head. A read from the queue macro
  // becomes eligible one cycle after it enters, to keep its window match off this path. A read from
  // the ingress register is younger than every write held and needs no order test.
  assign head_next = read_head + reads_taken;

  // The oldest read is not judged yet while the prefetch queue is empty and a read waits in the queue
  // macro or in flight, or while it has just entered from the macro.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      count_after[t] = read_count + {2'd0, read_enter_valid} - 3'(t);
      unjudged_after[t] = ((count_after[t] == 3'd0) & read_waiting)
                        | (read_enter_valid & ~read_enter_bypass & (read_head + 2'(t) == read_tail));
    end
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      read_ready <= 1'b0;
      pair_ready <= 1'b0;
      read_unjudged <= 1'b0;
    end else begin
      read_ready <= eligible_next[head_next];
      pair_ready <= eligible_next[head_next] & eligible_next[head_next + 2'd1];
      read_unjudged <= unjudged_after[reads_taken];
    end
  end

  // write slots, prefetched in order from the window
  assign issue = ~link_flush
               & ({1'b0, write_count} + {1'b0, issued} < 3'(WRITE_DEPTH))
               & (prefetch_number != window_tail_number)
               & (prefetch_number != complete_number);

  assign mask_read = issue & (prefetch_phase == 3'd0);
  assign mask_burst = prefetch_number[4:0];
  assign data_read = issue & (prefetch_phase != 3'd0);
  assign data_address = {prefetch_number[4:0], 2'(prefetch_phase - 3'd1)};

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      prefetch_number <= window_head_number;
      prefetch_index <= window_head_index;
      prefetch_phase <= 3'd0;
      issued <= 1'b0;
    end else begin
      issued <= issue;
      if (issue) begin
        if (prefetch_phase == 3'd4) begin
          prefetch_phase <= 3'd0;
          prefetch_number <= prefetch_number + 8'd1;
          prefetch_index <= (prefetch_index == LAST_INDEX) ? '0 : prefetch_index + 1'b1;
        end else begin
          prefetch_phase <= prefetch_phase + 3'd1;
        end
      end
    end
  end

  // the command returns while the walk still points at its write
  assign lookup_index = prefetch_index;

  always_ff @(posedge clock) begin
    if (issue) begin
      issued_phase <= prefetch_phase;
      issued_reads <= lookup_entry[13:0];
    end
  end

  assign returned_slot = (issued_phase == 3'd0) ? {mask_word, lookup_entry[61:14], 14'd0, OPCODE_WRITE} : data_word;

  for (genvar e = 0; e < WRITE_DEPTH; e++) begin : gen_write
    rqp_clock_gate u_gate (
      .clock       (clock),
      .enable      (issued && (write_tail == 2'(e))),
      .gated_clock (write_clock[e])
    );

    logic [127:0] stored;
    logic         stored_command;
    logic         stored_last;

    always_ff @(posedge write_clock[e]) begin
      stored <= returned_slot;
      stored_command <= issued_phase == 3'd0;
      stored_last <= issued_phase == 3'd4;
    end

    assign write_entry[e] = stored;
    assign write_entry_command[e] = stored_command;
    assign write_entry_last[e] = stored_last;
  end

  // Write-after-read frontier: no write numbered below it has an older read unplaced. It is the
  // highest write stamp of the reads placed so far, and at least the window's head number, since
  // every write below the head is placed whole. Reads are placed in order and their stamps do not
  // fall, so the newest read of the slot placed in the previous cycle gives its stamp, from the
  // registers that hold that slot for the packer; the take itself is too late in the cycle. A read
  // is placed only when no older write waits outside the window, so the frontier lies from one below
  // the head (the cycle the head moves) to the window's tail, and the modulo-256 comparisons are exact.
  assign frontier_kept = ($signed(window_head_number - order_frontier) > 0) ? window_head_number : order_frontier;
  assign last_stamp = last_pair ? read_entry[last_read_head + 2'd1][7:0] : read_entry[last_read_head][7:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      order_frontier <= 8'd0;
      placed_before <= 2'd0;
    end else begin
      placed_before <= reads_placed[1:0];
      if ((reads_placed[1:0] != placed_before) && ($signed(last_stamp - frontier_kept) > 0)) begin
        order_frontier <= last_stamp;
      end else begin
        order_frontier <= frontier_kept;
      end
    end
  end

  // Reads older than a queued write command, counted down as reads are placed. A command below the
  // frontier has none. Otherwise no read younger than the write was placed before the last two
  // cycles, so the 14-bit difference lies between -4 and the read queue's 64 and is exact however
  // many reads passed the write before. The counts for each
  // possible number of reads placed this cycle are formed ahead, and the decision only selects one.
  // The walk still points at the command's write in the cycle after its command is fetched.
  assign start_free = $signed(prefetch_number - order_frontier) < 0;
  assign pending_start = issued_reads - reads_placed;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      placed_after[t] = reads_placed + 14'(t);
      start_left[t] = (~start_free & ($signed(pending_start) > $signed(14'(t)))) ? 7'(pending_start - 14'(t)) : 7'd0;
      start_blocked[t] = ~start_free & ($signed(pending_start) > $signed(14'(t)));
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        entry_left[e][t] = (write_entry_pending[e] > 7'(t)) ? write_entry_pending[e] - 7'(t) : 7'd0;
        entry_blocked[e][t] = write_entry_pending[e] > 7'(t);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reads_placed <= 14'd0;
    end else begin
      reads_placed <= placed_after[reads_taken];
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < WRITE_DEPTH; e++) begin
      if (issued && (write_tail == 2'(e))) begin
        write_entry_pending[e] <= start_left[reads_taken];
      end else begin
        write_entry_pending[e] <= entry_left[e][reads_taken];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      write_head <= 2'd0;
      write_tail <= 2'd0;
      write_count <= 2'd0;
    end else begin
      if (take_write) begin
        write_head <= write_head_advanced;
      end
      if (issued) begin
        write_tail <= (write_tail == 2'(WRITE_DEPTH - 1)) ? 2'd0 : write_tail + 2'd1;
      end
      write_count <= write_count + {1'b0, issued} - {1'b0, take_write};
    end
  end

  // The head slot's state is registered. It is formed for the old and the advanced head, and for each
  // number of reads placed, and the decision selects one.
  assign write_head_advanced = (write_head == 2'(WRITE_DEPTH - 1)) ? 2'd0 : write_head + 2'd1;

  always_comb begin
    for (int e = 0; e < WRITE_DEPTH; e++) begin
      if (issued && (write_tail == 2'(e))) begin
        command_after[e] = issued_phase == 3'd0;
        last_after[e] = issued_phase == 3'd4;
        blocked_after[e] = start_blocked;
      end else begin
        command_after[e] = write_entry_command[e];
        last_after[e] = write_entry_last[e];
        blocked_after[e] = entry_blocked[e];
      end
    end
    for (int t = 0; t < 3; t++) begin
      ready_kept[t] = ({1'b0, write_count} + {2'd0, issued} != 3'd0)
                    & ~(command_after[write_head] & blocked_after[write_head][t]);
    end
    ready_advanced = ({1'b0, write_count} + {2'd0, issued} != 3'd1)
                   & ~(command_after[write_head_advanced] & blocked_after[write_head_advanced][0]);
  end

  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      write_ready <= 1'b0;
    end else if (take_write) begin
      write_ready <= ready_advanced;
    end else begin
      write_ready <= ready_kept[reads_taken];
    end
  end

  always_ff @(posedge clock) begin
    if (take_write) begin
      write_is_command <= command_after[write_head_advanced];
      write_is_last <= last_after[write_head_advanced];
    end else begin
      write_is_command <= command_after[write_head];
      write_is_last <= last_after[write_head];
    end
  end

  // slot data for the packer
  always_ff @(posedge clock) begin
    if (take_read || take_pair) begin
      last_read_head <= read_head;
      last_pair <= take_pair;
    end
    if (take_write) begin
      last_write_head <= write_head;
    end
    if (take_read || take_pair || take_write) begin
      last_was_write <= take_write;
    end
  end

  assign first_read = {read_entry[last_read_head][55:8], 16'd0};
  assign second_read = last_pair ? {read_entry[last_read_head + 2'd1][55:8], 16'd0} : 64'd0;
  assign slot_data = last_was_write ? write_entry[last_write_head] : {second_read, first_read};

  // invariants
  always_ff @(posedge clock) begin
    if (!reset) begin
      read_count_limit: assert (read_count <= 3'(READ_DEPTH));
      write_count_limit: assert ({1'b0, write_count} + {1'b0, issued} <= 3'(WRITE_DEPTH));
      if (read_enter_valid) begin
        read_enters_free_entry: assert (!read_valid[read_tail]);
      end
      if (read_unjudged) begin
        unjudged_read_not_ready: assert (!read_ready);
      end
      if (take_read || take_pair) begin
        read_taken_when_eligible: assert (read_ready);
      end
      if (take_pair) begin
        pair_taken_when_eligible: assert (pair_ready);
      end
      if (take_write) begin
        write_taken_when_ready: assert (write_ready);
      end
      // the frontier stays within the window, so its modulo-256 comparisons hold
      frontier_within_window: assert (($signed(order_frontier - window_head_number) >= -8'sd1)
                                       && ($signed(window_tail_number - order_frontier) >= 8'sd0));
      if (issued && (issued_phase == 3'd0) && !start_free) begin
        older_reads_within_queue: assert (($signed(pending_start) >= -14'sd4) && ($signed(pending_start) <= 14'sd64));
      end
      one_slot_per_cycle: assert (!(take_read && take_pair) && !(take_read && take_write) && !(take_pair && take_write));
    end
  end

endmodule
