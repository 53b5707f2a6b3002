// Back-end datapath from the head slot to the header-out stream.
module egress_path #(
  parameter int REWRITE_SLOTS = 4,
  localparam int OP_BITS = 84,       // micro-op and operand bytes 0 to 8; no op reads byte 9
  localparam int FIRST_TERMS = 20,   // window sum after the first reduction
  localparam int SECOND_TERMS = 7,   // after the second
  localparam int THIRD_TERMS = 3     // after the third
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_ports_n,
  input  logic          phase_a,
  input  logic          send_enable,
  input  logic          head_valid,
  input  logic [5:0]    head_slot,
  input  logic [7:0]    head_ptr,
  input  logic [63:0]   head_meta,
  output logic          head_take,
  output logic          hb_rd_en,
  output logic [5:0]    hb_rd_slot,
  input  logic [1023:0] hb_rd_data,
  output logic          as_ce,
  output logic          as_we,
  output logic [7:0]    as_addr,
  output logic [511:0]  as_wdata,
  input  logic [511:0]  as_rdata,
  input  logic          commit_req,
  input  logic [7:0]    commit_addr,
  input  logic [511:0]  commit_data,
  output logic          commit_ack,
  output logic          hdr_out_tvalid,
  input  logic          hdr_out_tready,
  output logic [511:0]  hdr_out_tdata,
  output logic [71:0]   hdr_out_tuser,
  output logic          hdr_out_tlast,
  output logic          ev_pkt_out,
  input  logic          scan_en
);

  // LINKS BETWEEN STAGES
  // Link k enters slot k's register, link REWRITE_SLOTS the checksum unit. Each
  // link is driven from the register before it, the shifter's capture for link 0.
  logic                             link_valid [REWRITE_SLOTS+1];
  logic [1023:0]                    link_window [REWRITE_SLOTS+1];
  logic [16*FIRST_TERMS-1:0]        link_first_terms [REWRITE_SLOTS+1];
  logic [16*SECOND_TERMS-1:0]       link_second_terms [REWRITE_SLOTS+1];
  logic [16*THIRD_TERMS-1:0]        link_third_terms [REWRITE_SLOTS+1];
  logic [15:0]                      link_resolved [REWRITE_SLOTS+1];
  logic [9:0]                       link_selects [REWRITE_SLOTS+1];
  logic [31:0]                      link_acc_a [REWRITE_SLOTS+1];
  logic [31:0]                      link_acc_b [REWRITE_SLOTS+1];
  logic [7:0]                       link_target_a [REWRITE_SLOTS+1];
  logic [7:0]                       link_target_b [REWRITE_SLOTS+1];
  logic [REWRITE_SLOTS*OP_BITS-1:0] link_ops [REWRITE_SLOTS+1];
  logic [7:0]                       link_len_delta [REWRITE_SLOTS+1];
  logic [7:0]                       link_length [REWRITE_SLOTS+1];
  logic [63:0]                      link_meta [REWRITE_SLOTS+1];
  logic                             stage_full [REWRITE_SLOTS+1];   // stage cannot take a packet this cycle

  // FETCH
  // A head is taken only while stages 1 and 3 (slot registers, or the checksum
  // unit with three slots) can take a packet. Then the packet taken two cycles
  // earlier is sure to have left slot 0's register when this one's template is
  // merged, however the output stream stalls.
  logic        capture_busy;
  logic        fetch_valid;
  logic [63:0] fetch_meta;

  assign capture_busy = stage_full[1] | stage_full[3];

  action_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase_a      (phase_a),
    .send_enable  (send_enable),
    .capture_busy (capture_busy),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_ptr     (head_ptr),
    .head_meta    (head_meta),
    .head_take    (head_take),
    .hb_rd_en     (hb_rd_en),
    .hb_rd_slot   (hb_rd_slot),
    .as_ce        (as_ce),
    .as_we        (as_we),
    .as_addr      (as_addr),
    .as_wdata     (as_wdata),
    .commit_req   (commit_req),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .commit_ack   (commit_ack),
    .fetch_valid  (fetch_valid),
    .fetch_meta   (fetch_meta),
    .scan_en      (scan_en)
  );

  // PUSH AND POP
  encap_shifter #(
    .REWRITE_SLOTS (REWRITE_SLOTS)
  ) u_shifter (
    .clk           (clk),
    .rst_n         (rst_n),
    .fetch_valid   (fetch_valid),
    .fetch_window  (hb_rd_data),
    .action_word   (as_rdata),
    .fetch_meta    (fetch_meta),
    .out_valid     (link_valid[0]),
    .out_window    (link_window[0]),
    .out_ops       (link_ops[0]),
    .out_len_delta (link_len_delta[0]),
    .out_length    (link_length[0]),
    .out_meta      (link_meta[0]),
    .scan_en       (scan_en)
  );

  assign link_first_terms[0] = '0;
  assign link_second_terms[0] = '0;
  assign link_third_terms[0] = '0;
  assign link_resolved[0] = '0;
  assign link_selects[0] = '0;
  assign link_acc_a[0] = '0;
  assign link_acc_b[0] = '0;
  assign link_target_a[0] = '0;
  assign link_target_b[0] = '0;

  // The capture stage cannot hold its packet.
  always_ff @(posedge clk) begin
    if (rst_n && link_valid[0]) begin
      assert (!stage_full[0]);
    end
  end

  // REWRITE SLOTS
  for (genvar k = 0; k < REWRITE_SLOTS; k++) begin : g_slot
    rewrite_slot #(
      .SLOT          (k),
      .REWRITE_SLOTS (REWRITE_SLOTS)
    ) u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .in_valid         (link_valid[k]),
      .in_window        (link_window[k]),
      .in_first_terms   (link_first_terms[k]),
      .in_second_terms  (link_second_terms[k]),
      .in_third_terms   (link_third_terms[k]),
      .in_resolved      (link_resolved[k]),
      .in_selects       (link_selects[k]),
      .in_acc_a         (link_acc_a[k]),
      .in_acc_b         (link_acc_b[k]),
      .in_target_a      (link_target_a[k]),
      .in_target_b      (link_target_b[k]),
      .in_ops           (link_ops[k]),
      .in_len_delta     (link_len_delta[k]),
      .in_length        (link_length[k]),
      .in_meta          (link_meta[k]),
      .next_valid       (stage_full[k+1]),
      .out_valid        (stage_full[k]),
      .out_window       (link_window[k+1]),
      .out_first_terms  (link_first_terms[k+1]),
      .out_second_terms (link_second_terms[k+1]),
      .out_third_terms  (link_third_terms[k+1]),
      .out_resolved     (link_resolved[k+1]),
      .out_selects      (link_selects[k+1]),
      .out_acc_a        (link_acc_a[k+1]),
      .out_acc_b        (link_acc_b[k+1]),
      .out_target_a     (link_target_a[k+1]),
      .out_target_b     (link_target_b[k+1]),
      .out_ops          (link_ops[k+1]),
      .out_len_delta    (link_len_delta[k+1]),
      .out_length       (link_length[k+1]),
      .out_meta         (link_meta[k+1]),
      .scan_en          (scan_en)
    );

    assign link_valid[k+1] = stage_full[k];
  end

  // CHECKSUM FOLD
  logic          buffer_valid;
  logic          csum_valid;
  logic [1023:0] csum_window;
  logic [31:0]   csum_pair_a;
  logic [31:0]   csum_pair_b;
  logic [7:0]    csum_target_a;
  logic [7:0]    csum_target_b;
  logic [71:0]   csum_user;

  csum_update u_csum (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (link_valid[REWRITE_SLOTS]),
    .in_window       (link_window[REWRITE_SLOTS]),
    .in_first_terms  (link_first_terms[REWRITE_SLOTS]),
    .in_second_terms (link_second_terms[REWRITE_SLOTS]),
    .in_third_terms  (link_third_terms[REWRITE_SLOTS]),
    .in_resolved     (link_resolved[REWRITE_SLOTS]),
    .in_selects      (link_selects[REWRITE_SLOTS]),
    .in_acc_a        (link_acc_a[REWRITE_SLOTS]),
    .in_acc_b        (link_acc_b[REWRITE_SLOTS]),
    .in_target_a     (link_target_a[REWRITE_SLOTS]),
    .in_target_b     (link_target_b[REWRITE_SLOTS]),
    .in_length       (link_length[REWRITE_SLOTS]),
    .in_meta         (link_meta[REWRITE_SLOTS]),
    .next_valid      (buffer_valid),
    .busy            (stage_full[REWRITE_SLOTS]),
    .out_valid       (csum_valid),
    .out_window      (csum_window),
    .out_pair_a      (csum_pair_a),
    .out_pair_b      (csum_pair_b),
    .out_target_a    (csum_target_a),
    .out_target_b    (csum_target_b),
    .out_user        (csum_user),
    .scan_en         (scan_en)
  );

  // SEND
  hdr_tx u_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_ports_n    (rst_ports_n),
    .in_valid       (csum_valid),
    .in_window      (csum_window),
    .in_pair_a      (csum_pair_a),
    .in_pair_b      (csum_pair_b),
    .in_target_a    (csum_target_a),
    .in_target_b    (csum_target_b),
    .in_user        (csum_user),
    .buffer_valid   (buffer_valid),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .hdr_out_tlast  (hdr_out_tlast),
    .ev_pkt_out     (ev_pkt_out),
    .scan_en        (scan_en)
  );

endmodule
