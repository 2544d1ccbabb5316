package rqp_pkg;

  // request opcodes
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_CONFIG_WRITE = 2'd2;

  // slot types in the header, empty is zero
  localparam logic [1:0] SLOT_READ = 2'd1;
  localparam logic [1:0] SLOT_COMMAND = 2'd2;
  localparam logic [1:0] SLOT_DATA = 2'd3;

  // granted slot kinds
  localparam logic [1:0] GRANT_READ = 2'd0;
  localparam logic [1:0] GRANT_PAIR = 2'd1;
  localparam logic [1:0] GRANT_COMMAND = 2'd2;
  localparam logic [1:0] GRANT_DATA = 2'd3;

  // credit limits held in LIMIT<c>
  typedef struct packed {
    logic [7:0] data;
    logic [7:0] write;
    logic [7:0] read;
  } limit_t;

endpackage
