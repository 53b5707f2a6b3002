// Folds the checksum accumulators into their target fields after the last rewrite slot.
module csum_update (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [1023:0] in_window,
  input  logic [111:0]  in_partial,
  input  logic [31:0]   in_pair,
  input  logic [1:0]    in_sel_last,
  input  logic [1:0]    in_sel_prior,
  input  logic [1:0]    in_sel_older,
  input  logic [31:0]   in_acc_a,
  input  logic [31:0]   in_acc_b,
  input  logic [7:0]    in_target_a,
  input  logic [7:0]    in_target_b,
  input  logic [7:0]    in_length,
  input  logic [63:0]   in_meta,
  input  logic          next_valid,
  output logic          busy,
  output logic          out_valid,
  output logic [1023:0] out_window,
  output logic [31:0]   out_pair_a,     // folded fields as carry-save pairs
  output logic [31:0]   out_pair_b,
  output logic [7:0]    out_target_a,
  output logic [7:0]    out_target_b,
  output logic [71:0]   out_user,
  input  logic          scan_en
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

  function automatic logic [15:0] boundary_term(input logic [15:0] sum, input logic after_op, input logic before_op);
    case ({after_op, before_op})
      2'b11: return 16'hFFFF;
      2'b10: return sum;
      2'b01: return ~sum;
      default: return 16'h0000;
    endcase
  endfunction

  // STAGE REGISTER
  // A packet stays two cycles: the first reduces the sums and reads the target
  // fields, the second folds. Packets come at most every two cycles, so the next
  // one may enter as this one leaves.
  logic          stage_full;
  logic          folded;
  logic          leaving;
  logic          load;
  logic          stage_clk;
  logic [1023:0] window;
  logic [111:0]  partial;
  logic [31:0]   pair;
  logic [1:0]    sel_last;
  logic [1:0]    sel_prior;
  logic [1:0]    sel_older;
  logic [31:0]   acc [2];
  logic [7:0]    target [2];
  logic [7:0]    length;
  logic [63:0]   meta;

  assign leaving = stage_full & folded & ~next_valid;
  assign busy = stage_full & ~leaving;
  assign load = in_valid & ~busy;
  assign out_valid = stage_full & folded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      folded <= 1'b0;
    end else begin
      stage_full <= load | busy;
      folded <= busy;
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
    acc[0] <= in_acc_a;
    acc[1] <= in_acc_b;
    target[0] <= in_target_a;
    target[1] <= in_target_b;
    length <= in_length;
    meta <= in_meta;
  end

  // FINAL WINDOW SUM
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

  // BOUNDARY N-1 TO A PAIR
  logic [31:0] last_level_1a;
  logic [31:0] last_level_1b;
  logic [31:0] last_level_2;
  logic [31:0] last_level_3;
  logic [31:0] last_pair;

  assign last_level_1a = carry_save(partial[15:0], partial[31:16], partial[47:32]);
  assign last_level_1b = carry_save(partial[63:48], partial[79:64], partial[95:80]);
  assign last_level_2 = carry_save(last_level_1a[31:16], last_level_1a[15:0], last_level_1b[31:16]);
  assign last_level_3 = carry_save(last_level_2[31:16], last_level_2[15:0], last_level_1b[15:0]);
  assign last_pair = carry_save(last_level_3[31:16], last_level_3[15:0], partial[111:96]);

  // TARGET FIELD READ
  // A target at offset 127 has no second byte in the window; it reads as zero.
  logic [15:0] field [2];

  for (genvar side = 0; side < 2; side++) begin : g_read
    logic [127:0] hit;
    logic [7:0]   high_byte;
    logic [7:0]   low_byte;

    for (genvar i = 0; i < 128; i++) begin : g_hit
      assign hit[i] = target[side][6:0] == 7'(i);
    end

    always_comb begin
      high_byte = '0;
      low_byte = '0;
      for (int i = 0; i < 128; i++) begin
        high_byte = high_byte | (window[8*i +: 8] & {8{hit[i]}});
      end
      for (int i = 1; i < 128; i++) begin
        low_byte = low_byte | (window[8*i +: 8] & {8{hit[i-1]}});
      end
    end

    assign field[side] = {high_byte, low_byte};
  end

  // FOLD BASE
  // Sides are A then B. Boundary N-2 (after op N-3, before op N-2) and ~HC join
  // the accumulator here.
  logic [15:0] boundary_sum;
  logic [31:0] base [2];

  assign boundary_sum = add_wrap(pair[31:16], pair[15:0]);

  for (genvar side = 0; side < 2; side++) begin : g_base
    logic [31:0] level_acc;

    assign level_acc = carry_save(acc[side][31:16], acc[side][15:0], ~field[side]);
    assign base[side] = carry_save(level_acc[31:16], level_acc[15:0], boundary_term(boundary_sum, sel_older[1-side], sel_prior[1-side]));
  end

  // REDUCED SUMS
  logic          reduce_clk;
  logic [111:0]  fold_partial;
  logic [31:0]   fold_pair;
  logic [31:0]   fold_base [2];

  clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (stage_full & ~folded),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    fold_pair <= last_pair;
    fold_base <= base;
    for (int t = 0; t < 7; t++) begin
      fold_partial[16*t +: 16] <= g_sum[SUM_LEVELS].term[t];
    end
  end

  // FOLD
  // HC' = ~(~HC + acc). Boundary N-1 enters resolved, and the final window sum
  // as its seven terms when op N-1 selects the side. The sum leaves as a pair;
  // the send unit adds it and writes the complement into the window.
  logic [15:0] last_sum;
  logic [31:0] fold_result [2];

  assign last_sum = add_wrap(fold_pair[31:16], fold_pair[15:0]);

  for (genvar side = 0; side < 2; side++) begin : g_fold
    logic [111:0] final_terms;
    logic [31:0]  level_1a;
    logic [31:0]  level_1b;
    logic [31:0]  level_1c;
    logic [31:0]  level_2a;
    logic [31:0]  level_2b;
    logic [31:0]  level_3;
    logic [31:0]  level_4;

    assign final_terms = sel_last[1-side] ? fold_partial : 112'd0;
    assign level_1a = carry_save(fold_base[side][31:16], fold_base[side][15:0], final_terms[15:0]);
    assign level_1b = carry_save(final_terms[31:16], final_terms[47:32], final_terms[63:48]);
    assign level_1c = carry_save(final_terms[79:64], final_terms[95:80], final_terms[111:96]);
    assign level_2a = carry_save(level_1a[31:16], level_1a[15:0], level_1b[31:16]);
    assign level_2b = carry_save(level_1b[15:0], level_1c[31:16], level_1c[15:0]);
    assign level_3 = carry_save(level_2a[31:16], level_2a[15:0], level_2b[31:16]);
    assign level_4 = carry_save(level_3[31:16], level_3[15:0], level_2b[15:0]);
    assign fold_result[side] = carry_save(level_4[31:16], level_4[15:0], boundary_term(last_sum, sel_prior[1-side], sel_last[1-side]));
  end

  assign out_window = window;
  assign out_pair_a = fold_result[0];
  assign out_pair_b = fold_result[1];
  assign out_target_a = target[0];
  assign out_target_b = target[1];
  assign out_user = {meta, length};

endmodule
