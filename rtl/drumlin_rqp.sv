module drumlin_rqp
  import rqp_pkg::*;
#(
  parameter int WINDOW_DEPTH = 9
) (
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,

  input  logic         req0_valid,
  input  logic [63:0]  req0_cmd,
  input  logic [127:0] req0_data,
  input  logic [15:0]  req0_mask,
  input  logic         req0_last,
  output logic         req0_ready,

  input  logic         req1_valid,
  input  logic [63:0]  req1_cmd,
  input  logic [127:0] req1_data,
  input  logic [15:0]  req1_mask,
  input  logic         req1_last,
  output logic         req1_ready,

  input  logic         req2_valid,
  input  logic [63:0]  req2_cmd,
  input  logic [127:0] req2_data,
  input  logic [15:0]  req2_mask,
  input  logic         req2_last,
  output logic         req2_ready,

  input  logic         req3_valid,
  input  logic [63:0]  req3_cmd,
  input  logic [127:0] req3_data,
  input  logic [15:0]  req3_mask,
  input  logic         req3_last,
  output logic         req3_ready,

  input  logic         credit_valid,
  input  logic [1:0]   credit_channel,
  input  logic [3:0]   credit_read,
  input  logic [3:0]   credit_write,
  input  logic [5:0]   credit_data,
  input  logic         credit_idle,

  output logic         status_valid,
  output logic [63:0]  status_data,
  output logic [7:0]   status_tag,

  output logic [255:0] lane_a_data,
  output logic [15:0]  lane_a_valid,
  output logic [255:0] lane_b_data,
  output logic [15:0]  lane_b_valid,
  output logic         fwd_a,
  output logic         fwd_b,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH);

  logic core_reset;
  logic tx_reset;

  // request ports by channel
  logic [3:0]          request_valid;
  logic [3:0][63:0]    request_command;
  logic [3:0][127:0]   request_data;
  logic [3:0][15:0]    request_mask;
  logic [3:0]          request_last;
  logic [3:0]          request_ready;

  // ingress registers
  logic [3:0]          read_valid;
  logic [3:0][63:0]    read_command;
  logic [3:0]          write_valid;
  logic [3:0]          write_first;
  logic [3:0][1:0]     write_beat;
  logic [3:0][7:0]     write_number;
  logic [3:0][63:0]    write_command;
  logic [3:0][127:0]   write_data;
  logic [3:0][15:0]    write_mask;
  logic [3:0]          threshold_reached;
  logic [3:0]          threshold_passed;
  logic [3:0][7:0]     framing_errors;
  logic                config_valid;
  logic                config_write;
  logic [7:0]          config_index;
  logic [63:0]         config_value;
  logic [7:0]          config_tag;

  // write buffers
  logic [3:0][7:0]     complete_number;
  logic [3:0]          data_read;
  logic [3:0][6:0]     data_address;
  logic [3:0][127:0]   data_word;
  logic [3:0]          mask_read;
  logic [3:0][4:0]     mask_burst;
  logic [3:0]          refill_request;
  logic [3:0][4:0]     refill_burst;
  logic [3:0]          refill_granted;
  logic [3:0][63:0]    command_mask_word;

  // read queues
  logic [3:0][2:0]     read_space;
  logic [3:0]          read_enter_valid;
  logic [3:0]          read_enter_bypass;
  logic [3:0][63:0]    read_enter_command;
  logic [3:0]          read_waiting;

  // write windows
  logic [3:0][WINDOW_DEPTH-1:0] probe_match;
  logic [3:0]          window_enter_valid;
  logic [3:0][INDEX_BITS-1:0] window_enter_index;
  logic [3:0][7:0]     window_enter_number;
  logic [3:0][39:0]    window_enter_address;
  logic [3:0][INDEX_BITS-1:0] window_head_index;
  logic [3:0][7:0]     window_head_number;
  logic [3:0][7:0]     window_tail_number;
  logic [3:0]          window_bypass_clear;
  logic [3:0][INDEX_BITS-1:0] lookup_index;
  logic [3:0][61:0]    lookup_entry;

  // slot streams and scheduler
  logic [3:0]          read_ready;
  logic [3:0]          pair_ready;
  logic [3:0]          read_unjudged;
  logic [3:0]          write_ready;
  logic [3:0]          write_is_command;
  logic [3:0]          write_is_last;
  logic [3:0]          take_read;
  logic [3:0]          take_pair;
  logic [3:0]          take_write;
  logic [3:0]          take_command;
  logic [3:0][127:0]   slot_data;
  logic [3:0]          grant_valid;
  logic [3:0][1:0]     grant_kind;
  logic [3:0]          grant_last;
  logic [3:0][1:0]     grant_position;
  logic [1:0]          grant_beat;
  logic                grant_flit_end;
  logic                grant_close;
  logic [3:0][1:0]     read_release;

  // credits and configuration
  logic [3:0]          room_read;
  logic [3:0]          room_pair;
  logic [3:0]          room_write;
  logic [3:0][23:0]    outstanding;
  logic [3:0][7:0]     dropped_returns;
  logic                credit_waiting;
  limit_t [3:0]        limit;
  logic [5:0]          write_threshold;
  logic [1:0]          lane_order;

  // packer and crossing
  logic                beat_write;
  logic [1:0]          beat_index;
  logic [511:0]        beat_data;
  logic                header_write;
  logic [127:0]        header_data;
  logic                header_pending;
  logic                drop_busy;
  logic [3:0][15:0]    lost_requests;
  logic [4:0]          flits_held;
  logic                link_flush;
  logic                flush_drop_valid;
  logic [4:0]          flush_drop_count;
  logic [511:0]        fifo_read_data;
  logic                fifo_read_valid;
  logic [1:0]          fifo_read_beat;
  logic [1:0]          tx_lane_order;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets and forwarded clocks
  rqp_reset_sync u_core_reset_sync (
    .clock      (clk_core),
    .reset_n_in (rst_core_n),
    .reset      (core_reset)
  );

  rqp_reset_sync u_tx_reset_sync (
    .clock      (clk_tx),
    .reset_n_in (rst_tx_n),
    .reset      (tx_reset)
  );

  rqp_clock_forward u_forward_a (
    .clock           (clk_tx),
    .forwarded_clock (fwd_a)
  );

  rqp_clock_forward u_forward_b (
    .clock           (clk_tx),
    .forwarded_clock (fwd_b)
  );

  // channel ports
  assign request_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign request_command = {req3_cmd, req2_cmd, req1_cmd, req0_cmd};
  assign request_data = {req3_data, req2_data, req1_data, req0_data};
  assign request_mask = {req3_mask, req2_mask, req1_mask, req0_mask};
  assign request_last = {req3_last, req2_last, req1_last, req0_last};
  assign req0_ready = request_ready[0];
  assign req1_ready = request_ready[1];
  assign req2_ready = request_ready[2];
  assign req3_ready = request_ready[3];

  // requests placed by the last decision
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_release[c] = 2'd0;
      if (grant_valid[c] && grant_kind[c] == GRANT_READ) begin
        read_release[c] = 2'd1;
      end
      if (grant_valid[c] && grant_kind[c] == GRANT_PAIR) begin
        read_release[c] = 2'd2;
      end
    end
  end

  // channel 0
  rqp_ingress #(
    .CONFIG_PORT (1'b1)
  ) u_ingress0 (
    .clock             (clk_core),
    .reset             (core_reset),
    .req_valid         (request_valid[0]),
    .req_cmd           (request_command[0]),
    .req_data          (request_data[0]),
    .req_mask          (request_mask[0]),
    .req_last          (request_last[0]),
    .req_ready         (request_ready[0]),
    .write_release     (grant_last[0]),
    .read_release      (read_release[0]),
    .write_threshold   (write_threshold),
    .read_valid        (read_valid[0]),
    .read_command      (read_command[0]),
    .write_valid       (write_valid[0]),
    .write_first       (write_first[0]),
    .write_beat        (write_beat[0]),
    .write_number      (write_number[0]),
    .write_command     (write_command[0]),
    .write_data        (write_data[0]),
    .write_mask        (write_mask[0]),
    .config_valid      (config_valid),
    .config_write      (config_write),
    .config_index      (config_index),
    .config_value      (config_value),
    .config_tag        (config_tag),
    .threshold_reached (threshold_reached[0]),
    .threshold_passed  (threshold_passed[0]),
    .framing_errors    (framing_errors[0])
  );

  rqp_write_buffer u_write_buffer0 (
    .clock             (clk_core),
    .reset             (core_reset),
    .write_valid       (write_valid[0]),
    .write_beat        (write_beat[0]),
    .write_number      (write_number[0]),
    .write_command     (write_command[0]),
    .write_data        (write_data[0]),
    .write_mask        (write_mask[0]),
    .complete_number   (complete_number[0]),
    .data_read         (data_read[0]),
    .data_address      (data_address[0]),
    .data_word         (data_word[0]),
    .mask_read         (mask_read[0]),
    .mask_burst        (mask_burst[0]),
    .command_request   (refill_request[0]),
    .command_burst     (refill_burst[0]),
    .command_granted   (refill_granted[0]),
    .command_mask_word (command_mask_word[0])
  );

  rqp_read_queue u_read_queue0 (
    .clock          (clk_core),
    .reset          (core_reset),
    .link_flush     (link_flush),
    .read_valid     (read_valid[0]),
    .read_command   (read_command[0]),
    .read_release   (read_release[0]),
    .prefetch_space (read_space[0]),
    .enter_valid    (read_enter_valid[0]),
    .enter_bypass   (read_enter_bypass[0]),
    .enter_command  (read_enter_command[0]),
    .waiting        (read_waiting[0])
  );

  rqp_write_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_write_window0 (
    .clock          (clk_core),
    .reset          (core_reset),
    .first_valid    (write_first[0]),
    .first_command  (write_command[0]),
    .refill_request (refill_request[0]),
    .refill_burst   (refill_burst[0]),
    .refill_granted (refill_granted[0]),
    .command_word   (command_mask_word[0]),
    .write_release  (grant_last[0]),
    .probe_command  (read_enter_command[0]),
    .probe_bypass   (read_enter_bypass[0]),
    .probe_match    (probe_match[0]),
    .bypass_clear   (window_bypass_clear[0]),
    .enter_valid    (window_enter_valid[0]),
    .enter_index    (window_enter_index[0]),
    .enter_number   (window_enter_number[0]),
    .enter_address  (window_enter_address[0]),
    .head_index     (window_head_index[0]),
    .head_number    (window_head_number[0]),
    .tail_number    (window_tail_number[0]),
    .lookup_index   (lookup_index[0]),
    .lookup_entry   (lookup_entry[0])
  );

  rqp_slot_stream #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_slot_stream0 (
    .clock                (clk_core),
    .reset                (core_reset),
    .link_flush           (link_flush),
    .read_enter_valid     (read_enter_valid[0]),
    .read_enter_bypass    (read_enter_bypass[0]),
    .read_enter_command   (read_enter_command[0]),
    .read_waiting         (read_waiting[0]),
    .read_space           (read_space[0]),
    .probe_match          (probe_match[0]),
    .window_enter_valid   (window_enter_valid[0]),
    .window_enter_index   (window_enter_index[0]),
    .window_enter_number  (window_enter_number[0]),
    .window_enter_address (window_enter_address[0]),
    .window_leave         (grant_last[0]),
    .window_head_index    (window_head_index[0]),
    .window_head_number   (window_head_number[0]),
    .window_tail_number   (window_tail_number[0]),
    .window_bypass_clear  (window_bypass_clear[0]),
    .lookup_index         (lookup_index[0]),
    .lookup_entry         (lookup_entry[0]),
    .complete_number      (complete_number[0]),
    .data_read            (data_read[0]),
    .data_address         (data_address[0]),
    .data_word            (data_word[0]),
    .mask_read            (mask_read[0]),
    .mask_burst           (mask_burst[0]),
    .mask_word            (command_mask_word[0]),
    .read_ready           (read_ready[0]),
    .pair_ready           (pair_ready[0]),
    .read_unjudged        (read_unjudged[0]),
    .write_ready          (write_ready[0]),
    .write_is_command     (write_is_command[0]),
    .write_is_last        (write_is_last[0]),
    .take_read            (take_read[0]),
    .take_pair            (take_pair[0]),
    .take_write           (take_write[0]),
    .slot_data            (slot_data[0])
  );

  // channel 1
  rqp_ingress #(
    .CONFIG_PORT (1'b0)
  ) u_ingress1 (
    .clock             (clk_core),
    .reset             (core_reset),
    .req_valid         (request_valid[1]),
    .req_cmd           (request_command[1]),
    .req_data          (request_data[1]),
    .req_mask          (request_mask[1]),
    .req_last          (request_last[1]),
    .req_ready         (request_ready[1]),
    .write_release     (grant_last[1]),
    .read_release      (read_release[1]),
    .write_threshold   (write_threshold),
    .read_valid        (read_valid[1]),
    .read_command      (read_command[1]),
    .write_valid       (write_valid[1]),
    .write_first       (write_first[1]),
    .write_beat        (write_beat[1]),
    .write_number      (write_number[1]),
    .write_command     (write_command[1]),
    .write_data        (write_data[1]),
    .write_mask        (write_mask[1]),
    .config_valid      (),
    .config_write      (),
    .config_index      (),
    .config_value      (),
    .config_tag        (),
    .threshold_reached (threshold_reached[1]),
    .threshold_passed  (threshold_passed[1]),
    .framing_errors    (framing_errors[1])
  );

  rqp_write_buffer u_write_buffer1 (
    .clock             (clk_core),
    .reset             (core_reset),
    .write_valid       (write_valid[1]),
    .write_beat        (write_beat[1]),
    .write_number      (write_number[1]),
    .write_command     (write_command[1]),
    .write_data        (write_data[1]),
    .write_mask        (write_mask[1]),
    .complete_number   (complete_number[1]),
    .data_read         (data_read[1]),
    .data_address      (data_address[1]),
    .data_word         (data_word[1]),
    .mask_read         (mask_read[1]),
    .mask_burst        (mask_burst[1]),
    .command_request   (refill_request[1]),
    .command_burst     (refill_burst[1]),
    .command_granted   (refill_granted[1]),
    .command_mask_word (command_mask_word[1])
  );

  rqp_read_queue u_read_queue1 (
    .clock          (clk_core),
    .reset          (core_reset),
    .link_flush     (link_flush),
    .read_valid     (read_valid[1]),
    .read_command   (read_command[1]),
    .read_release   (read_release[1]),
    .prefetch_space (read_space[1]),
    .enter_valid    (read_enter_valid[1]),
    .enter_bypass   (read_enter_bypass[1]),
    .enter_command  (read_enter_command[1]),
    .waiting        (read_waiting[1])
  );

  rqp_write_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_write_window1 (
    .clock          (clk_core),
    .reset          (core_reset),
    .first_valid    (write_first[1]),
    .first_command  (write_command[1]),
    .refill_request (refill_request[1]),
    .refill_burst   (refill_burst[1]),
    .refill_granted (refill_granted[1]),
    .command_word   (command_mask_word[1]),
    .write_release  (grant_last[1]),
    .probe_command  (read_enter_command[1]),
    .probe_bypass   (read_enter_bypass[1]),
    .probe_match    (probe_match[1]),
    .bypass_clear   (window_bypass_clear[1]),
    .enter_valid    (window_enter_valid[1]),
    .enter_index    (window_enter_index[1]),
    .enter_number   (window_enter_number[1]),
    .enter_address  (window_enter_address[1]),
    .head_index     (window_head_index[1]),
    .head_number    (window_head_number[1]),
    .tail_number    (window_tail_number[1]),
    .lookup_index   (lookup_index[1]),
    .lookup_entry   (lookup_entry[1])
  );

  rqp_slot_stream #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_slot_stream1 (
    .clock                (clk_core),
    .reset                (core_reset),
    .link_flush           (link_flush),
    .read_enter_valid     (read_enter_valid[1]),
    .read_enter_bypass    (read_enter_bypass[1]),
    .read_enter_command   (read_enter_command[1]),
    .read_waiting         (read_waiting[1]),
    .read_space           (read_space[1]),
    .probe_match          (probe_match[1]),
    .window_enter_valid   (window_enter_valid[1]),
    .window_enter_index   (window_enter_index[1]),
    .window_enter_number  (window_enter_number[1]),
    .window_enter_address (window_enter_address[1]),
    .window_leave         (grant_last[1]),
    .window_head_index    (window_head_index[1]),
    .window_head_number   (window_head_number[1]),
    .window_tail_number   (window_tail_number[1]),
    .window_bypass_clear  (window_bypass_clear[1]),
    .lookup_index         (lookup_index[1]),
    .lookup_entry         (lookup_entry[1]),
    .complete_number      (complete_number[1]),
    .data_read            (data_read[1]),
    .data_address         (data_address[1]),
    .data_word            (data_word[1]),
    .mask_read            (mask_read[1]),
    .mask_burst           (mask_burst[1]),
    .mask_word            (command_mask_word[1]),
    .read_ready           (read_ready[1]),
    .pair_ready           (pair_ready[1]),
    .read_unjudged        (read_unjudged[1]),
    .write_ready          (write_ready[1]),
    .write_is_command     (write_is_command[1]),
    .write_is_last        (write_is_last[1]),
    .take_read            (take_read[1]),
    .take_pair            (take_pair[1]),
    .take_write           (take_write[1]),
    .slot_data            (slot_data[1])
  );

  // channel 2
  rqp_ingress #(
    .CONFIG_PORT (1'b0)
  ) u_ingress2 (
    .clock             (clk_core),
    .reset             (core_reset),
    .req_valid         (request_valid[2]),
    .req_cmd           (request_command[2]),
    .req_data          (request_data[2]),
    .req_mask          (request_mask[2]),
    .req_last          (request_last[2]),
    .req_ready         (request_ready[2]),
    .write_release     (grant_last[2]),
    .read_release      (read_release[2]),
    .write_threshold   (write_threshold),
    .read_valid        (read_valid[2]),
    .read_command      (read_command[2]),
    .write_valid       (write_valid[2]),
    .write_first       (write_first[2]),
    .write_beat        (write_beat[2]),
    .write_number      (write_number[2]),
    .write_command     (write_command[2]),
    .write_data        (write_data[2]),
    .write_mask        (write_mask[2]),
    .config_valid      (),
    .config_write      (),
    .config_index      (),
    .config_value      (),
    .config_tag        (),
    .threshold_reached (threshold_reached[2]),
    .threshold_passed  (threshold_passed[2]),
    .framing_errors    (framing_errors[2])
  );

  rqp_write_buffer u_write_buffer2 (
    .clock             (clk_core),
    .reset             (core_reset),
    .write_valid       (write_valid[2]),
    .write_beat        (write_beat[2]),
    .write_number      (write_number[2]),
    .write_command     (write_command[2]),
    .write_data        (write_data[2]),
    .write_mask        (write_mask[2]),
    .complete_number   (complete_number[2]),
    .data_read         (data_read[2]),
    .data_address      (data_address[2]),
    .data_word         (data_word[2]),
    .mask_read         (mask_read[2]),
    .mask_burst        (mask_burst[2]),
    .command_request   (refill_request[2]),
    .command_burst     (refill_burst[2]),
    .command_granted   (refill_granted[2]),
    .command_mask_word (command_mask_word[2])
  );

  rqp_read_queue u_read_queue2 (
    .clock          (clk_core),
    .reset          (core_reset),
    .link_flush     (link_flush),
    .read_valid     (read_valid[2]),
    .read_command   (read_command[2]),
    .read_release   (read_release[2]),
    .prefetch_space (read_space[2]),
    .enter_valid    (read_enter_valid[2]),
    .enter_bypass   (read_enter_bypass[2]),
    .enter_command  (read_enter_command[2]),
    .waiting        (read_waiting[2])
  );

  rqp_write_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_write_window2 (
    .clock          (clk_core),
    .reset          (core_reset),
    .first_valid    (write_first[2]),
    .first_command  (write_command[2]),
    .refill_request (refill_request[2]),
    .refill_burst   (refill_burst[2]),
    .refill_granted (refill_granted[2]),
    .command_word   (command_mask_word[2]),
    .write_release  (grant_last[2]),
    .probe_command  (read_enter_command[2]),
    .probe_bypass   (read_enter_bypass[2]),
    .probe_match    (probe_match[2]),
    .bypass_clear   (window_bypass_clear[2]),
    .enter_valid    (window_enter_valid[2]),
    .enter_index    (window_enter_index[2]),
    .enter_number   (window_enter_number[2]),
    .enter_address  (window_enter_address[2]),
    .head_index     (window_head_index[2]),
    .head_number    (window_head_number[2]),
    .tail_number    (window_tail_number[2]),
    .lookup_index   (lookup_index[2]),
    .lookup_entry   (lookup_entry[2])
  );

  rqp_slot_stream #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_slot_stream2 (
    .clock                (clk_core),
    .reset                (core_reset),
    .link_flush           (link_flush),
    .read_enter_valid     (read_enter_valid[2]),
    .read_enter_bypass    (read_enter_bypass[2]),
    .read_enter_command   (read_enter_command[2]),
    .read_waiting         (read_waiting[2]),
    .read_space           (read_space[2]),
    .probe_match          (probe_match[2]),
    .window_enter_valid   (window_enter_valid[2]),
    .window_enter_index   (window_enter_index[2]),
    .window_enter_number  (window_enter_number[2]),
    .window_enter_address (window_enter_address[2]),
    .window_leave         (grant_last[2]),
    .window_head_index    (window_head_index[2]),
    .window_head_number   (window_head_number[2]),
    .window_tail_number   (window_tail_number[2]),
    .window_bypass_clear  (window_bypass_clear[2]),
    .lookup_index         (lookup_index[2]),
    .lookup_entry         (lookup_entry[2]),
    .complete_number      (complete_number[2]),
    .data_read            (data_read[2]),
    .data_address         (data_address[2]),
    .data_word            (data_word[2]),
    .mask_read            (mask_read[2]),
    .mask_burst           (mask_burst[2]),
    .mask_word            (command_mask_word[2]),
    .read_ready           (read_ready[2]),
    .pair_ready           (pair_ready[2]),
    .read_unjudged        (read_unjudged[2]),
    .write_ready          (write_ready[2]),
    .write_is_command     (write_is_command[2]),
    .write_is_last        (write_is_last[2]),
    .take_read            (take_read[2]),
    .take_pair            (take_pair[2]),
    .take_write           (take_write[2]),
    .slot_data            (slot_data[2])
  );

  // channel 3
  rqp_ingress #(
    .CONFIG_PORT (1'b0)
  ) u_ingress3 (
    .clock             (clk_core),
    .reset             (core_reset),
    .req_valid         (request_valid[3]),
    .req_cmd           (request_command[3]),
    .req_data          (request_data[3]),
    .req_mask          (request_mask[3]),
    .req_last          (request_last[3]),
    .req_ready         (request_ready[3]),
    .write_release     (grant_last[3]),
    .read_release      (read_release[3]),
    .write_threshold   (write_threshold),
    .read_valid        (read_valid[3]),
    .read_command      (read_command[3]),
    .write_valid       (write_valid[3]),
    .write_first       (write_first[3]),
    .write_beat        (write_beat[3]),
    .write_number      (write_number[3]),
    .write_command     (write_command[3]),
    .write_data        (write_data[3]),
    .write_mask        (write_mask[3]),
    .config_valid      (),
    .config_write      (),
    .config_index      (),
    .config_value      (),
    .config_tag        (),
    .threshold_reached (threshold_reached[3]),
    .threshold_passed  (threshold_passed[3]),
    .framing_errors    (framing_errors[3])
  );

  rqp_write_buffer u_write_buffer3 (
    .clock             (clk_core),
    .reset             (core_reset),
    .write_valid       (write_valid[3]),
    .write_beat        (write_beat[3]),
    .write_number      (write_number[3]),
    .write_command     (write_command[3]),
    .write_data        (write_data[3]),
    .write_mask        (write_mask[3]),
    .complete_number   (complete_number[3]),
    .data_read         (data_read[3]),
    .data_address      (data_address[3]),
    .data_word         (data_word[3]),
    .mask_read         (mask_read[3]),
    .mask_burst        (mask_burst[3]),
    .command_request   (refill_request[3]),
    .command_burst     (refill_burst[3]),
    .command_granted   (refill_granted[3]),
    .command_mask_word (command_mask_word[3])
  );

  rqp_read_queue u_read_queue3 (
    .clock          (clk_core),
    .reset          (core_reset),
    .link_flush     (link_flush),
    .read_valid     (read_valid[3]),
    .read_command   (read_command[3]),
    .read_release   (read_release[3]),
    .prefetch_space (read_space[3]),
    .enter_valid    (read_enter_valid[3]),
    .enter_bypass   (read_enter_bypass[3]),
    .enter_command  (read_enter_command[3]),
    .waiting        (read_waiting[3])
  );

  rqp_write_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_write_window3 (
    .clock          (clk_core),
    .reset          (core_reset),
    .first_valid    (write_first[3]),
    .first_command  (write_command[3]),
    .refill_request (refill_request[3]),
    .refill_burst   (refill_burst[3]),
    .refill_granted (refill_granted[3]),
    .command_word   (command_mask_word[3]),
    .write_release  (grant_last[3]),
    .probe_command  (read_enter_command[3]),
    .probe_bypass   (read_enter_bypass[3]),
    .probe_match    (probe_match[3]),
    .bypass_clear   (window_bypass_clear[3]),
    .enter_valid    (window_enter_valid[3]),
    .enter_index    (window_enter_index[3]),
    .enter_number   (window_enter_number[3]),
    .enter_address  (window_enter_address[3]),
    .head_index     (window_head_index[3]),
    .head_number    (window_head_number[3]),
    .tail_number    (window_tail_number[3]),
    .lookup_index   (lookup_index[3]),
    .lookup_entry   (lookup_entry[3])
  );

  rqp_slot_stream #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_slot_stream3 (
    .clock                (clk_core),
    .reset                (core_reset),
    .link_flush           (link_flush),
    .read_enter_valid     (read_enter_valid[3]),
    .read_enter_bypass    (read_enter_bypass[3]),
    .read_enter_command   (read_enter_command[3]),
    .read_waiting         (read_waiting[3]),
    .read_space           (read_space[3]),
    .probe_match          (probe_match[3]),
    .window_enter_valid   (window_enter_valid[3]),
    .window_enter_index   (window_enter_index[3]),
    .window_enter_number  (window_enter_number[3]),
    .window_enter_address (window_enter_address[3]),
    .window_leave         (grant_last[3]),
    .window_head_index    (window_head_index[3]),
    .window_head_number   (window_head_number[3]),
    .window_tail_number   (window_tail_number[3]),
    .window_bypass_clear  (window_bypass_clear[3]),
    .lookup_index         (lookup_index[3]),
    .lookup_entry         (lookup_entry[3]),
    .complete_number      (complete_number[3]),
    .data_read            (data_read[3]),
    .data_address         (data_address[3]),
    .data_word            (data_word[3]),
    .mask_read            (mask_read[3]),
    .mask_burst           (mask_burst[3]),
    .mask_word            (command_mask_word[3]),
    .read_ready           (read_ready[3]),
    .pair_ready           (pair_ready[3]),
    .read_unjudged        (read_unjudged[3]),
    .write_ready          (write_ready[3]),
    .write_is_command     (write_is_command[3]),
    .write_is_last        (write_is_last[3]),
    .take_read            (take_read[3]),
    .take_pair            (take_pair[3]),
    .take_write           (take_write[3]),
    .slot_data            (slot_data[3])
  );

  // shared units
  rqp_credit_pool u_credit_pool (
    .clock           (clk_core),
    .reset           (core_reset),
    .link_flush      (link_flush),
    .credit_valid    (credit_valid),
    .credit_channel  (credit_channel),
    .credit_read     (credit_read),
    .credit_write    (credit_write),
    .credit_data     (credit_data),
    .credit_idle     (credit_idle),
    .limit           (limit),
    .take_read       (take_read),
    .take_pair       (take_pair),
    .take_command    (take_command),
    .room_read       (room_read),
    .room_pair       (room_pair),
    .room_write      (room_write),
    .outstanding     (outstanding),
    .dropped_returns (dropped_returns),
    .waiting         (credit_waiting)
  );

  rqp_slot_scheduler u_slot_scheduler (
    .clock             (clk_core),
    .reset             (core_reset),
    .link_flush        (link_flush),
    .drop_busy         (drop_busy),
    .read_ready        (read_ready),
    .pair_ready        (pair_ready),
    .write_ready       (write_ready),
    .write_is_command  (write_is_command),
    .write_is_last     (write_is_last),
    .read_unjudged     (read_unjudged),
    .threshold_reached (threshold_reached),
    .threshold_passed  (threshold_passed),
    .room_read         (room_read),
    .room_pair         (room_pair),
    .room_write        (room_write),
    .flits_held        (flits_held),
    .header_pending    (header_pending),
    .take_read         (take_read),
    .take_pair         (take_pair),
    .take_write        (take_write),
    .take_command      (take_command),
    .grant_valid       (grant_valid),
    .grant_kind        (grant_kind),
    .grant_last        (grant_last),
    .grant_position    (grant_position),
    .grant_beat        (grant_beat),
    .grant_flit_end    (grant_flit_end),
    .grant_close       (grant_close)
  );

  rqp_flit_packer u_flit_packer (
    .clock            (clk_core),
    .reset            (core_reset),
    .link_flush       (link_flush),
    .flush_drop_valid (flush_drop_valid),
    .flush_drop_count (flush_drop_count),
    .grant_valid      (grant_valid),
    .grant_kind       (grant_kind),
    .grant_last       (grant_last),
    .grant_position   (grant_position),
    .grant_beat       (grant_beat),
    .grant_flit_end   (grant_flit_end),
    .grant_close      (grant_close),
    .slot_data        (slot_data),
    .beat_write       (beat_write),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .header_write     (header_write),
    .header_data      (header_data),
    .header_pending   (header_pending),
    .drop_busy        (drop_busy),
    .lost_requests    (lost_requests)
  );

  rqp_config u_config (
    .clock           (clk_core),
    .reset           (core_reset),
    .config_valid    (config_valid),
    .config_write    (config_write),
    .config_index    (config_index),
    .config_value    (config_value),
    .config_tag      (config_tag),
    .lost_requests   (lost_requests),
    .dropped_returns (dropped_returns),
    .framing_errors  (framing_errors),
    .outstanding     (outstanding),
    .link_busy       (link_flush | drop_busy),
    .credit_waiting  (credit_waiting),
    .limit           (limit),
    .write_threshold (write_threshold),
    .lane_order      (lane_order),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_tag      (status_tag)
  );

  rqp_crossing_fifo u_crossing_fifo (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .clk_tx           (clk_tx),
    .tx_reset         (tx_reset),
    .beat_write       (beat_write),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .header_write     (header_write),
    .header_data      (header_data),
    .flits_held       (flits_held),
    .link_flush       (link_flush),
    .flush_drop_valid (flush_drop_valid),
    .flush_drop_count (flush_drop_count),
    .lane_order       (lane_order),
    .read_data        (fifo_read_data),
    .read_valid       (fifo_read_valid),
    .read_beat        (fifo_read_beat),
    .tx_lane_order    (tx_lane_order)
  );

  rqp_lane_tx u_lane_tx (
    .clk_tx        (clk_tx),
    .tx_reset      (tx_reset),
    .read_data     (fifo_read_data),
    .read_valid    (fifo_read_valid),
    .read_beat     (fifo_read_beat),
    .tx_lane_order (tx_lane_order),
    .lane_a_data   (lane_a_data),
    .lane_a_valid  (lane_a_valid),
    .lane_b_data   (lane_b_data),
    .lane_b_valid  (lane_b_valid)
  );

endmodule
