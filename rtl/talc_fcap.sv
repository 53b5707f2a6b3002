// Flow-cache action processor, one of the SmartNIC's four header pipelines.
module talc_fcap
  import talc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_lite,
  input  logic          lite_rst_n,

  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  input  logic          hdr_in_tvalid,
  output logic          hdr_in_tready,
  input  logic [511:0]  hdr_in_tdata,
  input  logic [383:0]  hdr_in_tuser,
  input  logic          hdr_in_tlast,

  output logic          hdr_out_tvalid,
  input  logic          hdr_out_tready,
  output logic [511:0]  hdr_out_tdata,
  output logic [71:0]   hdr_out_tuser,
  output logic          hdr_out_tlast,

  output logic          miss_req_valid,
  input  logic          miss_req_ready,
  output logic [383:0]  miss_req_data,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [383:0]  fill_data,

  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [15:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [15:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,        // connected by the scan step
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out
);

  // RESETS AND PHASE
  // rst_main_n and rst_lite_n reach every flop at one clock edge. The fast
  // copies fall as soon as a reset input is asserted and reach only the
  // ready outputs, the output valid flops and the register responses, each
  // a single bit.
  logic rst_main_n;
  logic rst_ports_n;
  logic rst_lite_n;
  logic rst_lite_ports_n;
  logic phase_a;

  reset_sync u_rst_main (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_out_n  (rst_main_n),
    .rst_fast_n (rst_ports_n)
  );

  reset_sync u_rst_lite (
    .clk        (clk_lite),
    .rst_in_n   (lite_rst_n),
    .rst_out_n  (rst_lite_n),
    .rst_fast_n (rst_lite_ports_n)
  );

  // Every macro group keeps this two-cycle schedule from reset on.
  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      phase_a <= 1'b0;
    end else begin
      phase_a <= ~phase_a;
    end
  end

  // SCAN
  // The chains are stitched after synthesis, which also drives scan_out.
  assign scan_out = '0;

  // CONTROL
  logic         ports_open;
  logic         flush;
  logic [15:0]  epoch;
  logic [15:0]  lease;
  logic         commit_req;
  logic [7:0]   commit_addr;
  logic [511:0] commit_data;
  logic         commit_ack;
  logic         test_mode;
  logic         test_mode_sync;
  logic         test_active;
  logic         bist_enable;
  logic         bist_enable_sync;
  logic         ev_hit;
  logic         ev_miss;
  logic         ev_merge;
  logic         ev_fill;
  logic         ev_fill_drop;
  logic         ev_rx_drop;
  logic         ev_pkt_out;
  logic         ev_expired;
  logic [6:0]   ring_count;
  logic         pkt_released;
  logic [15:0]  miss_live;
  logic [1:0]   rx_pending;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_test_mode_sync (
    .clk   (clk),
    .rst_n (rst_main_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  assign test_active = test_mode_sync | bist_enable_sync;

  csr_axil u_csr (
    .clk_lite       (clk_lite),
    .lite_rst_n     (rst_lite_n),
    .lite_fast_n    (rst_lite_ports_n),
    .clk            (clk),
    .rst_n          (rst_main_n),
    .main_fast_n    (rst_ports_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ports_open     (ports_open),
    .flush          (flush),
    .epoch          (epoch),
    .lease          (lease),
    .commit_req     (commit_req),
    .commit_addr    (commit_addr),
    .commit_data    (commit_data),
    .commit_ack     (commit_ack),
    .test_active    (test_active),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_merge       (ev_merge),
    .ev_fill        (ev_fill),
    .ev_fill_drop   (ev_fill_drop),
    .ev_rx_drop     (ev_rx_drop),
    .ev_pkt_out     (ev_pkt_out),
    .ev_expired     (ev_expired),
    .ring_count     (ring_count),
    .pkt_released   (pkt_released),
    .miss_live      (miss_live),
    .scan_en        (scan_en),
    .rx_pending     (rx_pending)
  );

  // TEST
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_check;
  logic        bist_clear;
  logic        bist_done;
  logic [13:0] bist_fail;

  jtag_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  mbist_ctrl u_mbist (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .bist_enable      (bist_enable),
    .bist_enable_sync (bist_enable_sync),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_done        (bist_done)
  );

  // INGRESS
  logic          hash_load;
  logic [159:0]  hash_key_low;
  logic [159:0]  hash_key_high;
  logic [31:0]   hash;
  logic          alloc_req;
  logic          alloc_ok;
  logic [5:0]    alloc_slot;
  logic [63:0]   alloc_meta;
  logic          hb_wr_en;
  logic [5:0]    hb_wr_slot;
  logic [1023:0] hb_wr_data;
  logic          lk_valid;
  logic [5:0]    lk_slot;
  logic [319:0]  lk_key;
  logic [31:0]   lk_hash;
  logic          lk_hold;

  hdr_rx u_hdr_rx (
    .clk           (clk),
    .rst_n         (rst_main_n),
    .rst_ports_n   (rst_ports_n),
    .phase_a       (phase_a),
    .ports_open    (ports_open),
    .scan_en       (scan_en),
    .hdr_in_tvalid (hdr_in_tvalid),
    .hdr_in_tready (hdr_in_tready),
    .hdr_in_tdata  (hdr_in_tdata),
    .hdr_in_tuser  (hdr_in_tuser),
    .hdr_in_tlast  (hdr_in_tlast),
    .hash_load     (hash_load),
    .hash_key_low  (hash_key_low),
    .hash_key_high (hash_key_high),
    .hash          (hash),
    .alloc_req     (alloc_req),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .alloc_meta    (alloc_meta),
    .hb_wr_en      (hb_wr_en),
    .hb_wr_slot    (hb_wr_slot),
    .hb_wr_data    (hb_wr_data),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_key        (lk_key),
    .lk_hash       (lk_hash),
    .lk_hold       (lk_hold),
    .ev_rx_drop    (ev_rx_drop),
    .rx_pending    (rx_pending)
  );

  flow_hash u_flow_hash (
    .clk      (clk),
    .load     (hash_load),
    .key_low  (hash_key_low),
    .key_high (hash_key_high),
    .hash     (hash)
  );

  // LOOKUP AND MISSES
  logic         look_read;
  logic         look_compare;
  logic [319:0] look_key;
  logic [31:0]  look_hash;
  logic [319:0] compare_key;
  logic         done_valid;
  logic         done_hit;
  logic [7:0]   done_ptr;
  logic [5:0]   done_slot;
  logic         fill_start;
  logic [7:0]   fill_set;
  logic [319:0] fill_key;
  logic [7:0]   fill_ptr;
  logic         fill_install;
  logic         fill_cancel;
  logic         withdraw;
  logic [1:0]   ks_ce;
  logic [1:0]   ks_we;
  logic [7:0]   ks_addr;
  logic [383:0] ks_wdata;
  logic [1:0][383:0] ks_rdata;

  flow_lookup u_flow_lookup (
    .clk          (clk),
    .rst_n        (rst_main_n),
    .phase_a      (phase_a),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid),
    .lk_slot      (lk_slot),
    .lk_key       (lk_key),
    .lk_hash      (lk_hash),
    .look_read    (look_read),
    .look_compare (look_compare),
    .look_key     (look_key),
    .look_hash    (look_hash),
    .compare_key  (compare_key),
    .done_valid   (done_valid),
    .done_hit     (done_hit),
    .done_ptr     (done_ptr),
    .done_slot    (done_slot),
    .fill_start   (fill_start),
    .fill_set     (fill_set),
    .fill_key     (fill_key),
    .fill_ptr     (fill_ptr),
    .fill_install (fill_install),
    .fill_cancel  (fill_cancel),
    .ks_ce        (ks_ce),
    .ks_we        (ks_we),
    .ks_addr      (ks_addr),
    .ks_wdata     (ks_wdata),
    .ks_rdata0    (ks_rdata[0]),
    .ks_rdata1    (ks_rdata[1]),
    .flush        (flush),
    .epoch        (epoch),
    .lease        (lease),
    .withdraw     (withdraw),
    .ev_hit       (ev_hit),
    .ev_expired   (ev_expired)
  );

  logic       res_valid;
  logic [5:0] res_slot;
  logic       res_hit;
  logic [7:0] res_ptr;
  logic [3:0] res_tag;
  logic       fres_valid;
  logic [3:0] fres_tag;
  logic [7:0] fres_ptr;

  miss_tracker u_miss_tracker (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .rst_ports_n    (rst_ports_n),
    .phase_a        (phase_a),
    .ports_open     (ports_open),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_hold        (lk_hold),
    .look_read      (look_read),
    .look_compare   (look_compare),
    .look_key       (look_key),
    .look_hash      (look_hash),
    .compare_key    (compare_key),
    .done_valid     (done_valid),
    .done_hit       (done_hit),
    .done_ptr       (done_ptr),
    .done_slot      (done_slot),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_hit        (res_hit),
    .res_ptr        (res_ptr),
    .res_tag        (res_tag),
    .fres_valid     (fres_valid),
    .fres_tag       (fres_tag),
    .fres_ptr       (fres_ptr),
    .fill_start     (fill_start),
    .fill_set       (fill_set),
    .fill_key       (fill_key),
    .fill_ptr       (fill_ptr),
    .fill_install   (fill_install),
    .fill_cancel    (fill_cancel),
    .withdraw       (withdraw),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .ev_miss        (ev_miss),
    .ev_merge       (ev_merge),
    .ev_fill        (ev_fill),
    .ev_fill_drop   (ev_fill_drop),
    .miss_live      (miss_live)
  );

  // COMPLETION
  logic        head_valid;
  logic [5:0]  head_slot;
  logic [7:0]  head_ptr;
  logic [63:0] head_meta;
  logic        head_take;

  cpl_tracker u_cpl_tracker (
    .clk          (clk),
    .rst_n        (rst_main_n),
    .scan_en      (scan_en),
    .alloc_req    (alloc_req),
    .alloc_ok     (alloc_ok),
    .alloc_slot   (alloc_slot),
    .alloc_meta   (alloc_meta),
    .res_valid    (res_valid),
    .res_slot     (res_slot),
    .res_hit      (res_hit),
    .res_ptr      (res_ptr),
    .res_tag      (res_tag),
    .fres_valid   (fres_valid),
    .fres_tag     (fres_tag),
    .fres_ptr     (fres_ptr),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_ptr     (head_ptr),
    .head_meta    (head_meta),
    .head_take    (head_take),
    .ring_count   (ring_count),
    .pkt_released (pkt_released)
  );

  // EGRESS
  logic          hb_rd_en;
  logic [5:0]    hb_rd_slot;
  logic [1023:0] hb_rd_data;
  logic          as_ce;
  logic          as_we;
  logic [7:0]    as_addr;
  logic [511:0]  as_wdata;
  logic [511:0]  as_rdata;

  egress_path #(
    .REWRITE_SLOTS (REWRITE_SLOTS)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .rst_ports_n    (rst_ports_n),
    .phase_a        (phase_a),
    .send_enable    (ports_open),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_ptr       (head_ptr),
    .head_meta      (head_meta),
    .head_take      (head_take),
    .hb_rd_en       (hb_rd_en),
    .hb_rd_slot     (hb_rd_slot),
    .hb_rd_data     (hb_rd_data),
    .as_ce          (as_ce),
    .as_we          (as_we),
    .as_addr        (as_addr),
    .as_wdata       (as_wdata),
    .as_rdata       (as_rdata),
    .commit_req     (commit_req),
    .commit_addr    (commit_addr),
    .commit_data    (commit_data),
    .commit_ack     (commit_ack),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .hdr_out_tlast  (hdr_out_tlast),
    .ev_pkt_out     (ev_pkt_out),
    .scan_en        (scan_en)
  );

  // KEY STORE
  // Way w, macro k holds bits [128k+127:128k] of the way's word.

  sram_256x128 #(
    .INDEX (0)
  ) u_ks_w0_m0 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (ks_ce[0]),
    .we          (ks_we[0]),
    .addr        (ks_addr),
    .wdata       (ks_wdata[127:0]),
    .rdata       (ks_rdata[0][127:0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_256x128 #(
    .INDEX (1)
  ) u_ks_w0_m1 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (ks_ce[0]),
    .we          (ks_we[0]),
    .addr        (ks_addr),
    .wdata       (ks_wdata[255:128]),
    .rdata       (ks_rdata[0][255:128]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_256x128 #(
    .INDEX (2)
  ) u_ks_w0_m2 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (ks_ce[0]),
    .we          (ks_we[0]),
    .addr        (ks_addr),
    .wdata       (ks_wdata[383:256]),
    .rdata       (ks_rdata[0][383:256]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_256x128 #(
    .INDEX (3)
  ) u_ks_w1_m0 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (ks_ce[1]),
    .we          (ks_we[1]),
    .addr        (ks_addr),
    .wdata       (ks_wdata[127:0]),
    .rdata       (ks_rdata[1][127:0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  sram_256x128 #(
    .INDEX (4)
  ) u_ks_w1_m1 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (ks_ce[1]),
    .we          (ks_we[1]),
    .addr        (ks_addr),
    .wdata       (ks_wdata[255:128]),
    .rdata       (ks_rdata[1][255:128]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  sram_256x128 #(
    .INDEX (5)
  ) u_ks_w1_m2 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (ks_ce[1]),
    .we          (ks_we[1]),
    .addr        (ks_addr),
    .wdata       (ks_wdata[383:256]),
    .rdata       (ks_rdata[1][383:256]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  // ACTION STORE

  sram_256x128 #(
    .INDEX (6)
  ) u_as_m0 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (as_ce),
    .we          (as_we),
    .addr        (as_addr),
    .wdata       (as_wdata[127:0]),
    .rdata       (as_rdata[127:0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  sram_256x128 #(
    .INDEX (7)
  ) u_as_m1 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (as_ce),
    .we          (as_we),
    .addr        (as_addr),
    .wdata       (as_wdata[255:128]),
    .rdata       (as_rdata[255:128]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  sram_256x128 #(
    .INDEX (8)
  ) u_as_m2 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (as_ce),
    .we          (as_we),
    .addr        (as_addr),
    .wdata       (as_wdata[383:256]),
    .rdata       (as_rdata[383:256]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  sram_256x128 #(
    .INDEX (9)
  ) u_as_m3 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (as_ce),
    .we          (as_we),
    .addr        (as_addr),
    .wdata       (as_wdata[511:384]),
    .rdata       (as_rdata[511:384]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  // HEADER BUFFER
  // The ingress writes in phase B and the egress reads in phase A, so the
  // port is the OR of the two requests.
  logic       hb_ce;
  logic [5:0] hb_addr;

  assign hb_ce = hb_wr_en | hb_rd_en;
  assign hb_addr = hb_wr_en ? hb_wr_slot : hb_rd_slot;

  sram_64x256 #(
    .INDEX (10)
  ) u_hb_m0 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (hb_ce),
    .we          (hb_wr_en),
    .addr        (hb_addr),
    .wdata       (hb_wr_data[255:0]),
    .rdata       (hb_rd_data[255:0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  sram_64x256 #(
    .INDEX (11)
  ) u_hb_m1 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (hb_ce),
    .we          (hb_wr_en),
    .addr        (hb_addr),
    .wdata       (hb_wr_data[511:256]),
    .rdata       (hb_rd_data[511:256]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

  sram_64x256 #(
    .INDEX (12)
  ) u_hb_m2 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (hb_ce),
    .we          (hb_wr_en),
    .addr        (hb_addr),
    .wdata       (hb_wr_data[767:512]),
    .rdata       (hb_rd_data[767:512]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[12])
  );

  sram_64x256 #(
    .INDEX (13)
  ) u_hb_m3 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .ce          (hb_ce),
    .we          (hb_wr_en),
    .addr        (hb_addr),
    .wdata       (hb_wr_data[1023:768]),
    .rdata       (hb_rd_data[1023:768]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[13])
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_main_n) begin
      assert (!(hb_wr_en && hb_rd_en));
      assert (!(hb_wr_en && phase_a));
      assert (!(hb_rd_en && !phase_a));
    end
  end

endmodule
