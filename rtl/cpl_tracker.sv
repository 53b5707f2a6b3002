// In-order completion ring of the 64 packets in flight.
module cpl_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        alloc_req,
  output logic        alloc_ok,
  output logic [5:0]  alloc_slot,
  input  logic [63:0] alloc_meta,

  input  logic        res_valid,
  input  logic [5:0]  res_slot,
  input  logic        res_hit,
  input  logic [7:0]  res_ptr,
  input  logic [3:0]  res_tag,

  input  logic        fres_valid,
  input  logic [3:0]  fres_tag,
  input  logic [7:0]  fres_ptr,

  output logic        head_valid,
  output logic [5:0]  head_slot,
  output logic [7:0]  head_ptr,
  output logic [63:0] head_meta,
  input  logic        head_take,

  output logic [6:0]  ring_count,
  output logic        pkt_released
);

  typedef enum logic [1:0] {
    SLOT_FREE   = 2'd0,
    SLOT_LOOKUP = 2'd1,   // allocated, lookup not resolved
    SLOT_WAIT   = 2'd2,   // waiting on a miss entry
    SLOT_READY  = 2'd3    // action pointer known
  } slot_state_t;

  slot_state_t slot_state [64];
  logic [7:0]  slot_ptr [64];
  logic [3:0]  slot_tag [64];
  logic [63:0] slot_meta [64];

  logic [5:0]  tail;
  logic [5:0]  next_head;   // oldest slot not yet in the head register
  logic [6:0]  count;

  // RING POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      count <= '0;
    end else begin
      if (alloc_req) begin
        tail <= tail + 6'd1;
      end
      case ({alloc_req, head_take})
        2'b10: count <= count + 7'd1;
        2'b01: count <= count - 7'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ok <= 1'b0;
    end else begin
      alloc_ok <= (count + {6'd0, alloc_req}) < 7'd64;
    end
  end

  assign alloc_slot = tail;
  assign ring_count = count;
  assign pkt_released = head_take;

  // SLOT STATE
  logic [63:0] fill_match;
  logic [63:0] slot_loaded;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      fill_match[i] = fres_valid & (slot_state[i] == SLOT_WAIT) & (slot_tag[i] == fres_tag);
      slot_loaded[i] = alloc_req & (tail == i[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        slot_state[i] <= SLOT_FREE;
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (alloc_req && tail == i[5:0]) begin
          slot_state[i] <= SLOT_LOOKUP;
        end else if (res_valid && res_slot == i[5:0]) begin
          slot_state[i] <= res_hit ? SLOT_READY : SLOT_WAIT;
        end else if (fill_match[i]) begin
          slot_state[i] <= SLOT_READY;
        end else if (head_take && head_slot == i[5:0]) begin
          slot_state[i] <= SLOT_FREE;
        end
      end
    end
  end

  // SLOT BANKS
  // Each slot's metadata is written once, at allocation, and its pointer and
  // tag once or twice per packet, so both banks run on gated clocks instead
  // of holding through feedback muxes. A fill writes its own tag back.
  for (genvar i = 0; i < 64; i++) begin : g_slot
    logic        meta_clk;
    logic        result_clk;
    logic        result_here;
    logic [63:0] meta_q;
    logic [7:0]  ptr_q;
    logic [3:0]  tag_q;

    assign result_here = res_valid & (res_slot == 6'(i));

    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (slot_loaded[i]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_here | fill_match[i]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta_q <= alloc_meta;
    end

    always_ff @(posedge result_clk) begin
      ptr_q <= result_here ? res_ptr : fres_ptr;
      tag_q <= result_here ? res_tag : fres_tag;
    end

    assign slot_meta[i] = meta_q;
    assign slot_ptr[i] = ptr_q;
    assign slot_tag[i] = tag_q;
  end

  // HEAD REGISTER
  // A lookup hit on the next head slot is taken straight into the head
  // register, which saves the two cycles of a phase-aligned release.
  logic       head_free;
  logic       bypass;
  logic       head_load;

  assign head_free = ~head_valid | head_take;
  assign bypass = res_valid & res_hit & (res_slot == next_head);
  assign head_load = head_free & ((slot_state[next_head] == SLOT_READY) | bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_head <= '0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        next_head <= next_head + 6'd1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_slot <= next_head;
      head_ptr <= bypass ? res_ptr : slot_ptr[next_head];
      head_meta <= slot_meta[next_head];
    end
  end

endmodule
