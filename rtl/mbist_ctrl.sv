// March C- engine that drives the BIST bus shared by the fourteen SRAM wrappers.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_enable,
  output logic       bist_enable_sync,
  output logic       bist_active,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  output logic       bist_check,
  output logic       bist_clear,
  output logic       bist_done
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    LAST_CHECK,
    DONE
  } state_t;

  // START SYNCHRONIZER
  sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_enable),
    .q     (bist_enable_sync)
  );

  // NEXT OPERATION
  // Elements 0 to 5 are: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
  // down r0. The bus registers hold the current operation.
  state_t     state;
  logic [2:0] element;
  logic       active_q;
  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       value_q;
  logic       check_q;
  logic       clear_q;
  logic       done_q;

  logic       going_up;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       finished;
  logic [2:0] element_next;
  logic       we_next;
  logic [7:0] addr_next;
  logic       value_next;

  assign going_up = element < 3'd3;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_address = going_up ? addr_q == 8'hFF : addr_q == 8'h00;

  always_comb begin
    element_next = element;
    we_next = 1'b0;
    addr_next = addr_q;
    value_next = read_value;
    finished = 1'b0;
    if (!we_q && element != 3'd0 && element != 3'd5) begin
      we_next = 1'b1;
      value_next = write_value;
    end else if (!last_address) begin
      we_next = element == 3'd0;
      addr_next = going_up ? addr_q + 8'd1 : addr_q - 8'd1;
    end else if (element == 3'd5) begin
      finished = 1'b1;
    end else begin
      // Each element reads back what the one before it wrote.
      element_next = element + 3'd1;
      addr_next = element >= 3'd2 ? 8'hFF : 8'h00;
      value_next = write_value;
    end
  end

  // SEQUENCE
  // A fall of the enable stops the run at once and releases the macros.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable_sync) begin
      state <= IDLE;
      element <= 3'd0;
      active_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= 8'd0;
      value_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          state <= RUN;
          element <= 3'd0;
          active_q <= 1'b1;
          ce_q <= 1'b1;
          we_q <= 1'b1;
          addr_q <= 8'd0;
          value_q <= 1'b0;
          clear_q <= 1'b1;
        end
        RUN: begin
          clear_q <= 1'b0;
          check_q <= !we_q;
          if (finished) begin
            state <= LAST_CHECK;
            ce_q <= 1'b0;
            we_q <= 1'b0;
          end else begin
            element <= element_next;
            we_q <= we_next;
            addr_q <= addr_next;
            value_q <= value_next;
          end
        end
        LAST_CHECK: begin
          state <= DONE;
          active_q <= 1'b0;
          check_q <= 1'b0;
          done_q <= 1'b1;
        end
        DONE: ;
      endcase
    end
  end

  assign bist_active = active_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_value = value_q;
  assign bist_check = check_q;
  assign bist_clear = clear_q;
  assign bist_done = done_q;

endmodule
