// Pending misses: entry reservation, key confirm, miss requests and fill intake.
module miss_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_ports_n,    // falls as soon as rst_n is asserted
  input  logic         phase_a,
  input  logic         ports_open,
  input  logic         scan_en,

  input  logic         lk_valid,
  output logic         lk_hold,
  input  logic         look_read,
  input  logic         look_compare,
  input  logic [319:0] look_key,
  input  logic [31:0]  look_hash,
  output logic [319:0] compare_key,
  input  logic         done_valid,
  input  logic         done_hit,
  input  logic [7:0]   done_ptr,
  input  logic [5:0]   done_slot,

  output logic         res_valid,
  output logic [5:0]   res_slot,
  output logic         res_hit,
  output logic [7:0]   res_ptr,
  output logic [3:0]   res_tag,
  output logic         fres_valid,
  output logic [3:0]   fres_tag,
  output logic [7:0]   fres_ptr,

  output logic         fill_start,
  output logic [7:0]   fill_set,
  output logic [319:0] fill_key,
  output logic [7:0]   fill_ptr,
  output logic         fill_install,
  output logic         fill_cancel,
  input  logic         withdraw,

  output logic         miss_req_valid,
  input  logic         miss_req_ready,
  output logic [383:0] miss_req_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [383:0] fill_data,      // the echoed hash and bits 383:365 are not used
  // verilator lint_on UNUSEDSIGNAL

  output logic         ev_miss,
  output logic         ev_merge,
  output logic         ev_fill,
  output logic         ev_fill_drop,
  output logic [15:0]  miss_live
);

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_RESERVED,   // held by a lookup between its issue and its confirm
    ENTRY_ALLOC,      // request not yet taken by the manager
    ENTRY_SENT,
    ENTRY_FILLED      // action pointer known, waiting for the install write
  } entry_state_t;

  entry_state_t entry_state [16];
  logic [319:0] entry_key [16];
  logic [31:0]  entry_hash [16];
  logic [7:0]   entry_ptr [16];

  logic [15:0]  free;
  logic [15:0]  pending;
  logic [15:0]  filled;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      free[e] = entry_state[e] == ENTRY_FREE;
      filled[e] = entry_state[e] == ENTRY_FILLED;
      pending[e] = (entry_state[e] == ENTRY_ALLOC) | (entry_state[e] == ENTRY_SENT) | filled[e];
    end
  end

  assign miss_live = ~free;

  // RESERVATION
  // A lookup takes the lowest free entry in the cycle it issues, so it never
  // waits for an entry after its key-store read.
  logic [3:0] first_free;
  logic [3:0] reserved;        // entry of the lookup in its read and compare cycles
  logic [3:0] reserved_done;   // entry of the lookup in its confirm cycle

  always_comb begin
    first_free = '0;
    for (int e = 15; e >= 0; e--) begin
      if (free[e]) begin
        first_free = 4'(e);
      end
    end
  end

  assign lk_hold = ~|free;

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      reserved <= first_free;
    end
    if (look_compare) begin
      reserved_done <= reserved;
    end
  end

  // ENTRY KEYS
  // The reserved entry takes the key in the lookup's read cycle, before the
  // lookup can allocate it. Keys are written only then, so each entry's key
  // and hash run on a gated clock.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic         key_clk;
    logic [319:0] key_q;
    logic [31:0]  hash_q;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (look_read & (reserved == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= look_key;
      hash_q <= look_hash;
    end

    assign entry_key[e] = key_q;
    assign entry_hash[e] = hash_q;
  end

  // FILL BOUNDARY REGISTERS
  logic [1:0]   fill_entry_valid;
  logic [319:0] fill_entry_key [2];
  logic [7:0]   fill_entry_ptr [2];
  logic [1:0]   fill_entry_install;
  logic [3:0]   fill_entry_tag [2];
  logic         fill_write_index;
  logic         fill_read_index;
  logic         fill_ready_q;
  logic         fill_take;        // handshake on the fill port
  logic         fill_pop;
  logic [1:0]   fill_count;
  logic [1:0]   fill_count_next;

  assign fill_take = fill_valid & fill_ready_q;

  for (genvar i = 0; i < 2; i++) begin : g_fill_entry
    logic         entry_clk;
    logic [319:0] key_q;
    logic [7:0]   ptr_q;
    logic         install_q;
    logic [3:0]   tag_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill_take & (fill_write_index == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= fill_data[319:0];
      ptr_q <= fill_data[359:352];
      install_q <= fill_data[360];
      tag_q <= fill_data[364:361];
    end

    assign fill_entry_key[i] = key_q;
    assign fill_entry_ptr[i] = ptr_q;
    assign fill_entry_install[i] = install_q;
    assign fill_entry_tag[i] = tag_q;
  end

  // Each held fill records whether a withdrawal came after its handshake.
  // The record starts at the handshake rather than at the acceptance,
  // because a fill can wait here for several cycles behind another one.
  logic [1:0]   fill_entry_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry_valid <= '0;
      fill_entry_cancel <= '0;
      fill_write_index <= 1'b0;
      fill_read_index <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fill_take && fill_write_index == i[0]) begin
          fill_entry_valid[i] <= 1'b1;
        end else if (fill_pop && fill_read_index == i[0]) begin
          fill_entry_valid[i] <= 1'b0;
        end
        if (fill_take && fill_write_index == i[0]) begin
          fill_entry_cancel[i] <= withdraw;
        end else begin
          fill_entry_cancel[i] <= fill_entry_cancel[i] | withdraw;
        end
      end
      if (fill_take) begin
        fill_write_index <= ~fill_write_index;
      end
      if (fill_pop) begin
        fill_read_index <= ~fill_read_index;
      end
    end
  end

  assign fill_count = {1'b0, fill_entry_valid[0]} + {1'b0, fill_entry_valid[1]};
  assign fill_count_next = fill_count + {1'b0, fill_take} - {1'b0, fill_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= ports_open & (fill_count_next <= 2'd1);
    end
  end

  assign fill_ready = fill_ready_q & rst_ports_n;

  // The oldest fill stays in its boundary register until its write is done.
  logic         head_fill_valid;
  logic [319:0] head_fill_key;
  logic [7:0]   head_fill_ptr;
  logic         head_fill_install;
  logic [3:0]   head_fill_tag;

  assign head_fill_valid = fill_entry_valid[fill_read_index];
  assign head_fill_key = fill_entry_key[fill_read_index];
  assign head_fill_ptr = fill_entry_ptr[fill_read_index];
  assign head_fill_install = fill_entry_install[fill_read_index];
  assign head_fill_tag = fill_entry_tag[fill_read_index];

  // COMPARE KEY
  // The comparators here and the lookup's way compare share one operand
  // register. It is loaded a cycle ahead with the head fill's key for phase A
  // and with the lookup's key for phase B, so the compare starts at a flop
  // instead of behind the phase and head-entry selects.
  logic         fill_next_index;    // head entry in the next cycle
  logic         fill_next_held;
  logic         compare_load;
  logic         compare_clk;
  logic [319:0] compare_next;

  assign fill_next_index = fill_read_index ^ fill_pop;
  assign fill_next_held = fill_entry_valid[fill_next_index];

  // When the next head is not held yet, it can only be the fill taken now.
  assign compare_next = phase_a ? look_key : fill_next_held ? fill_entry_key[fill_next_index] : fill_data[319:0];
  assign compare_load = phase_a ? look_read : fill_next_held | fill_take;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_key <= compare_next;
  end

  // KEY COMPARE
  // One comparator per entry. Lookups use it in their compare cycle
  // (phase B) and the fill check in phase A. Its two halves are registered
  // apart and joined after the flops, which takes one level off the compare
  // path.
  logic [15:0]  low_equal;
  logic [15:0]  high_equal;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      low_equal[e] = entry_key[e][159:0] == compare_key[159:0];
      high_equal[e] = entry_key[e][319:160] == compare_key[319:160];
    end
  end

  // MATCH VECTOR
  // Each entry's flop takes its comparator's result in every cycle, masked
  // by what that cycle's compare asks for. In phase B it is a pending entry
  // with the lookup's key, read in the confirm cycle. The entries that the
  // lookups ahead allocate are already pending here, and the key also
  // decides the hash, so no separate hash compare is needed. In phase A it
  // is the fill's own entry in SENT with the fill's key, read in the cycle
  // after the check. Both compares thus end at a flop beside each entry.
  logic [15:0] match_low;
  logic [15:0] match_high;
  logic [15:0] match;
  logic [15:0] fill_entry_sent;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      fill_entry_sent[e] = (head_fill_tag == 4'(e)) & (entry_state[e] == ENTRY_SENT);
    end
  end

  always_ff @(posedge clk) begin
    match_low <= low_equal & (phase_a ? fill_entry_sent : pending);
    match_high <= high_equal;
  end

  assign match = match_low & match_high;

  // FILL ENGINE
  // Check in phase A, then in phase B either accept (state, broadcast and
  // key-store read) or drop. The key-store compare follows in phase A and
  // the install write in phase B, after which the fill leaves its register.
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_CHECKED,
    FILL_COMPARE,
    FILL_WRITE
  } fill_stage_t;

  fill_stage_t fill_stage;
  logic        fill_match;       // the checked fill's entry is SENT with its key
  logic        fill_accepted;
  logic [3:0]  fill_tag;         // fields of the checked fill, taken from flops from here on
  logic [7:0]  fill_pointer;
  logic        fill_check;
  logic        free_pending;     // the entry whose write is done leaves the table this cycle
  logic [3:0]  free_tag;

  assign fill_match = |match;
  assign fill_check = (fill_stage == FILL_IDLE) & head_fill_valid & phase_a;
  assign fill_accepted = (fill_stage == FILL_CHECKED) & fill_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_stage <= FILL_IDLE;
      free_pending <= 1'b0;
    end else begin
      free_pending <= fill_stage == FILL_WRITE;
      case (fill_stage)
        FILL_IDLE: begin
          if (fill_check) begin
            fill_stage <= FILL_CHECKED;
          end
        end
        FILL_CHECKED: begin
          fill_stage <= fill_match ? FILL_COMPARE : FILL_IDLE;
        end
        FILL_COMPARE: begin
          fill_stage <= FILL_WRITE;
        end
        FILL_WRITE: begin
          fill_stage <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_check) begin
      fill_tag <= head_fill_tag;
      fill_pointer <= head_fill_ptr;
      fill_set <= entry_hash[head_fill_tag][7:0];
    end
    if (fill_stage == FILL_WRITE) begin
      free_tag <= fill_tag;
    end
  end

  assign fill_pop = ((fill_stage == FILL_CHECKED) & ~fill_match) | (fill_stage == FILL_WRITE);

  assign fill_start = fill_accepted;
  assign fill_key = head_fill_key;
  assign fill_ptr = fill_pointer;
  assign fill_install = head_fill_install;
  assign fill_cancel = fill_entry_cancel[fill_read_index];

  assign fres_valid = fill_accepted;
  assign fres_tag = fill_tag;
  assign fres_ptr = fill_pointer;

  assign ev_fill = fill_take;
  assign ev_fill_drop = (fill_stage == FILL_CHECKED) & ~fill_match;

  // CONFIRM AND RESOLVE
  // The confirm cycle is phase A, so no fill is accepted in it. A fill
  // accepted in the compare cycle has made its entry FILLED by now.
  logic [15:0] confirmed;
  logic        any_confirmed;
  logic        filled_confirmed;
  logic [7:0]  confirmed_ptr;
  logic [3:0]  confirmed_tag;
  logic        new_miss;
  logic        give_back;

  always_comb begin
    confirmed = match & pending;
    confirmed_ptr = '0;
    confirmed_tag = '0;
    for (int e = 0; e < 16; e++) begin
      if (confirmed[e]) begin
        confirmed_ptr = confirmed_ptr | entry_ptr[e];
        confirmed_tag = confirmed_tag | 4'(e);
      end
    end
  end

  assign any_confirmed = |confirmed;
  assign filled_confirmed = |(confirmed & filled);

  assign res_valid = done_valid;
  assign res_slot = done_slot;
  assign res_hit = done_hit | filled_confirmed;
  assign res_ptr = done_hit ? done_ptr : confirmed_ptr;
  assign res_tag = any_confirmed ? confirmed_tag : reserved_done;

  assign new_miss = done_valid & ~done_hit & ~any_confirmed;
  assign give_back = done_valid & (done_hit | any_confirmed);
  assign ev_merge = done_valid & ~done_hit & any_confirmed;

  // REQUEST REGISTER
  // The lowest ALLOC entry not already offered is loaded whenever the
  // register is empty or handed off. miss_req_ready drives the load enable
  // directly, because a registered ready would repeat or drop a request. The
  // entry moves to SENT with the handshake.
  logic [15:0] waiting;
  logic [15:0] request_pick;
  logic [3:0]  request_index;
  logic [3:0]  offered_tag;
  logic        request_load;
  logic        request_sent;
  logic [351:0] request_word;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      waiting[e] = (entry_state[e] == ENTRY_ALLOC) & ~(miss_req_valid & (offered_tag == 4'(e)));
    end
    request_pick = waiting & ~(waiting - 16'd1);
    request_index = '0;
    request_word = '0;
    for (int e = 0; e < 16; e++) begin
      if (request_pick[e]) begin
        request_index = request_index | 4'(e);
        request_word = request_word | {entry_hash[e], entry_key[e]};
      end
    end
  end

  assign request_load = ~miss_req_valid | miss_req_ready;
  assign request_sent = miss_req_valid & miss_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ports_n) begin
      miss_req_valid <= 1'b0;
    end else if (request_load) begin
      miss_req_valid <= |waiting;
    end
  end

  // The request data runs on a gated clock, so miss_req_ready reaches one
  // clock-gate enable instead of a load-enable tree.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load & |waiting),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    offered_tag <= request_index;
    miss_req_data <= {28'd0, request_index, request_word};
  end

  assign ev_miss = request_sent;

  // ENTRY STATE
  // Each entry sees at most one of these events in a cycle, so their order
  // is free. The handshake is tested first, because miss_req_ready comes
  // late from the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 16; e++) begin
        entry_state[e] <= ENTRY_FREE;
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (request_sent && offered_tag == 4'(e)) begin
          entry_state[e] <= ENTRY_SENT;
        end else if (lk_valid && first_free == 4'(e)) begin
          entry_state[e] <= ENTRY_RESERVED;
        end else if (new_miss && reserved_done == 4'(e)) begin
          entry_state[e] <= ENTRY_ALLOC;
        end else if (give_back && reserved_done == 4'(e)) begin
          entry_state[e] <= ENTRY_FREE;
        end else if (fill_accepted && fill_tag == 4'(e)) begin
          entry_state[e] <= ENTRY_FILLED;
        end else if (free_pending && free_tag == 4'(e)) begin
          entry_state[e] <= ENTRY_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (fill_accepted && fill_tag == 4'(e)) begin
        entry_ptr[e] <= fill_pointer;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lk_valid && !(|free)));
      assert (!(done_valid && $countones(confirmed) > 1));
      assert (!(fill_accepted && phase_a));
    end
  end

endmodule
