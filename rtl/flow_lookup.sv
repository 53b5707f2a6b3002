// Key-store lookup with the two-way compare, and the fill's read-compare-write.
module flow_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase_a,
  input  logic         scan_en,

  input  logic         lk_valid,
  input  logic [5:0]   lk_slot,
  input  logic [319:0] lk_key,
  input  logic [31:0]  lk_hash,

  output logic         look_read,      // lookup register in its read cycle
  output logic         look_compare,   // lookup register in its compare cycle
  output logic [319:0] look_key,
  output logic [31:0]  look_hash,
  input  logic [319:0] compare_key,    // fill key in phase A, lookup key in phase B

  output logic         done_valid,     // result of the compare, one cycle later
  output logic         done_hit,
  output logic [7:0]   done_ptr,
  output logic [5:0]   done_slot,

  input  logic         fill_start,
  input  logic [7:0]   fill_set,
  input  logic [319:0] fill_key,
  input  logic [7:0]   fill_ptr,
  input  logic         fill_install,
  input  logic         fill_cancel,    // the fill was withdrawn after it was taken

  output logic [1:0]   ks_ce,          // per way, three macros each
  output logic [1:0]   ks_we,
  output logic [7:0]   ks_addr,
  output logic [383:0] ks_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [383:0] ks_rdata0,      // bits 383:344 are reserved
  input  logic [383:0] ks_rdata1,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         flush,
  input  logic [15:0]  epoch,
  input  logic [15:0]  lease,
  output logic         withdraw,       // flush or new epoch in this cycle

  output logic         ev_hit,
  output logic         ev_expired
);

  // LOOKUP REGISTER
  // Lookups come in phase B at most every second cycle, so one register
  // serves both the read (phase A) and the compare (phase B).
  logic [5:0]  look_slot;
  logic        look_clk;

  clock_gate u_look_gate (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_key <= lk_key;
    look_hash <= lk_hash;
    look_slot <= lk_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_read <= 1'b0;
      look_compare <= 1'b0;
    end else begin
      look_read <= lk_valid;
      look_compare <= look_read;
    end
  end

  // WITHDRAWAL
  // A flush or a change of the epoch withdraws the pointers that firmware has
  // handed out so far, including that of a fill already taken. Such a fill
  // must not install its key. Each fill carries a flag of the withdrawals
  // since it was taken, which is checked in its compare cycle, and a
  // withdrawal in the write cycle itself gates the write.
  logic [15:0] epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= 16'd0;
    end else begin
      epoch_q <= epoch;
    end
  end

  assign withdraw = flush | (epoch != epoch_q);

  // FILL STAGES
  logic       fill_compare;
  logic       fill_write;
  logic       fill_way;
  logic       install_write;   // fill write that no withdrawal has cancelled

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_compare <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      fill_compare <= fill_start;
      fill_write <= fill_compare & fill_install & ~fill_cancel & ~withdraw;
    end
  end

  assign install_write = fill_write & ~withdraw;

  // KEY-STORE PORT
  // Phase A belongs to the lookup read, phase B to the fill read and write.
  assign ks_ce[0] = look_read | fill_start | (install_write & ~fill_way);
  assign ks_ce[1] = look_read | fill_start | (install_write & fill_way);
  assign ks_we[0] = install_write & ~fill_way;
  assign ks_we[1] = install_write & fill_way;
  assign ks_addr = look_read ? look_hash[7:0] : fill_set;
  assign ks_wdata = {40'd0, epoch, fill_ptr, fill_key};

  // VALID AND MRU FLOPS
  logic [255:0] valid0;
  logic [255:0] valid1;
  logic [255:0] mru;        // way most recently hit or installed
  logic         set_valid0;
  logic         set_valid1;
  logic         sample_mru;
  logic         set_mru;
  logic         mru_update;      // a hit from the previous cycle still to be marked
  logic         hit_way;
  logic [7:0]   hit_set;
  logic         hit_overruled;   // a fill wrote the hit's set in the hit's compare cycle

  // The set's bits are sampled one cycle ahead, as they will be after that
  // edge, to keep the 256-way selects off the macro read path. The sample
  // is taken at the key-store address, which is the lookup's set in its read
  // cycle and the fill's set in the cycle before the fill compare. At that
  // edge only a flush can change a valid bit, and no MRU bit changes before
  // a fill compare.
  always_ff @(posedge clk) begin
    set_valid0 <= valid0[ks_addr] & ~flush;
    set_valid1 <= valid1[ks_addr] & ~flush;
    sample_mru <= mru[ks_addr];
  end

  // A hit counts as most recently used from its compare cycle on. Its flop is
  // written a cycle later, to keep the write off the macro read path, so the
  // fill compare of that cycle takes the hit's way directly.
  assign mru_update = done_valid & done_hit & ~hit_overruled;
  assign set_mru = (mru_update && hit_set == fill_set) ? hit_way : sample_mru;

  // WAY COMPARE
  // The age is compared with the lease in four nibbles side by side, which
  // are then merged in one step. Left to itself, synthesis builds a ripple
  // chain here, behind the macro's late read data.
  function automatic logic below(input logic [15:0] age, input logic [15:0] limit);
    logic [3:0] nibble_below;
    logic [3:1] nibble_equal;
    for (int n = 0; n < 4; n++) begin
      nibble_below[n] = age[4*n +: 4] < limit[4*n +: 4];
    end
    for (int n = 1; n < 4; n++) begin
      nibble_equal[n] = age[4*n +: 4] == limit[4*n +: 4];
    end
    return nibble_below[3]
         | (nibble_equal[3] & nibble_below[2])
         | (nibble_equal[3] & nibble_equal[2] & nibble_below[1])
         | (nibble_equal[3] & nibble_equal[2] & nibble_equal[1] & nibble_below[0]);
  endfunction

  logic         key_equal0;
  logic         key_equal1;
  logic         match0;
  logic         match1;
  logic         expired0;
  logic         expired1;

  assign key_equal0 = ks_rdata0[319:0] == compare_key;
  assign key_equal1 = ks_rdata1[319:0] == compare_key;
  assign match0 = set_valid0 & key_equal0;
  assign match1 = set_valid1 & key_equal1;
  assign expired0 = below(ks_rdata0[343:328], lease);
  assign expired1 = below(ks_rdata1[343:328], lease);

  // LOOKUP RESULT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_hit <= 1'b0;
      ev_expired <= 1'b0;
    end else begin
      done_valid <= look_compare;
      done_hit <= look_compare & ((match0 & ~expired0) | (match1 & ~expired1));
      ev_expired <= look_compare & ((match0 & expired0) | (match1 & expired1));
    end
  end

  // Both ways' pointers are kept and the hit's way picks one after the flops,
  // so the compare result does not also steer eight pointer bits.
  logic [7:0] way_ptr0;
  logic [7:0] way_ptr1;

  always_ff @(posedge clk) begin
    if (look_compare) begin
      way_ptr0 <= ks_rdata0[327:320];
      way_ptr1 <= ks_rdata1[327:320];
      done_slot <= look_slot;
      hit_way <= match1;
      hit_set <= look_hash[7:0];
      hit_overruled <= install_write & (fill_set == look_hash[7:0]);
    end
  end

  assign done_ptr = hit_way ? way_ptr1 : way_ptr0;

  assign ev_hit = done_valid & done_hit;

  // FILL WAY CHOICE
  // The key's own way, expired or not, else an invalid way, else the way
  // not most recently used. A key is never held in both ways, so the
  // choice without a match is made from flops and the matches come last.
  logic victim_way;

  assign victim_way = set_valid0 & (~set_valid1 | ~set_mru);

  always_ff @(posedge clk) begin
    if (fill_compare) begin
      fill_way <= match1 | (~match0 & victim_way);
    end
  end

  // Fill writes mark their way in phase B, lookup hits theirs in phase A.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
      mru <= '0;
    end else begin
      if (flush) begin
        valid0 <= '0;
        valid1 <= '0;
      end else if (install_write) begin
        if (fill_way) begin
          valid1[fill_set] <= 1'b1;
        end else begin
          valid0[fill_set] <= 1'b1;
        end
      end
      if (install_write) begin
        mru[fill_set] <= fill_way;
      end else if (mru_update) begin
        mru[hit_set] <= hit_way;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(look_read && (fill_start || fill_write)));
      assert (!(look_read && !phase_a));
      assert (!((fill_start || fill_write) && phase_a));
      assert (!((look_compare || fill_compare) && match0 && match1));
      assert (!(ks_we != 2'b00 && fill_cancel));
      assert (!(fill_start && fill_write));
      assert (!(done_valid && !phase_a));
    end
  end

endmodule
