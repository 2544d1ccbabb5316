module rqp_write_buffer (
  input  logic         clock,
  input  logic         reset,

  // write beat in the ingress register
  input  logic         write_valid,
  input  logic [1:0]   write_beat,
  input  logic [7:0]   write_number,
  input  logic [63:0]  write_command,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_mask,
  output logic [7:0]   complete_number,

  // data slots
  input  logic         data_read,
  input  logic [6:0]   data_address,
  output logic [127:0] data_word,

  // command slot masks, and commands read back for the window
  input  logic         mask_read,
  input  logic [4:0]   mask_burst,
  input  logic         command_request,
  input  logic [4:0]   command_burst,
  output logic         command_granted,
  output logic [63:0]  command_mask_word
);

  logic [4:0]  burst;
  logic [47:0] mask_low;
  logic        command_write;
  logic [6:0]  command_write_address;
  logic [63:0] command_write_data;
  logic        command_read;
  logic [6:0]  command_read_address;

  assign burst = write_number[4:0];

  // beat k of burst b sits at 4b + k in both halves
  rqp_ram_128x64 u_data_low (
    .write_clock   (clock),
    .write_enable  (write_valid),
    .write_address ({burst, write_beat}),
    .write_data    (write_data[63:0]),
    .read_clock    (clock),
    .read_enable   (data_read),
    .read_address  (data_address),
    .read_data     (data_word[63:0])
  );

  rqp_ram_128x64 u_data_high (
    .write_clock   (clock),
    .write_enable  (write_valid),
    .write_address ({burst, write_beat}),
    .write_data    (write_data[127:64]),
    .read_clock    (clock),
    .read_enable   (data_read),
    .read_address  (data_address),
    .read_data     (data_word[127:64])
  );

  // Byte mask of beats 0 to 2, written with beat 3. Each beat's field is selected by a constant,
  // because Yosys writes a part-select at a variable base with a negative base, which Verilator reads
  // as zero.
  always_ff @(posedge clock) begin
    for (int k = 0; k < 3; k++) begin
      if (write_valid && write_beat == 2'(k)) begin
        mask_low[16*k +: 16] <= write_mask;
      end
    end
  end

  // command at 2b with beat 0, mask at 2b + 1 with beat 3
  assign command_write = write_valid & ((write_beat == 2'd0) | (write_beat == 2'd3));
  assign command_write_address = {1'b0, burst, write_beat == 2'd3};
  assign command_write_data = (write_beat == 2'd3) ? {write_mask, mask_low} : write_command;

  // the command slot's mask read goes first
  assign command_granted = ~mask_read;
  assign command_read = mask_read | command_request;
  assign command_read_address = mask_read ? {1'b0, mask_burst, 1'b1} : {1'b0, command_burst, 1'b0};

  rqp_ram_128x64 u_command_mask (
    .write_clock   (clock),
    .write_enable  (command_write),
    .write_address (command_write_address),
    .write_data    (command_write_data),
    .read_clock    (clock),
    .read_enable   (command_read),
    .read_address  (command_read_address),
    .read_data     (command_mask_word)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      complete_number <= 8'd0;
    end else if (write_valid && write_beat == 2'd3) begin
      complete_number <= complete_number + 8'd1;
    end
  end

endmodule
