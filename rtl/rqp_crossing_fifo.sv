module rqp_crossing_fifo (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         clk_tx,
  input  logic         tx_reset,
  input  logic         beat_write,
  input  logic [1:0]   beat_index,
  input  logic [511:0] beat_data,
  input  logic         header_write,
  input  logic [127:0] header_data,
  output logic [4:0]   flits_held,
  output logic         link_flush,
  output logic         flush_drop_valid,
  output logic [4:0]   flush_drop_count,
  input  logic [1:0]   lane_order,
  output logic [511:0] read_data,
  output logic         read_valid,
  output logic [1:0]   read_beat,
  output logic [1:0]   tx_lane_order,
  output logic         link_mark
);

  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_REQUEST,
    CORE_SETTLE,
    CORE_CLEAR
  } core_state_t;

  typedef enum logic [2:0] {
    TX_RUN,
    TX_DRAIN,
    TX_ACKED,
    TX_RELEASE,
    TX_WAIT
  } tx_state_t;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    from_gray[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ gray[i];
    end
  endfunction

  (* fsm_encoding = "none" *) core_state_t core_state;
  logic        flush_request;
  logic        drop_report;
  logic [2:0]  settle_count;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_core;
  logic [4:0]  read_pointer_core;
  logic [1:0]  tx_status_core;
  logic        tx_ack_core;
  logic        tx_restart_core;
  logic        write_open;
  logic        commit;
  logic        write_clear;
  logic [3:0]  beat_place;
  logic [5:0]  beat_address;
  logic [5:0]  header_address;

  (* fsm_encoding = "none" *) tx_state_t   tx_state;
  logic        tx_ack;
  logic        tx_restart;
  logic [1:0]  tx_count;
  logic        flush_request_tx;
  logic [4:0]  write_gray_tx;
  logic        reading;
  logic [1:0]  beat_counter;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  sent_pointer;
  logic        flit_waiting;
  logic        read_start;
  logic        read_enable;
  logic [1:0]  read_index;
  logic [5:0]  read_address;
  logic        flit_sent;
  logic        tx_idle;
  logic        pointer_clear;

  logic        macro_write_enable [8];
  logic [5:0]  macro_write_address [8];
  logic [63:0] macro_write_data [8];

  // crossings
  rqp_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clock    (clk_core),
    .reset    (core_reset),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  // the handshake synchronizers have no reset, so the first cycle after a reset of either domain
  // already sees the other side's state
  rqp_sync #(.WIDTH(2)) u_status_sync (
    .clock    (clk_core),
    .reset    (1'b0),
    .data_in  ({tx_restart, tx_ack}),
    .data_out (tx_status_core)
  );

  rqp_sync #(.WIDTH(1)) u_request_sync (
    .clock    (clk_tx),
    .reset    (1'b0),
    .data_in  (flush_request),
    .data_out (flush_request_tx)
  );

  rqp_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clock    (clk_tx),
    .reset    (tx_reset),
    .data_in  (write_gray),
    .data_out (write_gray_tx)
  );

  rqp_sync #(.WIDTH(1)) u_order_sync_a (
    .clock    (clk_tx),
    .reset    (tx_reset),
    .data_in  (lane_order[0]),
    .data_out (tx_lane_order[0])
  );

  rqp_sync #(.WIDTH(1)) u_order_sync_b (
    .clock    (clk_tx),
    .reset    (tx_reset),
    .data_in  (lane_order[1]),
    .data_out (tx_lane_order[1])
  );

  assign tx_ack_core = tx_status_core[0];
  assign tx_restart_core = tx_status_core[1];

  // core flush state machine
  // a core reset leaves CLEAR as it is. the write pointer is already zero there, and a new request could
  // be answered by the acknowledge of the flush that is ending.
  always_ff @(posedge clk_core) begin
    flush_drop_valid <= 1'b0;
    if (core_reset) begin
      if (core_state == CORE_CLEAR) begin
        core_state <= CORE_CLEAR;
        flush_request <= 1'b0;
      end else begin
        core_state <= CORE_REQUEST;
        flush_request <= 1'b1;
      end
      link_flush <= 1'b1;
      drop_report <= 1'b0;
      settle_count <= '0;
      flush_drop_count <= '0;
    end else begin
      case (core_state)
        CORE_RUN: begin
          if (tx_ack_core || tx_restart_core) begin
            core_state <= CORE_REQUEST;
            flush_request <= 1'b1;
            link_flush <= 1'b1;
            drop_report <= 1'b1;
          end
        end
        CORE_REQUEST: begin
          settle_count <= '0;
          if (tx_ack_core && !tx_restart_core) begin
            core_state <= CORE_SETTLE;
          end
        end
        CORE_SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (write_clear) begin
            flush_drop_count <= write_pointer - read_pointer_core;
            flush_drop_valid <= drop_report;
            drop_report <= 1'b0;
          end
          if (settle_count == 3'd5) begin
            core_state <= CORE_CLEAR;
            flush_request <= 1'b0;
          end
        end
        CORE_CLEAR: begin
          if (tx_restart_core && !tx_ack_core) begin
            core_state <= CORE_REQUEST;
            flush_request <= 1'b1;
          end else if (!tx_restart_core && !tx_ack_core) begin
            core_state <= CORE_RUN;
            link_flush <= 1'b0;
          end
        end
      endcase
    end
  end

  // a core reset in CLEAR zeroes the write pointer again, which matters only at power-on
  assign write_clear = ((core_state == CORE_SETTLE) && (settle_count == 3'd2))
                    || (core_reset && (core_state == CORE_CLEAR));

  // core pointers
  assign read_pointer_core = from_gray(read_gray_core);

  // no reset here: the flush zeroes the write pointer while the transmit side does not compare with it
  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (commit) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  always_comb begin
    if (link_flush) begin
      flits_held = '0;
    end else begin
      flits_held = write_pointer - read_pointer_core;
    end
  end

  // write side
  assign write_open = !link_flush && !core_reset;
  assign commit = header_write && write_open;
  assign beat_place = commit ? write_pointer[3:0] + 4'd1 : write_pointer[3:0];
  assign beat_address = {beat_place, beat_index};
  assign header_address = {write_pointer[3:0], 2'b00};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write_enable[m] = commit || (write_open && beat_write && (beat_index != 2'd0));
      macro_write_address[m] = commit ? header_address : beat_address;
      macro_write_data[m] = commit ? header_data[64*m +: 64] : beat_data[64*m +: 64];
    end
    for (int m = 2; m < 8; m++) begin
      macro_write_enable[m] = write_open && beat_write;
      macro_write_address[m] = beat_address;
      macro_write_data[m] = beat_data[64*m +: 64];
    end
  end

  // transmit flush state machine
  // the acknowledge keeps its value through a transmit reset, so the pair seen by the core changes one
  // bit at a time. WAIT answers a request still standing from before the reset, or releases at once when
  // the core has already cleared its pointer.
  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      tx_state <= TX_WAIT;
      tx_restart <= 1'b1;
      tx_count <= '0;
    end else begin
      case (tx_state)
        TX_RUN: begin
          tx_count <= '0;
          if (flush_request_tx) begin
            tx_state <= TX_DRAIN;
          end
        end
        TX_DRAIN: begin
          if (tx_idle) begin
            tx_count <= tx_count + 2'd1;
          end
          if (tx_idle && (tx_count == 2'd2)) begin
            tx_state <= TX_ACKED;
            tx_ack <= 1'b1;
          end
        end
        TX_ACKED: begin
          tx_count <= '0;
          if (!flush_request_tx) begin
            tx_state <= TX_RELEASE;
          end
        end
        TX_RELEASE: begin
          tx_count <= tx_count + 2'd1;
          if (tx_count == 2'd2) begin
            tx_state <= TX_RUN;
            tx_ack <= 1'b0;
          end
        end
        TX_WAIT: begin
          tx_count <= '0;
          if (tx_ack) begin
            tx_restart <= 1'b0;
            if (flush_request_tx) begin
              tx_state <= TX_ACKED;
            end else begin
              tx_state <= TX_RELEASE;
            end
          end else if (flush_request_tx) begin
            tx_ack <= 1'b1;
          end
        end
        default: begin
          tx_state <= TX_WAIT;
        end
      endcase
    end
  end

  // Every flush passes RELEASE, after the drain has ended the last flit and before the next one can start. Its
  // first cycle sends the link reset mark, so the far end learns of every flush, one that cut no flit too.
  assign link_mark = (tx_state == TX_RELEASE) && (tx_count == 2'd0);

  assign pointer_clear = ((tx_state == TX_ACKED) || ((tx_state == TX_WAIT) && tx_ack)) && !flush_request_tx;

  // flit start and read sequence
  assign flit_waiting = write_gray_tx != to_gray(read_pointer);
  assign read_start = (tx_state == TX_RUN) && !flush_request_tx && !reading && flit_waiting;
  assign read_enable = read_start || reading;
  assign read_index = reading ? beat_counter : 2'd0;
  assign read_address = {read_pointer[3:0], read_index};
  assign flit_sent = read_valid && (read_beat == 2'd3);
  assign tx_idle = !reading && !read_valid;

  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      reading <= 1'b0;
      beat_counter <= '0;
      read_valid <= 1'b0;
      read_beat <= '0;
    end else begin
      read_valid <= read_enable;
      read_beat <= read_index;
      if (read_start) begin
        reading <= 1'b1;
        beat_counter <= 2'd1;
      end else if (reading) begin
        beat_counter <= beat_counter + 2'd1;
        if (beat_counter == 2'd3) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // transmit pointers
  // the read pointer frees a flit place once its last beat is read, a cycle before the flit counts as
  // sent. a transmit reset takes it back to the sent pointer, so the two are equal whenever the transmit
  // side stands still and the core can take the sent count from it. neither has a reset of its own.
  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      read_pointer <= sent_pointer;
      read_gray <= to_gray(sent_pointer);
    end else if (pointer_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      sent_pointer <= '0;
    end else begin
      if (reading && (beat_counter == 2'd3)) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray <= to_gray(read_pointer + 5'd1);
      end
      if (flit_sent) begin
        sent_pointer <= sent_pointer + 5'd1;
      end
    end
  end

  // beat macros, 64 bits of the beat each
  rqp_ram_64x64 u_beat0 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[0]),
    .write_address (macro_write_address[0]),
    .write_data    (macro_write_data[0]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  rqp_ram_64x64 u_beat1 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[1]),
    .write_address (macro_write_address[1]),
    .write_data    (macro_write_data[1]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  rqp_ram_64x64 u_beat2 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[2]),
    .write_address (macro_write_address[2]),
    .write_data    (macro_write_data[2]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128])
  );

  rqp_ram_64x64 u_beat3 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[3]),
    .write_address (macro_write_address[3]),
    .write_data    (macro_write_data[3]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192])
  );

  rqp_ram_64x64 u_beat4 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[4]),
    .write_address (macro_write_address[4]),
    .write_data    (macro_write_data[4]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[319:256])
  );

  rqp_ram_64x64 u_beat5 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[5]),
    .write_address (macro_write_address[5]),
    .write_data    (macro_write_data[5]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[383:320])
  );

  rqp_ram_64x64 u_beat6 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[6]),
    .write_address (macro_write_address[6]),
    .write_data    (macro_write_data[6]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[447:384])
  );

  rqp_ram_64x64 u_beat7 (
    .write_clock   (clk_core),
    .write_enable  (macro_write_enable[7]),
    .write_address (macro_write_address[7]),
    .write_data    (macro_write_data[7]),
    .read_clock    (clk_tx),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[511:448])
  );

  // packer protocol
  always @(posedge clk_core) begin
    if (commit && beat_write) begin
      assert (beat_index == 2'd0);
    end
    if (write_open && beat_write) begin
      assert ({1'b0, flits_held} + {5'd0, commit} < 6'd15);
    end
  end

endmodule
