// Folds the checksum accumulators into their target fields after the last rewrite slot.
module csum_update #(
  localparam int FIRST_TERMS = 20,   // window sum after the first reduction
  localparam int SECOND_TERMS = 7,   // after the second
  localparam int THIRD_TERMS = 3     // after the third
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [1023:0]              in_window,
  input  logic [16*FIRST_TERMS-1:0]  in_first_terms,    // boundary N-1
  input  logic [16*SECOND_TERMS-1:0] in_second_terms,   // boundary N-2
  input  logic [16*THIRD_TERMS-1:0]  in_third_terms,    // boundary N-3
  input  logic [15:0]                in_resolved,       // boundary N-4
  input  logic [9:0]                 in_selects,        // ops N-1 to N-5, newest low
  input  logic [31:0]                in_acc_a,
  input  logic [31:0]                in_acc_b,
  input  logic [7:0]                 in_target_a,
  input  logic [7:0]                 in_target_b,
  input  logic [7:0]                 in_length,
  input  logic [63:0]                in_meta,
  input  logic                       next_valid,
  output logic                       busy,
  output logic                       out_valid,
  output logic [1023:0]              out_window,
  output logic [31:0]                out_pair_a,        // folded fields as carry-save pairs
  output logic [31:0]                out_pair_b,
  output logic [7:0]                 out_target_a,
  output logic [7:0]                 out_target_b,
  output logic [71:0]                out_user,
  input  logic                       scan_en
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

  function automatic logic [15:0] boundary_term(input logic [15:0] sum, input logic after_op, input logic before_op);
    case ({after_op, before_op})
      2'b11: return 16'hFFFF;
      2'b10: return sum;
      2'b01: return ~sum;
      default: return 16'h0000;
    endcase
  endfunction

  // the sum of three terms, resolved
  function automatic logic [15:0] resolve(input logic [47:0] terms);
    logic [31:0] pair;
    pair = carry_save(terms[15:0], terms[31:16], terms[47:32]);
    return add_wrap(pair[31:16], pair[15:0]);
  endfunction

  // REDUCE STAGE
  // Each of the two stages holds a packet for two cycles. Packets come at most
  // every two cycles, so the next one may enter a stage as this one leaves.
  logic                       stage_full;
  logic                       second_cycle;
  logic                       leaving;
  logic                       load;
  logic                       stage_clk;
  logic                       fold_busy;
  logic [1023:0]              window;
  logic [16*FIRST_TERMS-1:0]  first_terms;
  logic [16*SECOND_TERMS-1:0] second_terms;
  logic [16*THIRD_TERMS-1:0]  third_terms;
  logic [15:0]                resolved;
  logic [9:0]                 selects;
  logic [31:0]                acc [2];
  logic [7:0]                 target [2];
  logic [63:0]                target_word [2];    // one-hot of the word that holds the field's first byte
  logic [7:0]                 length;
  logic [63:0]                meta;

  assign leaving = stage_full & second_cycle & ~fold_busy;
  assign busy = stage_full & ~leaving;
  assign load = in_valid & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      second_cycle <= 1'b0;
    end else begin
      stage_full <= load | busy;
      second_cycle <= busy;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The target's word is decoded on the way in, so that the field read starts
  // from a one-hot register.
  logic [63:0] word_decode [2];

  for (genvar w = 0; w < 64; w++) begin : g_decode
    assign word_decode[0][w] = in_target_a[6:1] == 6'(w);
    assign word_decode[1][w] = in_target_b[6:1] == 6'(w);
  end

  always_ff @(posedge stage_clk) begin
    window <= in_window;
    first_terms <= in_first_terms;
    second_terms <= in_second_terms;
    third_terms <= in_third_terms;
    resolved <= in_resolved;
    selects <= in_selects;
    acc[0] <= in_acc_a;
    acc[1] <= in_acc_b;
    target[0] <= in_target_a;
    target[1] <= in_target_b;
    target_word <= word_decode;
    length <= in_length;
    meta <= in_meta;
  end

  // WINDOW SUMS
  // The final window (boundary N) and boundaries N-1 and N-2 continue the
  // reduction that the slots do, three carry-save levels a cycle: 64 to 20
  // terms, 20 to 7 and 7 to 3. Trees 0 to 2 work in the first cycle of the
  // reduce stage, 3 and 4 in the second and 5 in the first of the fold stage.
  // Each boundary is resolved a cycle after its last tree and added into the
  // accumulators a cycle after that.
  function automatic int tree_inputs(input int tree);
    case (tree)
      0: return 64;
      1, 3: return FIRST_TERMS;
      default: return SECOND_TERMS;
    endcase
  endfunction

  logic [16*FIRST_TERMS-1:0]  final_first;    // boundary N after the first reduction
  logic [16*SECOND_TERMS-1:0] last_second;    // boundary N-1 after the second
  logic [16*THIRD_TERMS-1:0]  prior_third;    // boundary N-2 after the third
  logic [16*SECOND_TERMS-1:0] final_second;   // boundary N after the second
  logic [16*THIRD_TERMS-1:0]  last_third;     // boundary N-1 after the third
  logic [1023:0]              tree_source [6];

  for (genvar w = 0; w < 64; w++) begin : g_word
    assign tree_source[0][16*w +: 16] = {window[16*w +: 8], window[16*w+8 +: 8]};
  end

  assign tree_source[1] = 1024'(first_terms);
  assign tree_source[2] = 1024'(second_terms);
  assign tree_source[3] = 1024'(final_first);
  assign tree_source[4] = 1024'(last_second);
  assign tree_source[5] = 1024'(final_second);

  for (genvar tree = 0; tree < 6; tree++) begin : g_tree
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

  // TARGET FIELD READ
  // An odd target takes the low byte of its word and the high byte of the
  // next. A target at offset 127 has no second byte in the window; it reads as zero.
  logic [15:0] field [2];

  for (genvar side = 0; side < 2; side++) begin : g_read
    logic [15:0] word_value;
    logic [7:0]  next_high;

    always_comb begin
      word_value = '0;
      next_high = '0;
      for (int w = 0; w < 64; w++) begin
        word_value = word_value | ({window[16*w +: 8], window[16*w+8 +: 8]} & {16{target_word[side][w]}});
      end
      for (int w = 0; w < 63; w++) begin
        next_high = next_high | (window[16*w+16 +: 8] & {8{target_word[side][w]}});
      end
    end

    assign field[side] = target[side][0] ? {word_value[7:0], next_high} : word_value;
  end

  // FIRST CYCLE
  // Sides are A then B, and select bit 1-side of an op is the side's. Boundary
  // N-4 (after op N-5, before op N-4) joins the accumulator.
  logic        reduce_clk;
  logic [31:0] base_next [2];
  logic [31:0] base [2];
  logic [15:0] older_sum;         // boundary N-3
  logic [15:0] held_field [2];

  for (genvar side = 0; side < 2; side++) begin : g_base
    assign base_next[side] = carry_save(acc[side][31:16], acc[side][15:0], boundary_term(resolved, selects[9-side], selects[7-side]));
  end

  clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (stage_full & ~second_cycle),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    base <= base_next;
    older_sum <= resolve(third_terms);
    held_field <= field;
    for (int t = 0; t < FIRST_TERMS; t++) begin
      final_first[16*t +: 16] <= g_tree[0].g_level[3].term[t];
    end
    for (int t = 0; t < SECOND_TERMS; t++) begin
      last_second[16*t +: 16] <= g_tree[1].g_level[3].term[t];
    end
    for (int t = 0; t < THIRD_TERMS; t++) begin
      prior_third[16*t +: 16] <= g_tree[2].g_level[3].term[t];
    end
  end

  // SECOND CYCLE
  // ~HC and boundary N-3 (after op N-4, before op N-3) join the accumulator.
  logic [31:0] base_field_next [2];

  for (genvar side = 0; side < 2; side++) begin : g_base_field
    logic [31:0] level_field;

    assign level_field = carry_save(base[side][31:16], base[side][15:0], ~held_field[side]);
    assign base_field_next[side] = carry_save(level_field[31:16], level_field[15:0], boundary_term(older_sum, selects[7-side], selects[5-side]));
  end

  // FOLD STAGE
  // The reduce stage hands on the window and its sums, and two more cycles
  // finish the fold.
  logic          fold_full;
  logic          fold_second_cycle;
  logic          fold_leaving;
  logic          fold_clk;
  logic [1023:0] fold_window;
  logic [31:0]   base_field [2];
  logic [15:0]   prior_sum;          // boundary N-2
  logic [5:0]    fold_selects;       // ops N-1 to N-3
  logic [7:0]    fold_target [2];
  logic [71:0]   fold_user;

  assign fold_leaving = fold_full & fold_second_cycle & ~next_valid;
  assign fold_busy = fold_full & ~fold_leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_full <= 1'b0;
      fold_second_cycle <= 1'b0;
    end else begin
      fold_full <= leaving | fold_busy;
      fold_second_cycle <= fold_busy;
    end
  end

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (leaving),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_window <= window;
    base_field <= base_field_next;
    prior_sum <= resolve(prior_third);
    fold_selects <= selects[5:0];
    fold_target <= target;
    fold_user <= {meta, length};
    for (int t = 0; t < SECOND_TERMS; t++) begin
      final_second[16*t +: 16] <= g_tree[3].g_level[3].term[t];
    end
    for (int t = 0; t < THIRD_TERMS; t++) begin
      last_third[16*t +: 16] <= g_tree[4].g_level[3].term[t];
    end
  end

  // THIRD CYCLE
  // Boundary N-2 (after op N-3, before op N-2) joins the accumulator.
  logic                      fold_third_clk;
  logic [31:0]               base_prior_next [2];
  logic [31:0]               base_prior [2];
  logic [15:0]               last_sum;       // boundary N-1
  logic [16*THIRD_TERMS-1:0] final_third;    // boundary N after the third reduction

  for (genvar side = 0; side < 2; side++) begin : g_base_prior
    assign base_prior_next[side] = carry_save(base_field[side][31:16], base_field[side][15:0], boundary_term(prior_sum, fold_selects[5-side], fold_selects[3-side]));
  end

  clock_gate u_fold_third_gate (
    .clk         (clk),
    .enable      (fold_full & ~fold_second_cycle),
    .test_enable (scan_en),
    .gated_clk   (fold_third_clk)
  );

  always_ff @(posedge fold_third_clk) begin
    base_prior <= base_prior_next;
    last_sum <= resolve(last_third);
    for (int t = 0; t < THIRD_TERMS; t++) begin
      final_third[16*t +: 16] <= g_tree[5].g_level[3].term[t];
    end
  end

  // FOURTH CYCLE
  // HC' = ~(~HC + acc). Boundary N-1 (after op N-2, before op N-1) joins the
  // accumulator, and the final window sum enters as its three terms when op
  // N-1 selects the side. The sum leaves as a pair; the send unit adds it and
  // writes the complement into the window.
  logic [31:0] fold_pair [2];

  for (genvar side = 0; side < 2; side++) begin : g_fold
    logic [47:0] final_terms;
    logic [31:0] level_final;
    logic [31:0] level_last;
    logic [31:0] level_both;

    assign final_terms = final_third & {48{fold_selects[1-side]}};
    assign level_final = carry_save(final_terms[15:0], final_terms[31:16], final_terms[47:32]);
    assign level_last = carry_save(base_prior[side][31:16], base_prior[side][15:0], boundary_term(last_sum, fold_selects[3-side], fold_selects[1-side]));
    assign level_both = carry_save(level_final[31:16], level_final[15:0], level_last[31:16]);
    assign fold_pair[side] = carry_save(level_both[31:16], level_both[15:0], level_last[15:0]);
  end

  assign out_valid = fold_full & fold_second_cycle;
  assign out_window = fold_window;
  assign out_pair_a = fold_pair[0];
  assign out_pair_b = fold_pair[1];
  assign out_target_a = fold_target[0];
  assign out_target_b = fold_target[1];
  assign out_user = fold_user;

endmodule
