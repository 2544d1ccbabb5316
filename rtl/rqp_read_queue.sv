module rqp_read_queue (
  input  logic        clock,
  input  logic        reset,
  input  logic        link_flush,

  // read in the ingress register
  input  logic        read_valid,
  input  logic [63:0] read_command,

  // reads placed, from the grant register
  input  logic [1:0]  read_release,

  // slot stream prefetch
  input  logic [2:0]  prefetch_space,
  output logic        enter_valid,
  output logic        enter_bypass,
  output logic [63:0] enter_command,
  output logic        waiting
);

  logic [6:0]  write_pointer;
  logic [6:0]  fetch_pointer;
  logic [6:0]  placed_pointer;
  logic [6:0]  placed_after;
  logic        fetch;
  logic        bypass;
  logic        fetched;
  logic        staging_valid;
  logic [63:0] staging;
  logic [63:0] queue_word;
  logic        staging_clock;
  logic [2:0]  in_flight;

  // every read is also written to the queue, where a link flush fetches it again
  rqp_ram_64x64 u_queue (
    .write_clock   (clock),
    .write_enable  (read_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (read_command),
    .read_clock    (clock),
    .read_enable   (fetch),
    .read_address  (fetch_pointer[5:0]),
    .read_data     (queue_word)
  );

  // an empty queue hands the read straight to the prefetch
  assign in_flight = {2'd0, fetched} + {2'd0, staging_valid};
  assign bypass = read_valid & (fetch_pointer == write_pointer) & (in_flight == 3'd0) & (prefetch_space != 3'd0) & ~link_flush;
  assign fetch = (fetch_pointer != write_pointer) & (prefetch_space > in_flight) & ~link_flush;

  // A flush refetches from the oldest unplaced read. Reads granted in the cycle the flush begins are
  // placed too, so their release counts, else the fetch pointer falls behind the placed pointer.
  assign placed_after = placed_pointer + {5'd0, read_release};

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 7'd0;
      fetch_pointer <= 7'd0;
      placed_pointer <= 7'd0;
    end else begin
      placed_pointer <= placed_after;
      if (read_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (link_flush) begin
        fetch_pointer <= placed_after;
      end else if (bypass || fetch) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
    end
  end

  // queue output is registered before the window match
  always_ff @(posedge clock) begin
    if (reset || link_flush) begin
      fetched <= 1'b0;
      staging_valid <= 1'b0;
    end else begin
      fetched <= fetch;
      staging_valid <= fetched;
    end
  end

  rqp_clock_gate u_staging_gate (
    .clock       (clock),
    .enable      (fetched),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= queue_word;
  end

  // a read waits in the macro or in flight after this edge
  assign waiting = (fetch_pointer != write_pointer) | (read_valid & ~bypass) | fetched;

  assign enter_valid = staging_valid | bypass;
  assign enter_bypass = bypass;
  assign enter_command = staging_valid ? staging : read_command;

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
      queue_within_depth: assert (7'(write_pointer - placed_pointer) <= 7'd64);
      fetch_within_queue: assert (7'(fetch_pointer - placed_pointer) <= 7'(write_pointer - placed_pointer));
      if (fetch && read_valid) begin
        never_read_written_entry: assert (fetch_pointer[5:0] != write_pointer[5:0]);
      end
      if (enter_valid) begin
        enter_needs_space: assert (prefetch_space != 3'd0);
      end
    end
  end

endmodule
