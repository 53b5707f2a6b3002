// Takes the head packet and reads its window and action record; slots CSR commits in between.
module action_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          phase_a,
  input  logic          send_enable,
  input  logic          capture_busy,
  input  logic          head_valid,
  input  logic [5:0]    head_slot,
  input  logic [7:0]    head_ptr,
  input  logic [63:0]   head_meta,
  output logic          head_take,
  output logic          hb_rd_en,
  output logic [5:0]    hb_rd_slot,
  output logic          as_ce,
  output logic          as_we,
  output logic [7:0]    as_addr,
  output logic [511:0]  as_wdata,
  input  logic          commit_req,
  input  logic [7:0]    commit_addr,
  input  logic [511:0]  commit_data,
  output logic          commit_ack,
  output logic          fetch_valid,
  output logic [63:0]   fetch_meta,
  input  logic          scan_en
);

  // HEAD SELECT
  // Decisions fall in phase B, so that the header-buffer read and the word 0 read
  // land in phase A. A commit takes the whole next pair and skips one head. No
  // head is taken while the reset is asserted, since the slot would be lost.
  logic commit_start;
  logic commit_busy;
  logic commit_pending;

  assign commit_start = ~phase_a & commit_req & ~commit_busy;
  assign head_take = rst_n & ~phase_a & head_valid & send_enable & ~capture_busy & ~commit_start;

  // READ AND WRITE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_rd_en <= 1'b0;
      hb_rd_slot <= '0;
      as_ce <= 1'b0;
      as_we <= 1'b0;
      as_addr <= '0;
      fetch_valid <= 1'b0;
      commit_busy <= 1'b0;
      commit_pending <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      hb_rd_en <= head_take;
      as_ce <= head_take | hb_rd_en | commit_pending;
      as_we <= commit_pending;
      fetch_valid <= hb_rd_en;
      commit_pending <= commit_start;
      commit_ack <= as_we;
      if (head_take) begin
        hb_rd_slot <= head_slot;
      end
      if (head_take) begin
        as_addr <= head_ptr;
      end else if (hb_rd_en) begin
        as_addr <= as_addr + 8'd1;
      end else if (commit_pending) begin
        as_addr <= commit_addr;
      end
      if (commit_start) begin
        commit_busy <= 1'b1;
      end else if (!commit_req) begin
        commit_busy <= 1'b0;
      end
    end
  end

  // The staged word is held by its source from the request until the acknowledge.
  assign as_wdata = commit_data;

  // METADATA
  logic meta_clk;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    fetch_meta <= head_meta;
  end

endmodule
