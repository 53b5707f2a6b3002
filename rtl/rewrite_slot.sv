// One rewrite stage: applies its micro-op across the window and advances the checksum accumulators.
module rewrite_slot #(
  parameter int SLOT = 0,
  parameter int REWRITE_SLOTS = 4,
  localparam int OP_BITS = 84    // micro-op and operand bytes 0 to 8; no op reads byte 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [1023:0]               in_window,
  input  logic [111:0]                in_partial,
  input  logic [31:0]                 in_pair,
  input  logic [1:0]                  in_sel_last,
  input  logic [1:0]                  in_sel_prior,
  input  logic [1:0]                  in_sel_older,
  input  logic [31:0]                 in_acc_a,
  input  logic [31:0]                 in_acc_b,
  input  logic [7:0]                  in_target_a,
  input  logic [7:0]                  in_target_b,
  input  logic [REWRITE_SLOTS*OP_BITS-1:0] in_ops,
  input  logic [7:0]                  in_len_delta,
  input  logic [7:0]                  in_length,
  input  logic [63:0]                 in_meta,
  input  logic                        next_valid,
  output logic                        out_valid,
  output logic [1023:0]               out_window,
  output logic [111:0]                out_partial,   // sum of the input window as seven carry-save terms
  output logic [31:0]                 out_pair,      // the previous window's sum as a carry-save pair
  output logic [1:0]                  out_sel_last,
  output logic [1:0]                  out_sel_prior,
  output logic [1:0]                  out_sel_older,
  output logic [31:0]                 out_acc_a,     // carry-save pairs
  output logic [31:0]                 out_acc_b,
  output logic [7:0]                  out_target_a,
  output logic [7:0]                  out_target_b,
  output logic [REWRITE_SLOTS*OP_BITS-1:0] out_ops,
  output logic [7:0]                  out_len_delta,
  output logic [7:0]                  out_length,
  output logic [63:0]                 out_meta,
  input  logic                        scan_en
);

  localparam int SUM_LEVELS = 6;

  // ONE'S-COMPLEMENT HELPERS
  function automatic int terms_at(input int level);
    int count;
    count = 64;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  function automatic logic [15:0] add_wrap(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // A boundary's sum enters as S after the op before it and as ~S before the op
  // after it; both together add exactly 0xFFFF.
  function automatic logic [15:0] boundary_term(input logic [15:0] sum, input logic after_op, input logic before_op);
    case ({after_op, before_op})
      2'b11: return 16'hFFFF;
      2'b10: return sum;
      2'b01: return ~sum;
      default: return 16'h0000;
    endcase
  endfunction

  // MICRO-OP DECODE
  // The op is decoded from the previous stage's register and enters this stage
  // already placed, so the cycle that applies it starts from flops.
  logic [11:0] uop;
  logic [7:0]  operand_byte [9];
  logic [2:0]  opcode;
  logic [6:0]  offset;

  assign uop = in_ops[OP_BITS*SLOT +: talc_pkg::UOP_BITS];
  assign opcode = uop[11:9];
  assign offset = uop[6:0];

  for (genvar j = 0; j < 9; j++) begin : g_operand
    assign operand_byte[j] = in_ops[OP_BITS*SLOT+talc_pkg::UOP_BITS+8*j +: 8];
  end

  // main write: at most eight bytes from the offset, so the offset's 8-byte group and the next one
  logic [15:0] len_value;
  logic [7:0]  set_count;
  logic [7:0]  main_data [8];
  logic [7:0]  main_mask;
  logic [15:0] main_group;
  logic [7:0]  main_lane_ge;

  // L + P - Q - v, with L the frame length from the metadata
  assign len_value = in_meta[22:7] + {{8{in_len_delta[7]}}, in_len_delta} - {operand_byte[0], operand_byte[1]};
  assign set_count = operand_byte[8];
  assign main_lane_ge = 8'hFF << offset[2:0];

  for (genvar g = 0; g < 16; g++) begin : g_main_group
    assign main_group[g] = offset[6:3] == 4'(g);
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      main_data[j] = operand_byte[j];
      main_mask[j] = 1'b0;
    end
    case (opcode)
      talc_pkg::OP_SET: begin
        for (int j = 0; j < 8; j++) begin
          main_mask[j] = (set_count <= 8'd8) && (8'(j) < set_count);
        end
      end
      talc_pkg::OP_NAT: main_mask = 8'h0F;
      talc_pkg::OP_TTL: main_mask = 8'h01;
      talc_pkg::OP_LEN: begin
        main_data[0] = len_value[15:8];
        main_data[1] = len_value[7:0];
        main_mask = 8'h03;
      end
      default: main_mask = 8'h00;
    endcase
  end

  // lane rotation by the offset within its group
  logic [7:0] rotate_data [4][8];
  logic [7:0] rotate_mask [4];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotate_data[0][b] = main_data[b];
    end
    rotate_mask[0] = main_mask;
    for (int level = 0; level < 3; level++) begin
      for (int b = 0; b < 8; b++) begin
        rotate_data[level+1][b] = offset[level] ? rotate_data[level][(b - (1 << level)) & 7] : rotate_data[level][b];
        rotate_mask[level+1][b] = offset[level] ? rotate_mask[level][(b - (1 << level)) & 7] : rotate_mask[level][b];
      end
    end
  end

  // NAT port write
  logic [7:0]  port_offset;
  logic [15:0] port_group;
  logic [7:0]  port_lane_first;
  logic [7:0]  port_lane_mask;
  logic [7:0]  port_lane_ge;
  logic [7:0]  port_data [8];

  assign port_offset = operand_byte[6];
  assign port_lane_ge = 8'hFF << port_offset[2:0];

  for (genvar g = 0; g < 16; g++) begin : g_port_group
    assign port_group[g] = (opcode == talc_pkg::OP_NAT) && port_offset[7:3] == 5'(g);
  end

  for (genvar b = 0; b < 8; b++) begin : g_port_lane
    assign port_lane_first[b] = port_offset[2:0] == 3'(b);
    assign port_data[b] = port_lane_first[b] ? operand_byte[4] : operand_byte[5];
  end

  assign port_lane_mask = port_lane_first | {port_lane_first[6:0], port_lane_first[7]};

  // checksum controls
  logic [1:0]  sel_this;
  logic [1:0]  csum_this;
  logic [15:0] csum_constant;

  assign sel_this = (opcode >= talc_pkg::OP_SET && opcode <= talc_pkg::OP_LEN) ? uop[8:7] : 2'b00;
  assign csum_this = (opcode == talc_pkg::OP_CSUM) ? uop[8:7] : 2'b00;
  assign csum_constant = {operand_byte[0], operand_byte[1]};

  // STAGE REGISTER
  logic          load;
  logic          stage_clk;
  logic [1023:0] window;
  logic [111:0]  partial;
  logic [31:0]   pair;
  logic [1:0]    sel_last;
  logic [1:0]    sel_prior;
  logic [1:0]    sel_older;
  logic [31:0]   acc_a;
  logic [31:0]   acc_b;
  logic [7:0]    target_a;
  logic [7:0]    target_b;
  logic [15:0]   op_group;
  logic [7:0]    op_lane_ge;
  logic [7:0]    op_mask;
  logic [7:0]    op_data [8];
  logic          op_ttl;
  logic [15:0]   op_port_group;
  logic [7:0]    op_port_mask;
  logic [7:0]    op_port_ge;
  logic [7:0]    op_port_data [8];
  logic [1:0]    op_sel;
  logic [1:0]    op_csum;
  logic [6:0]    op_offset;
  logic [15:0]   op_constant;

  assign load = in_valid & ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid ? next_valid : in_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    window <= in_window;
    partial <= in_partial;
    pair <= in_pair;
    sel_last <= in_sel_last;
    sel_prior <= in_sel_prior;
    sel_older <= in_sel_older;
    acc_a <= in_acc_a;
    acc_b <= in_acc_b;
    target_a <= in_target_a;
    target_b <= in_target_b;
    out_len_delta <= in_len_delta;
    out_length <= in_length;
    out_meta <= in_meta;
    op_group <= main_group;
    op_lane_ge <= main_lane_ge;
    op_mask <= rotate_mask[3];
    op_data <= rotate_data[3];
    op_ttl <= opcode == talc_pkg::OP_TTL;
    op_port_group <= port_group;
    op_port_mask <= port_lane_mask;
    op_port_ge <= port_lane_ge;
    op_port_data <= port_data;
    op_sel <= sel_this;
    op_csum <= csum_this;
    op_offset <= offset;
    op_constant <= csum_constant;
  end

  localparam int LATER_BITS = (REWRITE_SLOTS - SLOT - 1) * OP_BITS;

  if (LATER_BITS > 0) begin : g_later
    logic [LATER_BITS-1:0] later_ops;

    always_ff @(posedge stage_clk) begin
      later_ops <= in_ops[REWRITE_SLOTS*OP_BITS-1 -: LATER_BITS];
    end

    assign out_ops = {later_ops, {(REWRITE_SLOTS*OP_BITS-LATER_BITS){1'b0}}};
  end else begin : g_last
    assign out_ops = '0;
  end

  // TTL SOURCE BYTE
  // Every lane of the offset's group is decremented, so the TTL byte needs no
  // lane select or rotation on its way back.
  logic [63:0] offset_group;
  logic [7:0]  lane_data [8];

  always_comb begin
    offset_group = '0;
    for (int g = 0; g < 16; g++) begin
      offset_group = offset_group | (window[64*g +: 64] & {64{op_group[g]}});
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane
    logic [7:0] old_byte;
    logic [7:0] ttl_byte;

    assign old_byte = offset_group[8*b +: 8];
    assign ttl_byte = (old_byte == 8'd0) ? 8'd0 : old_byte - 8'd1;
    assign lane_data[b] = op_ttl ? ttl_byte : op_data[b];
  end

  // NEW WINDOW
  // The port bytes are written after the address bytes, so they win where the two overlap.
  logic [15:0] group_prev;
  logic [15:0] port_group_prev;

  assign group_prev = {op_group[14:0], 1'b0};
  assign port_group_prev = {op_port_group[14:0], 1'b0};

  for (genvar g = 0; g < 16; g++) begin : g_group
    for (genvar b = 0; b < 8; b++) begin : g_byte
      logic main_write;
      logic port_write;

      assign main_write = op_mask[b] & ((op_group[g] & op_lane_ge[b]) | (group_prev[g] & ~op_lane_ge[b]));
      assign port_write = op_port_mask[b] & ((op_port_group[g] & op_port_ge[b]) | (port_group_prev[g] & ~op_port_ge[b]));
      assign out_window[64*g+8*b +: 8] = port_write ? op_port_data[b] : main_write ? lane_data[b] : window[64*g+8*b +: 8];
    end
  end

  // WINDOW SUM OF THE INPUT
  // Carry-save reduction of the 64 big-endian words with end-around carries; the
  // rest of the reduction and the carry-propagate add happen in the next stage.
  for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_sum
    localparam int COUNT = terms_at(level);
    logic [15:0] term [COUNT];

    if (level == 0) begin : g_words
      for (genvar w = 0; w < 64; w++) begin : g_word
        assign term[w] = {window[16*w +: 8], window[16*w+8 +: 8]};
      end
    end else begin : g_reduce
      localparam int INPUTS = terms_at(level - 1);
      for (genvar t = 0; t < INPUTS / 3; t++) begin : g_add
        assign {term[2*t], term[2*t+1]} = carry_save(g_sum[level-1].term[3*t], g_sum[level-1].term[3*t+1], g_sum[level-1].term[3*t+2]);
      end
      for (genvar r = 0; r < INPUTS % 3; r++) begin : g_pass
        assign term[2*(INPUTS/3)+r] = g_sum[level-1].term[3*(INPUTS/3)+r];
      end
    end
  end

  for (genvar t = 0; t < 7; t++) begin : g_partial
    assign out_partial[16*t +: 16] = g_sum[SUM_LEVELS].term[t];
  end

  // PREVIOUS WINDOW SUMS
  // The terms of boundary k-1 are reduced to a pair here and resolved one stage
  // later, which splits ten adder levels and a carry-propagate add over two cycles.
  logic [31:0] level_1a;
  logic [31:0] level_1b;
  logic [31:0] level_2;
  logic [31:0] level_3;

  assign level_1a = carry_save(partial[15:0], partial[31:16], partial[47:32]);
  assign level_1b = carry_save(partial[63:48], partial[79:64], partial[95:80]);
  assign level_2 = carry_save(level_1a[31:16], level_1a[15:0], level_1b[31:16]);
  assign level_3 = carry_save(level_2[31:16], level_2[15:0], level_1b[15:0]);
  assign out_pair = carry_save(level_3[31:16], level_3[15:0], partial[111:96]);
  assign out_sel_last = op_sel;
  assign out_sel_prior = sel_last;
  assign out_sel_older = sel_prior;

  // ACCUMULATORS
  // The resolved sum is boundary k-2, after op k-3 and before op k-2. The
  // accumulators stay in carry-save form down the slots; the fold resolves them.
  logic [15:0] boundary_sum;
  logic [31:0] level_a;
  logic [31:0] level_b;

  assign boundary_sum = add_wrap(pair[31:16], pair[15:0]);
  assign level_a = carry_save(acc_a[31:16], acc_a[15:0], op_csum[1] ? op_constant : 16'd0);
  assign out_acc_a = carry_save(level_a[31:16], level_a[15:0], boundary_term(boundary_sum, sel_older[1], sel_prior[1]));
  assign level_b = carry_save(acc_b[31:16], acc_b[15:0], op_csum[0] ? op_constant : 16'd0);
  assign out_acc_b = carry_save(level_b[31:16], level_b[15:0], boundary_term(boundary_sum, sel_older[0], sel_prior[0]));

  // TARGETS
  assign out_target_a = op_csum[1] ? {1'b1, op_offset} : target_a;
  assign out_target_b = op_csum[0] ? {1'b1, op_offset} : target_b;

endmodule
