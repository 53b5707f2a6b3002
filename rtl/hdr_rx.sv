// Two-beat header receive, slot allocation and the header-buffer write.
module hdr_rx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_ports_n,    // falls as soon as rst_n is asserted
  input  logic          phase_a,
  input  logic          ports_open,
  input  logic          scan_en,

  input  logic          hdr_in_tvalid,
  output logic          hdr_in_tready,
  input  logic [511:0]  hdr_in_tdata,
  input  logic [383:0]  hdr_in_tuser,
  input  logic          hdr_in_tlast,

  output logic          hash_load,
  output logic [159:0]  hash_key_low,
  output logic [159:0]  hash_key_high,
  input  logic [31:0]   hash,

  output logic          alloc_req,
  input  logic          alloc_ok,
  input  logic [5:0]    alloc_slot,
  output logic [63:0]   alloc_meta,

  output logic          hb_wr_en,
  output logic [5:0]    hb_wr_slot,
  output logic [1023:0] hb_wr_data,

  output logic          lk_valid,
  output logic [5:0]    lk_slot,
  output logic [319:0]  lk_key,
  output logic [31:0]   lk_hash,
  input  logic          lk_hold,

  output logic          ev_rx_drop,
  output logic [1:0]    rx_pending      // complete packets not yet issued
);

  // BOUNDARY REGISTERS
  // Three entries, written straight from the port, with one-hot write and
  // read pointers. Two keep one beat a cycle flowing behind the ready flop.
  // The third takes the beat that arrives while a packet waits a cycle for
  // its issue phase, so that wait never stalls the port.
  logic [2:0]         entry_valid;
  logic [2:0]         entry_valid_next;
  logic [511:0]       entry_data [3];
  logic [383:0]       entry_user [3];
  logic [2:0]         entry_last;
  logic [2:0]         write_select;
  logic [2:0]         read_select;
  logic               ready_q;
  logic               accept;
  logic               pop;

  assign accept = hdr_in_tvalid & ready_q;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data_q;
    logic [383:0] user_q;
    logic         last_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= hdr_in_tdata;
      user_q <= hdr_in_tuser;
      last_q <= hdr_in_tlast;
    end

    assign entry_data[i] = data_q;
    assign entry_user[i] = user_q;
    assign entry_last[i] = last_q;
    assign entry_valid_next[i] = (accept & write_select[i]) | (entry_valid[i] & ~(pop & read_select[i]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= 3'b001;
      read_select <= 3'b001;
    end else begin
      entry_valid <= entry_valid_next;
      if (accept) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
    end
  end

  // READY
  // Open only if an entry is sure to be free for a beat taken in the next
  // cycle, counting the beats taken and passed on in this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ports_open & ~&entry_valid_next;
    end
  end

  assign hdr_in_tready = ready_q & rst_ports_n;

  // FRAMING
  logic               head_valid;
  logic [511:0]       head_data;
  logic [383:0]       head_user;
  logic               head_last;
  logic               held_valid;
  logic [511:0]       held_data;
  logic [319:0]       held_key;
  logic [63:0]        held_meta;
  logic               take_first;

  always_comb begin
    head_data = '0;
    head_user = '0;
    for (int i = 0; i < 3; i++) begin
      head_data = head_data | (entry_data[i] & {512{read_select[i]}});
      head_user = head_user | (entry_user[i] & {384{read_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign head_last = |(entry_last & read_select);

  // A first beat always replaces the held one. A last beat is taken once
  // the packet is sent on, or dropped when no first beat is held.
  assign take_first = head_valid & ~head_last;
  assign pop = take_first | (head_valid & head_last & (~held_valid | lk_valid));
  assign ev_rx_drop = head_valid & (head_last ? ~held_valid : held_valid);

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= head_data;
    held_key <= head_user[319:0];
    held_meta <= head_user[383:320];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (take_first) begin
      held_valid <= 1'b1;
    end else if (lk_valid) begin
      held_valid <= 1'b0;
    end
  end

  assign hash_load = take_first;
  assign hash_key_low = head_user[159:0];
  assign hash_key_high = head_user[319:160];

  // ISSUE
  // A complete packet leaves in phase B, so that its key-store read falls in
  // phase A. It waits while no slot or no miss entry can be reserved.
  assign lk_valid = held_valid & head_valid & head_last & ~phase_a & alloc_ok & ~lk_hold;

  // PENDING PACKETS
  // A last beat taken right after a first beat completes a packet, which is
  // sure to issue. The drain snapshot counts these beside the allocated
  // slots.
  logic after_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_first_q <= 1'b0;
      rx_pending <= 2'd0;
    end else begin
      if (accept) begin
        after_first_q <= ~hdr_in_tlast;
      end
      rx_pending <= rx_pending + {1'b0, accept & hdr_in_tlast & after_first_q} - {1'b0, lk_valid};
    end
  end

  assign alloc_req = lk_valid;
  assign alloc_meta = held_meta;

  assign hb_wr_en = lk_valid;
  assign hb_wr_slot = alloc_slot;
  assign hb_wr_data = {head_data, held_data};

  assign lk_slot = alloc_slot;
  assign lk_key = held_key;
  assign lk_hash = hash;

endmodule
