module rqp_ingress
  import rqp_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         port_reset,

  // request port
  input  logic         req_valid,
  input  logic [63:0]  req_cmd,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_mask,
  input  logic         req_last,
  output logic         req_ready,

  // requests placed, from the grant register
  input  logic         write_release,
  input  logic [1:0]   read_release,
  input  logic [5:0]   write_threshold,

  // ingress register
  output logic         read_valid,
  output logic [63:0]  read_command,
  output logic         write_valid,
  output logic         write_first,
  output logic [1:0]   write_beat,
  output logic [7:0]   write_number,
  output logic [63:0]  write_command,
  output logic [127:0] write_data,
  output logic [15:0]  write_mask,
  output logic         config_valid,
  output logic         config_write,
  output logic [7:0]   config_index,
  output logic [63:0]  config_value,
  output logic [7:0]   config_tag,

  output logic         threshold_reached,
  output logic         threshold_passed,
  output logic [7:0]   framing_errors
);

  logic        transfer;
  logic        first;
  logic [1:0]  next_beat;
  logic [1:0]  next_beat_after;
  logic [5:0]  write_count;
  logic        write_taken;
  logic        read_taken;
  logic [6:0]  reads_held;
  logic [5:0]  writes_after;
  logic [6:0]  reads_after;
  logic        room_kept;
  logic        room_read_taken;
  logic        ready_idle;
  logic        ready_later;
  logic        ready_first;

  logic        beat_valid;
  logic [1:0]  beat_opcode;
  logic [1:0]  beat_index;
  logic        beat_last;
  logic [47:0] beat_command;
  logic [7:0]  writes_before;
  logic [13:0] reads_before;
  logic [7:0]  write_total;
  logic [13:0] read_total;
  logic        framing_error;

  // packet framing follows the opcode of the first beat
  assign transfer = req_valid & req_ready;
  assign first = next_beat == 2'd0;
  assign write_taken = transfer & first & (req_cmd[1:0] == OPCODE_WRITE);
  assign read_taken = transfer & first & (req_cmd[1:0] == OPCODE_READ);

  always_comb begin
    next_beat_after = next_beat;
    if (transfer) begin
      if (first) begin
        next_beat_after = (req_cmd[1:0] == OPCODE_WRITE) ? 2'd1 : 2'd0;
      end else begin
        next_beat_after = next_beat + 2'd1;
      end
    end
  end

  // Ready needs room for a whole packet of either kind, or the rest of a write. It is formed for each
  // kind of beat taken in this cycle, and the port inputs only select.
  assign writes_after = write_count - {5'd0, write_release};
  assign reads_after = reads_held - {5'd0, read_release};
  assign room_kept = (writes_after < 6'd32) & (reads_after < 7'd64);
  assign room_read_taken = (writes_after < 6'd32) & (reads_after < 7'd63);
  assign ready_idle = (next_beat != 2'd0) | room_kept;
  assign ready_later = (next_beat != 2'd3) | room_kept;
  assign ready_first = (req_cmd[1:0] == OPCODE_WRITE)
                     | ((req_cmd[1:0] == OPCODE_READ) ? room_read_taken : room_kept);

  always_ff @(posedge clock) begin
    if (reset) begin
      next_beat <= 2'd0;
      write_count <= 6'd0;
      reads_held <= 7'd0;
    end else begin
      next_beat <= next_beat_after;
      write_count <= writes_after + {5'd0, write_taken};
      reads_held <= reads_after + {6'd0, read_taken};
    end
  end

  // Ready falls one edge ahead of the reset, so no beat is transferred at the edge at which the ingress
  // register takes its reset, and rises once the reset has ended.
  always_ff @(posedge clock) begin
    if (port_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= transfer ? (first ? ready_first : ready_later) : ready_idle;
    end
  end

  // writes held against the threshold, before this cycle's decision
  assign threshold_reached = writes_after >= write_threshold;
  assign threshold_passed = writes_after > write_threshold;

  // order numbers: writes taken before a read, reads taken before a write
  always_ff @(posedge clock) begin
    if (reset) begin
      write_total <= 8'd0;
      read_total <= 14'd0;
    end else begin
      write_total <= write_total + {7'd0, write_taken};
      read_total <= read_total + {13'd0, read_taken};
    end
  end

  // ingress register, whose wide fields load every cycle and count only with beat_valid
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  always_ff @(posedge clock) begin
    beat_last <= req_last;
    write_data <= req_data;
    write_mask <= req_mask;
    if (transfer) begin
      beat_index <= next_beat;
      if (first) begin
        beat_opcode <= req_cmd[1:0];
        beat_command <= req_cmd[63:16];
        writes_before <= write_total;
        reads_before <= read_total;
      end
    end
  end

  assign read_valid = beat_valid & (beat_opcode == OPCODE_READ);
  assign read_command = {beat_command, 6'd0, writes_before, OPCODE_READ};
  assign write_valid = beat_valid & (beat_opcode == OPCODE_WRITE);
  assign write_first = write_valid & (beat_index == 2'd0);
  assign write_beat = beat_index;
  assign write_number = writes_before;
  assign write_command = {beat_command, reads_before, OPCODE_WRITE};

  // configuration packets are taken on the configuration port only
  assign config_valid = CONFIG_PORT & beat_valid & beat_opcode[1];
  assign config_write = beat_opcode == OPCODE_CONFIG_WRITE;
  assign config_index = beat_command[15:8];
  assign config_value = write_data[63:0];
  assign config_tag = beat_command[7:0];

  // last on the wrong beat, or a configuration packet on another channel
  always_comb begin
    if (beat_opcode == OPCODE_WRITE) begin
      framing_error = beat_last != (beat_index == 2'd3);
    end else begin
      framing_error = ~beat_last | (~CONFIG_PORT & beat_opcode[1]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      framing_errors <= 8'd0;
    end else if (beat_valid && framing_error && framing_errors != 8'hff) begin
      framing_errors <= framing_errors + 8'd1;
    end
  end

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
      buffer_limits: assert ((write_count <= 6'd32) && (reads_held <= 7'd64));
    end
  end

endmodule
