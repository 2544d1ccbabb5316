module rqp_write_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                            clock,
  input  logic                            reset,

  // first beat of a write in the ingress register
  input  logic                            first_valid,
  input  logic [63:0]                     first_command,

  // command read-back for writes that waited outside
  output logic                            refill_request,
  output logic [4:0]                      refill_burst,
  input  logic                            refill_granted,
  input  logic [63:0]                     command_word,

  // last data slot of the head write placed
  input  logic                            write_release,

  // match of the read entering the prefetch queue
  input  logic [63:0]                     probe_command,
  input  logic                            probe_bypass,
  output logic [WINDOW_DEPTH-1:0]         probe_match,
  output logic                            bypass_clear,

  // window state for the slot stream
  output logic                            enter_valid,
  output logic [$clog2(WINDOW_DEPTH)-1:0] enter_index,
  output logic [7:0]                      enter_number,
  output logic [39:0]                     enter_address,
  output logic [$clog2(WINDOW_DEPTH)-1:0] head_index,
  output logic [7:0]                      head_number,
  output logic [7:0]                      tail_number,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] lookup_index,
  output logic [61:0]                     lookup_entry
);

  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(WINDOW_DEPTH - 1);
  localparam logic [INDEX_BITS:0] DEPTH = (INDEX_BITS + 1)'(WINDOW_DEPTH);

  // entry: address 61:22, tag 21:14, reads taken before the write 13:0
  logic [61:0]                   entry [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       entry_valid;
  logic [WINDOW_DEPTH-1:0]       entry_clock;
  logic [INDEX_BITS-1:0]         tail_index;
  logic [INDEX_BITS:0]           count;
  logic [5:0]                    outside_count;
  logic                          refill_issued;
  logic                          staging_valid;
  logic [61:0]                   staging;
  logic                          staging_clock;

  logic                          direct;
  logic [61:0]                   enter_word;
  logic [7:0]                    older_count;
  logic                          outside_after;
  logic                          entering_older;
  logic                          refill_match;
  logic                          direct_match;
  logic [WINDOW_DEPTH-1:0]       held_match;

  // a write enters straight from ingress only when none waits outside
  assign direct = first_valid & (outside_count == 6'd0) & (count < DEPTH);
  assign enter_valid = direct | staging_valid;
  assign enter_word = staging_valid ? staging : {first_command[63:16], first_command[15:2]};
  assign enter_index = tail_index;
  assign enter_number = tail_number;
  assign enter_address = enter_word[61:22];

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : gen_entry
    rqp_clock_gate u_gate (
      .clock       (clock),
      .enable      (enter_valid && (tail_index == INDEX_BITS'(k))),
      .gated_clock (entry_clock[k])
    );

    logic [61:0] stored;

    always_ff @(posedge entry_clock[k]) begin
      stored <= enter_word;
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        if (enter_valid && (tail_index == INDEX_BITS'(k))) begin
          entry_valid[k] <= 1'b1;
        end else if (write_release && (head_index == INDEX_BITS'(k))) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  // head and tail
  always_ff @(posedge clock) begin
    if (reset) begin
      head_index <= '0;
      tail_index <= '0;
      head_number <= 8'd0;
      tail_number <= 8'd0;
      count <= '0;
    end else begin
      if (write_release) begin
        head_index <= (head_index == LAST_INDEX) ? '0 : head_index + 1'b1;
        head_number <= head_number + 8'd1;
      end
      if (enter_valid) begin
        tail_index <= (tail_index == LAST_INDEX) ? '0 : tail_index + 1'b1;
        tail_number <= tail_number + 8'd1;
      end
      count <= count + (INDEX_BITS + 1)'(enter_valid) - (INDEX_BITS + 1)'(write_release);
    end
  end

  // writes outside the window are read back one at a time, oldest first
  assign refill_request = (outside_count != 6'd0) & ~refill_issued & ~staging_valid & (count < DEPTH);
  assign refill_burst = tail_number[4:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      outside_count <= 6'd0;
      refill_issued <= 1'b0;
      staging_valid <= 1'b0;
    end else begin
      outside_count <= outside_count + {5'd0, first_valid & ~direct} - {5'd0, staging_valid};
      refill_issued <= refill_request & refill_granted;
      staging_valid <= refill_issued;
    end
  end

  rqp_clock_gate u_staging_gate (
    .clock       (clock),
    .enable      (refill_issued),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= {command_word[63:16], command_word[15:2]};
  end

  // Older writes of the window at the probe's address, leaving out the head that leaves this cycle. A
  // read straight from ingress is younger than every write held.
  assign older_count = probe_bypass ? 8'hff : probe_command[9:2] - head_number;
  assign outside_after = outside_count > {5'd0, staging_valid};

  // entering writes are compared by source to keep the ingress write off the bypass read's path
  assign entering_older = {{(7 - INDEX_BITS){1'b0}}, count} < older_count;
  assign refill_match = staging_valid & entering_older & (staging[61:22] == probe_command[63:24]);
  assign direct_match = direct & entering_older & (first_command[63:24] == probe_command[63:24]);

  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin : match_entry
      logic [INDEX_BITS:0] offset;
      if (INDEX_BITS'(k) >= head_index) begin
        offset = (INDEX_BITS + 1)'(k) - {1'b0, head_index};
      end else begin
        offset = (INDEX_BITS + 1)'(k) + DEPTH - {1'b0, head_index};
      end
      held_match[k] = entry_valid[k]
                    & ~(write_release & (head_index == INDEX_BITS'(k)))
                    & ({{(7 - INDEX_BITS){1'b0}}, offset} < older_count)
                    & (entry[k][61:22] == probe_command[63:24]);
      probe_match[k] = held_match[k] | ((tail_index == INDEX_BITS'(k)) & (refill_match | direct_match));
    end
  end

  // a read straight from ingress meets no write entering from ingress in its cycle
  assign bypass_clear = ~(|held_match) & ~refill_match & ~outside_after;

  assign lookup_entry = entry[lookup_index];

  // invariants
  always_ff @(posedge clock) begin
    if (!reset) begin
      count_within_depth: assert (count <= DEPTH);
      if (write_release) begin
        no_release_when_empty: assert (count != '0);
      end
      if (enter_valid) begin
        enter_into_free_entry: assert (!entry_valid[tail_index]);
      end
      if (refill_issued) begin
        single_refill: assert (!staging_valid);
      end
    end
  end

endmodule
