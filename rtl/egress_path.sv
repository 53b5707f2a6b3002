// Back-end datapath from the head slot to the header-out stream.
module egress_path #(
  parameter int REWRITE_SLOTS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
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

  assign head_take = 1'b0;
  assign hb_rd_en = 1'b0;
  assign hb_rd_slot = '0;
  assign as_ce = 1'b0;
  assign as_we = 1'b0;
  assign as_addr = '0;
  assign as_wdata = '0;
  assign commit_ack = 1'b0;
  assign hdr_out_tvalid = 1'b0;
  assign hdr_out_tdata = '0;
  assign hdr_out_tuser = '0;
  assign hdr_out_tlast = 1'b0;
  assign ev_pkt_out = 1'b0;

endmodule
