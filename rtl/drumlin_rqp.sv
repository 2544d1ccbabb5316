module drumlin_rqp
  import rqp_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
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
  logic core_reset_early;
  logic tx_reset;
  logic tx_reset_early;
  logic link_mark;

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
  logic [3:0]          channel_config_valid;
  logic [3:0]          channel_config_write;
  logic [3:0][7:0]     channel_config_index;
  logic [3:0][63:0]    channel_config_value;
  logic [3:0][7:0]     channel_config_tag;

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
    .reset_n_in  (rst_core_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  rqp_reset_sync u_tx_reset_sync (
    .clock      (clk_tx),
    .reset_n_in  (rst_tx_n),
    .reset_early (tx_reset_early),
    .reset       (tx_reset)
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

  // the four channels; only channel 0 takes configuration packets
  for (genvar c = 0; c < 4; c++) begin : g_channel
    rqp_ingress #(
      .CONFIG_PORT (c == 0)
    ) u_ingress (
      .clock             (clk_core),
      .reset             (core_reset),
      .port_reset        (core_reset_early),
      .req_valid         (request_valid[c]),
      .req_cmd           (request_command[c]),
      .req_data          (request_data[c]),
      .req_mask          (request_mask[c]),
      .req_last          (request_last[c]),
      .req_ready         (request_ready[c]),
      .write_release     (grant_last[c]),
      .read_release      (read_release[c]),
      .write_threshold   (write_threshold),
      .read_valid        (read_valid[c]),
      .read_command      (read_command[c]),
      .write_valid       (write_valid[c]),
      .write_first       (write_first[c]),
      .write_beat        (write_beat[c]),
      .write_number      (write_number[c]),
      .write_command     (write_command[c]),
      .write_data        (write_data[c]),
      .write_mask        (write_mask[c]),
      .config_valid      (channel_config_valid[c]),
      .config_write      (channel_config_write[c]),
      .config_index      (channel_config_index[c]),
      .config_value      (channel_config_value[c]),
      .config_tag        (channel_config_tag[c]),
      .threshold_reached (threshold_reached[c]),
      .threshold_passed  (threshold_passed[c]),
      .framing_errors    (framing_errors[c])
    );

    rqp_write_buffer u_write_buffer (
      .clock             (clk_core),
      .reset             (core_reset),
      .write_valid       (write_valid[c]),
      .write_beat        (write_beat[c]),
      .write_number      (write_number[c]),
      .write_command     (write_command[c]),
      .write_data        (write_data[c]),
      .write_mask        (write_mask[c]),
      .complete_number   (complete_number[c]),
      .data_read         (data_read[c]),
      .data_address      (data_address[c]),
      .data_word         (data_word[c]),
      .mask_read         (mask_read[c]),
      .mask_burst        (mask_burst[c]),
      .command_request   (refill_request[c]),
      .command_burst     (refill_burst[c]),
      .command_granted   (refill_granted[c]),
      .command_mask_word (command_mask_word[c])
    );

    rqp_read_queue u_read_queue (
      .clock          (clk_core),
      .reset          (core_reset),
      .link_flush     (link_flush),
      .read_valid     (read_valid[c]),
      .read_command   (read_command[c]),
      .read_release   (read_release[c]),
      .prefetch_space (read_space[c]),
      .enter_valid    (read_enter_valid[c]),
      .enter_bypass   (read_enter_bypass[c]),
      .enter_command  (read_enter_command[c]),
      .waiting        (read_waiting[c])
    );

    rqp_write_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_write_window (
      .clock          (clk_core),
      .reset          (core_reset),
      .first_valid    (write_first[c]),
      .first_command  (write_command[c]),
      .refill_request (refill_request[c]),
      .refill_burst   (refill_burst[c]),
      .refill_granted (refill_granted[c]),
      .command_word   (command_mask_word[c]),
      .write_release  (grant_last[c]),
      .probe_command  (read_enter_command[c]),
      .probe_bypass   (read_enter_bypass[c]),
      .probe_match    (probe_match[c]),
      .bypass_clear   (window_bypass_clear[c]),
      .enter_valid    (window_enter_valid[c]),
      .enter_index    (window_enter_index[c]),
      .enter_number   (window_enter_number[c]),
      .enter_address  (window_enter_address[c]),
      .head_index     (window_head_index[c]),
      .head_number    (window_head_number[c]),
      .tail_number    (window_tail_number[c]),
      .lookup_index   (lookup_index[c]),
      .lookup_entry   (lookup_entry[c])
    );

    rqp_slot_stream #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_slot_stream (
      .clock                (clk_core),
      .reset                (core_reset),
      .link_flush           (link_flush),
      .read_enter_valid     (read_enter_valid[c]),
      .read_enter_bypass    (read_enter_bypass[c]),
      .read_enter_command   (read_enter_command[c]),
      .read_waiting         (read_waiting[c]),
      .read_space           (read_space[c]),
      .probe_match          (probe_match[c]),
      .window_enter_valid   (window_enter_valid[c]),
      .window_enter_index   (window_enter_index[c]),
      .window_enter_number  (window_enter_number[c]),
      .window_enter_address (window_enter_address[c]),
      .window_leave         (grant_last[c]),
      .window_head_index    (window_head_index[c]),
      .window_head_number   (window_head_number[c]),
      .window_tail_number   (window_tail_number[c]),
      .window_bypass_clear  (window_bypass_clear[c]),
      .lookup_index         (lookup_index[c]),
      .lookup_entry         (lookup_entry[c]),
      .complete_number      (complete_number[c]),
      .data_read            (data_read[c]),
      .data_address         (data_address[c]),
      .data_word            (data_word[c]),
      .mask_read            (mask_read[c]),
      .mask_burst           (mask_burst[c]),
      .mask_word            (command_mask_word[c]),
      .read_ready           (read_ready[c]),
      .pair_ready           (pair_ready[c]),
      .read_unjudged        (read_unjudged[c]),
      .write_ready          (write_ready[c]),
      .write_is_command     (write_is_command[c]),
      .write_is_last        (write_is_last[c]),
      .take_read            (take_read[c]),
      .take_pair            (take_pair[c]),
      .take_write           (take_write[c]),
      .slot_data            (slot_data[c])
    );
  end

  assign config_valid = channel_config_valid[0];
  assign config_write = channel_config_write[0];
  assign config_index = channel_config_index[0];
  assign config_value = channel_config_value[0];
  assign config_tag   = channel_config_tag[0];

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
    .port_reset      (core_reset_early),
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
    .tx_lane_order    (tx_lane_order),
    .link_mark        (link_mark)
  );

  rqp_lane_tx u_lane_tx (
    .clk_tx        (clk_tx),
    .tx_reset      (tx_reset),
    .read_data     (fifo_read_data),
    .read_valid    (fifo_read_valid),
    .read_beat     (fifo_read_beat),
    .tx_lane_order (tx_lane_order),
    .link_mark     (link_mark),
    .lane_a_data   (lane_a_data),
    .lane_a_valid  (lane_a_valid),
    .lane_b_data   (lane_b_data),
    .lane_b_valid  (lane_b_valid)
  );

endmodule
