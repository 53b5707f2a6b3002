// CRC-32 of the flow key in two stages, key bytes 0 to 19 first.
module flow_hash (
  input  logic         clk,
  input  logic         load,       // capture the key
  input  logic [159:0] key_low,    // key bytes 0 to 19
  input  logic [159:0] key_high,   // key bytes 20 to 39
  output logic [31:0]  hash
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // The CRC is linear in its state and data, so each bit of either stage is
  // the parity of a fixed subset of its inputs. The subsets are worked out
  // here at elaboration, which gives balanced parity trees in synthesis.
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [159:0] data);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 160; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ POLYNOMIAL;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0][159:0] data_masks();
    logic [31:0][159:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 160; i++) begin
      column = advance(32'h0, 160'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int k = 0; k < 32; k++) begin
      column = advance(32'(1) << k, 160'h0);
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] DATA_MASK = data_masks();
  localparam logic [31:0][31:0] STATE_MASK = state_masks();
  localparam logic [31:0] INIT_TERM = advance(32'hFFFFFFFF, 160'h0);

  logic [31:0] partial;    // CRC state after key byte 19
  logic [31:0] high_term;  // what key bytes 20 to 39 add from a zero state

  // STAGE 1
  // Both halves are reduced at load, so the second stage has only the
  // partial state to fold in the cycle that issues the lookup.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < 32; j++) begin
        partial[j] <= ^(key_low & DATA_MASK[j]) ^ INIT_TERM[j];
        high_term[j] <= ^(key_high & DATA_MASK[j]);
      end
    end
  end

  // STAGE 2
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      hash[j] = ~(^(partial & STATE_MASK[j]) ^ high_term[j]);
    end
  end

endmodule
