// One rewrite stage: applies its micro-op across the window and advances the checksum accumulators.
module rewrite_slot #(
  parameter int SLOT = 0,
  parameter int REWRITE_SLOTS = 4,
  localparam int OP_BITS = 84,       // micro-op and operand bytes 0 to 8; no op reads byte 9
  localparam int FIRST_TERMS = 20,   // window sum after the first reduction
  localparam int SECOND_TERMS = 7,   // after the second
  localparam int THIRD_TERMS = 3     // after the third
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic [1023:0]                    in_window,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16*FIRST_TERMS-1:0]        in_first_terms,     // zeros into the first slots, which keep no registers for them
  input  logic [16*SECOND_TERMS-1:0]       in_second_terms,
  input  logic [16*THIRD_TERMS-1:0]        in_third_terms,
  input  logic [15:0]                      in_resolved,
  input  logic [9:0]                       in_selects,
  input  logic [31:0]                      in_acc_a,
  input  logic [31:0]                      in_acc_b,
  input  logic [7:0]                       in_target_a,
  input  logic [7:0]                       in_target_b,
  input  logic [REWRITE_SLOTS*OP_BITS-1:0] in_ops,             // the ops of earlier slots are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]                       in_len_delta,
  input  logic [7:0]                       in_length,
  input  logic [63:0]                      in_meta,
  input  logic                             next_valid,
  output logic                             out_valid,
  output logic [1023:0]                    out_window,
  output logic [16*FIRST_TERMS-1:0]        out_first_terms,    // sum of the input window
  output logic [16*SECOND_TERMS-1:0]       out_second_terms,   // sum of the window one slot back
  output logic [16*THIRD_TERMS-1:0]        out_third_terms,    // sum of the window two slots back
  output logic [15:0]                      out_resolved,       // sum of the window three slots back
  output logic [9:0]                       out_selects,        // accumulator selects of this op and the four before, newest low
  output logic [31:0]                      out_acc_a,          // carry-save pairs
  output logic [31:0]                      out_acc_b,
  output logic [7:0]                       out_target_a,
  output logic [7:0]                       out_target_b,
  output logic [REWRITE_SLOTS*OP_BITS-1:0] out_ops,
  output logic [7:0]                       out_len_delta,
  output logic [7:0]                       out_length,
  output logic [63:0]                      out_meta,
  input  logic                             scan_en
);

  // ONE'S-COMPLEMENT HELPERS
  function automatic int terms_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int step = 0; step < levels; step++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  // Synthesis builds a ripple chain for a plain 16-bit add, which is too slow
  // here, so the adds are written as a prefix network. Bit i of the prefix
  // holds the generate and the propagate of bits i down to 0.
  function automatic logic [29:0] prefix(input logic [14:0] a, input logic [14:0] b);
    logic [14:0] gen;
    logic [14:0] prop;
    gen = a & b;
    prop = a ^ b;
    for (int span = 1; span < 15; span = 2 * span) begin
      for (int i = 14; i >= span; i--) begin
        gen[i] = gen[i] | (prop[i] & gen[i-span]);
        prop[i] = prop[i] & prop[i-span];
      end
    end
    return {gen, prop};
  endfunction

  function automatic logic [15:0] add_carry_in(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [29:0] groups;
    logic [15:0] carry;
    groups = prefix(a[14:0], b[14:0]);
    carry = {groups[29:15] | (groups[14:0] & {15{carry_in}}), carry_in};
    return a ^ b ^ carry;
  endfunction

  // one's-complement add: the carry out of bit 15 goes back into bit 0
  function automatic logic [15:0] add_wrap(input logic [15:0] a, input logic [15:0] b);
    logic [29:0] groups;
    logic        carry_out;
    logic [15:0] carry;
    groups = prefix(a[14:0], b[14:0]);
    carry_out = (a[15] & b[15]) | ((a[15] ^ b[15]) & groups[29]);
    carry = {groups[29:15] | (groups[14:0] & {15{carry_out}}), carry_out};
    return a ^ b ^ carry;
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
  logic [7:0]  set_count;
  logic [7:0]  main_mask;
  logic [15:0] main_group;
  logic [7:0]  main_lane_ge;

  assign set_count = operand_byte[8];
  assign main_lane_ge = 8'hFF << offset[2:0];

  for (genvar g = 0; g < 16; g++) begin : g_main_group
    assign main_group[g] = offset[6:3] == 4'(g);
  end

  always_comb begin
    case (opcode)
      talc_pkg::OP_SET: begin
        for (int j = 0; j < 8; j++) begin
          main_mask[j] = (set_count <= 8'd8) && (8'(j) < set_count);
        end
      end
      talc_pkg::OP_NAT: main_mask = 8'h0F;
      talc_pkg::OP_TTL: main_mask = 8'h01;
      talc_pkg::OP_LEN: main_mask = 8'h03;
      default: main_mask = 8'h00;
    endcase
  end

  // lane rotation by the offset within its group
  logic [7:0] rotate_data [4][8];
  logic [7:0] rotate_mask [4];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotate_data[0][b] = operand_byte[b];
    end
    rotate_mask[0] = main_mask;
    for (int level = 0; level < 3; level++) begin
      for (int b = 0; b < 8; b++) begin
        rotate_data[level+1][b] = offset[level] ? rotate_data[level][(b - (1 << level)) & 7] : rotate_data[level][b];
        rotate_mask[level+1][b] = offset[level] ? rotate_mask[level][(b - (1 << level)) & 7] : rotate_mask[level][b];
      end
    end
  end

  // L + P - Q - v, with L the frame length from the metadata, as a carry-save
  // step and one add with a carry in
  logic [15:0] len_frame;
  logic [15:0] len_delta;
  logic [15:0] len_minus;
  logic [15:0] len_sum;
  logic [14:0] len_carry;
  logic [15:0] len_value;

  assign len_frame = in_meta[22:7];
  assign len_delta = {{8{in_len_delta[7]}}, in_len_delta};
  assign len_minus = ~{operand_byte[0], operand_byte[1]};
  assign len_sum = len_frame ^ len_delta ^ len_minus;
  assign len_carry = (len_frame[14:0] & len_delta[14:0]) | (len_frame[14:0] & len_minus[14:0]) | (len_delta[14:0] & len_minus[14:0]);
  assign len_value = add_carry_in(len_sum, {len_carry, 1'b0}, 1'b1);

  // The length value goes straight to its two lanes rather than through the
  // rotation, which keeps its adder off the rotation's three mux levels.
  logic [7:0] main_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_main_lane
    logic first_lane;

    assign first_lane = offset[2:0] == 3'(b);
    assign main_data[b] = (opcode != talc_pkg::OP_LEN) ? rotate_data[3][b] : first_lane ? len_value[15:8] : len_value[7:0];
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
  logic                       load;
  logic                       stage_clk;
  logic [1023:0]              window;
  logic [16*FIRST_TERMS-1:0]  first_terms;
  logic [16*SECOND_TERMS-1:0] second_terms;
  logic [16*THIRD_TERMS-1:0]  third_terms;
  logic [15:0]                resolved;
  logic [9:0]                 selects;
  logic [31:0]                acc_a;
  logic [31:0]                acc_b;
  logic [7:0]                 target_a;
  logic [7:0]                 target_b;
  logic [15:0]                op_group;
  logic [15:0]                op_ttl_group;     // op_group again, for the TTL select alone
  logic [7:0]                 op_lane_ge;
  logic [7:0]                 op_mask;
  logic [7:0]                 op_data [8];
  logic                       op_ttl;
  logic [15:0]                op_port_group;
  logic [7:0]                 op_port_mask;
  logic [7:0]                 op_port_ge;
  logic [7:0]                 op_port_data [8];
  logic [1:0]                 op_sel;
  logic [1:0]                 op_csum;
  logic [6:0]                 op_offset;
  logic [15:0]                op_constant;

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
    out_len_delta <= in_len_delta;
    out_length <= in_length;
    out_meta <= in_meta;
    op_group <= main_group;
    op_ttl_group <= main_group;
    op_lane_ge <= main_lane_ge;
    op_mask <= rotate_mask[3];
    op_data <= main_data;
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

  // Sums of windows before op 0, the accumulators and targets ahead of slot 1
  // and the selects of ops before op 0 are all zero, so the first slots keep no
  // registers for them.
  localparam int HELD_SELECTS = (SLOT < 5) ? 2 * SLOT : 10;

  if (SLOT >= 1) begin : g_first
    logic [HELD_SELECTS-1:0] held_selects;

    always_ff @(posedge stage_clk) begin
      first_terms <= in_first_terms;
      held_selects <= in_selects[HELD_SELECTS-1:0];
      acc_a <= in_acc_a;
      acc_b <= in_acc_b;
      target_a <= in_target_a;
      target_b <= in_target_b;
    end

    assign selects = 10'(held_selects);
  end else begin : g_no_first
    assign first_terms = '0;
    assign selects = '0;
    assign acc_a = '0;
    assign acc_b = '0;
    assign target_a = '0;
    assign target_b = '0;
  end

  if (SLOT >= 2) begin : g_second
    always_ff @(posedge stage_clk) begin
      second_terms <= in_second_terms;
    end
  end else begin : g_no_second
    assign second_terms = '0;
  end

  if (SLOT >= 3) begin : g_third
    always_ff @(posedge stage_clk) begin
      third_terms <= in_third_terms;
    end
  end else begin : g_no_third
    assign third_terms = '0;
  end

  if (SLOT >= 4) begin : g_resolved
    always_ff @(posedge stage_clk) begin
      resolved <= in_resolved;
    end
  end else begin : g_no_resolved
    assign resolved = '0;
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
  // lane select or rotation on its way back. The group select has a register
  // of its own, which keeps its 64-bit fan-out off the write muxes' selects.
  logic [63:0] offset_group;
  logic [7:0]  lane_data [8];

  always_comb begin
    offset_group = '0;
    for (int g = 0; g < 16; g++) begin
      offset_group = offset_group | (window[64*g +: 64] & {64{op_ttl_group[g]}});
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

  // WINDOW SUMS
  // Boundary k is the window after op k-1 and before op k. Its 64 big-endian
  // words are reduced with end-around carries over three slots, three
  // carry-save levels in each: 64 to 20 terms in slot k, 20 to 7 in slot k+1
  // and 7 to 3 in slot k+2. Slot k+3 resolves the three terms, and slot k+4
  // adds the sum into the accumulators. Here the trees work on boundaries k,
  // k-1 and k-2.
  function automatic int tree_inputs(input int tree);
    case (tree)
      0: return 64;
      1: return FIRST_TERMS;
      default: return SECOND_TERMS;
    endcase
  endfunction

  logic [1023:0] tree_source [3];

  for (genvar w = 0; w < 64; w++) begin : g_word
    assign tree_source[0][16*w +: 16] = {window[16*w +: 8], window[16*w+8 +: 8]};
  end

  assign tree_source[1] = 1024'(first_terms);
  assign tree_source[2] = 1024'(second_terms);

  for (genvar tree = 0; tree < 3; tree++) begin : g_tree
    for (genvar level = 0; level <= 3; level++) begin : g_level
      localparam int COUNT = terms_after(tree_inputs(tree), level);
      logic [15:0] term [COUNT];

      if (level == 0) begin : g_source
        for (genvar t = 0; t < COUNT; t++) begin : g_term
          assign term[t] = tree_source[tree][16*t +: 16];
        end
      end else begin : g_reduce
        localparam int INPUTS = terms_after(tree_inputs(tree), level - 1);
        for (genvar t = 0; t < INPUTS / 3; t++) begin : g_add
          assign {term[2*t], term[2*t+1]} = carry_save(g_level[level-1].term[3*t], g_level[level-1].term[3*t+1], g_level[level-1].term[3*t+2]);
        end
        for (genvar r = 0; r < INPUTS % 3; r++) begin : g_pass
          assign term[2*(INPUTS/3)+r] = g_level[level-1].term[3*(INPUTS/3)+r];
        end
      end
    end
  end

  for (genvar t = 0; t < FIRST_TERMS; t++) begin : g_first_out
    assign out_first_terms[16*t +: 16] = g_tree[0].g_level[3].term[t];
  end

  for (genvar t = 0; t < SECOND_TERMS; t++) begin : g_second_out
    assign out_second_terms[16*t +: 16] = g_tree[1].g_level[3].term[t];
  end

  for (genvar t = 0; t < THIRD_TERMS; t++) begin : g_third_out
    assign out_third_terms[16*t +: 16] = g_tree[2].g_level[3].term[t];
  end

  assign out_selects = {selects[7:0], op_sel};

  // ACCUMULATORS
  // Boundary k-3 is resolved here, and boundary k-4 (after op k-5, before op
  // k-4) is added into the accumulators. These stay in carry-save form down
  // the slots; the fold resolves them.
  logic [31:0] pair;
  logic [31:0] level_a;
  logic [31:0] level_b;

  assign pair = carry_save(third_terms[15:0], third_terms[31:16], third_terms[47:32]);
  assign out_resolved = add_wrap(pair[31:16], pair[15:0]);
  assign level_a = carry_save(acc_a[31:16], acc_a[15:0], op_csum[1] ? op_constant : 16'd0);
  assign out_acc_a = carry_save(level_a[31:16], level_a[15:0], boundary_term(resolved, selects[9], selects[7]));
  assign level_b = carry_save(acc_b[31:16], acc_b[15:0], op_csum[0] ? op_constant : 16'd0);
  assign out_acc_b = carry_save(level_b[31:16], level_b[15:0], boundary_term(resolved, selects[8], selects[6]));

  // TARGETS
  assign out_target_a = op_csum[1] ? {1'b1, op_offset} : target_a;
  assign out_target_b = op_csum[0] ? {1'b1, op_offset} : target_b;

endmodule
