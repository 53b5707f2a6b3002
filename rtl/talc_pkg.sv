// Shared sizes and formats of the flow-cache action processor.
package talc_pkg;

  // SIZES
  parameter int REWRITE_SLOTS = 4;
  parameter int SLOTS = 64;
  parameter int MISS_ENTRIES = 16;
  parameter int SETS = 256;
  parameter int WINDOW_BYTES = 128;
  parameter int KEY_BITS = 320;
  parameter int META_BITS = 64;

  // MICRO-OP OPCODES
  parameter logic [2:0] OP_NOP = 3'd0;
  parameter logic [2:0] OP_SET = 3'd1;
  parameter logic [2:0] OP_NAT = 3'd2;
  parameter logic [2:0] OP_TTL = 3'd3;
  parameter logic [2:0] OP_LEN = 3'd4;
  parameter logic [2:0] OP_CSUM = 3'd5;

  // ACTION WORD 0 FIELDS
  parameter int UOP_BITS = 12;
  parameter int PUSH_LSB = 60;
  parameter int POP_LSB = 66;
  parameter int OPERAND_LSB = 80;
  parameter int OPERAND_BITS = 80;

  // TAP
  parameter logic [3:0] IR_IDCODE = 4'h1;
  parameter logic [3:0] IR_SCAN_MODE = 4'h2;
  parameter logic [3:0] IR_MBIST_RUN = 4'h3;
  parameter logic [3:0] IR_MBIST_STATUS = 4'h4;
  parameter logic [3:0] IR_BYPASS = 4'hF;
  parameter logic [31:0] IDCODE = 32'h17A1C001;

  // MACROS
  parameter int BIST_MACROS = 14;

endpackage
