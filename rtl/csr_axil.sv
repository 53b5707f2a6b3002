// AXI4-Lite registers, action-record staging and the main-domain control state.
module csr_axil (
  input  logic         clk_lite,
  input  logic         lite_rst_n,
  input  logic         lite_fast_n,      // lite reset copy that falls at once
  input  logic         clk,
  input  logic         rst_n,
  input  logic         main_fast_n,      // main reset copy that falls at once

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axil_awaddr,    // bits [1:0] ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axil_araddr,    // bits [1:0] ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         ports_open,
  output logic         flush,
  output logic [15:0]  epoch,
  output logic [15:0]  lease,
  output logic         commit_req,
  output logic [7:0]   commit_addr,
  output logic [511:0] commit_data,
  input  logic         commit_ack,
  input  logic         test_active,
  input  logic         ev_hit,
  input  logic         ev_miss,
  input  logic         ev_merge,
  input  logic         ev_fill,
  input  logic         ev_fill_drop,
  input  logic         ev_rx_drop,
  input  logic         ev_pkt_out,
  input  logic         ev_expired,
  input  logic [6:0]   ring_count,
  input  logic         pkt_released,
  input  logic [15:0]  miss_live,
  input  logic         scan_en,
  input  logic [1:0]   rx_pending
);

  localparam logic [31:0] ID_VALUE = 32'h7A1C0100;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Main register codes sent with a request: {counter, word index}.
  localparam logic [3:0]  CODE_CTRL = 4'd1;
  localparam logic [3:0]  CODE_STATUS = 4'd2;
  localparam logic [3:0]  CODE_EPOCH = 4'd3;
  localparam logic [3:0]  CODE_LEASE = 4'd4;
  localparam logic [3:0]  CODE_COMMIT = 4'd5;

  // Signals that cross between the two domains. The clocks are related
  // (clk_lite is clk/2 with common rising edges), so every crossing is a
  // timed path and each side holds its level until the other has seen it.
  logic         request_q;          // lite: access waiting for the main domain
  logic         request_write_q;
  logic [3:0]   request_code_q;
  logic [15:0]  request_data_q;
  logic [1:0]   request_strb_q;
  logic         main_up_q;          // main: out of reset
  logic         main_ack_q;         // main: access done, held until the request falls
  logic [31:0]  main_rdata_q;
  logic         commit_busy_q;      // main: commit handed over, not yet written
  logic [31:0]  stage [16];

  // LITE DOMAIN
  logic start_write;                // engine takes the heads of AW and W
  logic start_read;                 // engine takes the head of AR
  logic main_down;                  // main domain in reset, from the fast copy
  logic lite_stop_q;

  assign main_down = !main_fast_n;

  // STOP AT A LITE RESET
  // The readies fall at once, but the buffers clear only two or three edges
  // later and may meanwhile hold a beat that the master never saw taken.
  // Starts therefore stop from the first edge of the reset.
  always_ff @(posedge clk_lite) begin
    lite_stop_q <= !lite_fast_n;
  end

  // WRITE ADDRESS BUFFER
  // Each request channel buffers two beats. Its ready flop is set from the
  // next count, so it is low exactly while both entries are full.
  logic [1:0]  aw_count;
  logic [1:0]  aw_left;
  logic        aw_ready_q;
  logic        aw_take;
  logic [13:0] aw_head;
  logic [13:0] aw_tail;
  logic        aw_head_error_q;     // main reset seen since the handshake
  logic        aw_tail_error_q;

  assign aw_take = s_axil_awvalid && aw_ready_q;
  assign aw_left = aw_count - {1'b0, start_write};

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      aw_count <= 2'd0;
      aw_ready_q <= 1'b0;
      aw_head <= 14'd0;
      aw_tail <= 14'd0;
      aw_head_error_q <= 1'b0;
      aw_tail_error_q <= 1'b0;
    end else begin
      aw_count <= aw_left + {1'b0, aw_take};
      aw_ready_q <= aw_left + {1'b0, aw_take} != 2'd2;
      aw_head_error_q <= aw_head_error_q || main_down;
      aw_tail_error_q <= aw_tail_error_q || main_down;
      if (start_write && aw_count == 2'd2) begin
        aw_head <= aw_tail;
        aw_head_error_q <= aw_tail_error_q || main_down;
      end
      if (aw_take && aw_left == 2'd0) begin
        aw_head <= s_axil_awaddr[15:2];
        aw_head_error_q <= main_down;
      end
      if (aw_take && aw_left == 2'd1) begin
        aw_tail <= s_axil_awaddr[15:2];
        aw_tail_error_q <= main_down;
      end
    end
  end

  // WRITE DATA BUFFER
  logic [1:0]  w_count;
  logic [1:0]  w_left;
  logic        w_ready_q;
  logic        w_take;
  logic [31:0] w_head_data;
  logic [3:0]  w_head_strb;
  logic [31:0] w_tail_data;
  logic [3:0]  w_tail_strb;

  assign w_take = s_axil_wvalid && w_ready_q;
  assign w_left = w_count - {1'b0, start_write};

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      w_count <= 2'd0;
      w_ready_q <= 1'b0;
      w_head_data <= 32'd0;
      w_head_strb <= 4'd0;
      w_tail_data <= 32'd0;
      w_tail_strb <= 4'd0;
    end else begin
      w_count <= w_left + {1'b0, w_take};
      w_ready_q <= w_left + {1'b0, w_take} != 2'd2;
      if (start_write && w_count == 2'd2) begin
        w_head_data <= w_tail_data;
        w_head_strb <= w_tail_strb;
      end
      if (w_take && w_left == 2'd0) begin
        w_head_data <= s_axil_wdata;
        w_head_strb <= s_axil_wstrb;
      end
      if (w_take && w_left == 2'd1) begin
        w_tail_data <= s_axil_wdata;
        w_tail_strb <= s_axil_wstrb;
      end
    end
  end

  // READ ADDRESS BUFFER
  logic [1:0]  ar_count;
  logic [1:0]  ar_left;
  logic        ar_ready_q;
  logic        ar_take;
  logic [13:0] ar_head;
  logic [13:0] ar_tail;
  logic        ar_head_error_q;
  logic        ar_tail_error_q;

  assign ar_take = s_axil_arvalid && ar_ready_q;
  assign ar_left = ar_count - {1'b0, start_read};

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      ar_count <= 2'd0;
      ar_ready_q <= 1'b0;
      ar_head <= 14'd0;
      ar_tail <= 14'd0;
      ar_head_error_q <= 1'b0;
      ar_tail_error_q <= 1'b0;
    end else begin
      ar_count <= ar_left + {1'b0, ar_take};
      ar_ready_q <= ar_left + {1'b0, ar_take} != 2'd2;
      ar_head_error_q <= ar_head_error_q || main_down;
      ar_tail_error_q <= ar_tail_error_q || main_down;
      if (start_read && ar_count == 2'd2) begin
        ar_head <= ar_tail;
        ar_head_error_q <= ar_tail_error_q || main_down;
      end
      if (ar_take && ar_left == 2'd0) begin
        ar_head <= s_axil_araddr[15:2];
        ar_head_error_q <= main_down;
      end
      if (ar_take && ar_left == 2'd1) begin
        ar_tail <= s_axil_araddr[15:2];
        ar_tail_error_q <= main_down;
      end
    end
  end

  // The readies fall as soon as the lite reset is asserted.
  assign s_axil_awready = aw_ready_q && lite_fast_n;
  assign s_axil_wready = w_ready_q && lite_fast_n;
  assign s_axil_arready = ar_ready_q && lite_fast_n;

  // ADDRESS DECODE
  // Word addresses: 0x00 to 0x1C control, 0x40 to 0x7C staging, 0x100 to
  // 0x11C counters.
  logic write_control;
  logic write_stage;
  logic write_counter;
  logic write_request;
  logic write_main;
  logic read_control;
  logic read_stage;
  logic read_counter;
  logic read_request;
  logic read_main;
  logic [31:0] read_local;

  always_comb begin
    write_control = aw_head[13:3] == 11'h000;
    write_stage = aw_head[13:4] == 10'h001;
    write_counter = aw_head[13:3] == 11'h008;
    write_request = write_control
                    && aw_head[2:0] inside {CODE_CTRL[2:0], CODE_LEASE[2:0], CODE_COMMIT[2:0]};
    write_main = write_request || write_counter
                 || (write_control && aw_head[2:0] inside {CODE_STATUS[2:0], CODE_EPOCH[2:0]});
  end

  always_comb begin
    read_control = ar_head[13:3] == 11'h000;
    read_stage = ar_head[13:4] == 10'h001;
    read_counter = ar_head[13:3] == 11'h008;
    read_request = read_counter
                   || (read_control && ar_head[2:0] inside {CODE_STATUS[2:0], CODE_EPOCH[2:0], CODE_LEASE[2:0]});
    read_main = read_request
                || (read_control && ar_head[2:0] inside {CODE_CTRL[2:0], CODE_COMMIT[2:0]});
    read_local = 32'd0;
    if (read_control && ar_head[2:0] == 3'd0) begin
      read_local = ID_VALUE;
    end else if (read_stage) begin
      read_local = stage[ar_head[3:0]];
    end
  end

  // TRANSACTION ENGINE
  // One access at a time. Reads and writes take turns when both wait. A
  // main access whose address entry or request has seen the main domain in
  // reset, or that is answered while it is in reset, ends with SLVERR. Only
  // an entry that has never seen the reset sends a request.
  logic stage_stale_q;
  logic prefer_read_q;
  logic write_ready;
  logic read_ready;
  logic write_issue;
  logic read_issue;
  logic stage_write;
  logic request_error_q;            // main reset seen while the request is out
  logic bvalid_q;
  logic b_error_q;
  logic rvalid_q;
  logic r_error_q;
  logic [31:0] rdata_q;

  // A new request does not wait for the last acknowledge to fall, because
  // the main domain sees the request drop on the clk edge between two
  // clk_lite edges and clears the acknowledge there.
  assign write_ready = aw_count != 2'd0 && w_count != 2'd0 && !bvalid_q;
  assign read_ready = ar_count != 2'd0 && !rvalid_q;
  assign start_write = !request_q && !stage_stale_q && !lite_stop_q && write_ready
                       && !(read_ready && prefer_read_q);
  assign start_read = !request_q && !stage_stale_q && !lite_stop_q && read_ready
                      && !(write_ready && !prefer_read_q);
  assign write_issue = write_request && main_up_q && !aw_head_error_q;
  assign read_issue = read_request && main_up_q && !ar_head_error_q;
  assign stage_write = start_write && write_stage;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      prefer_read_q <= 1'b0;
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      request_code_q <= 4'd0;
      request_data_q <= 16'd0;
      request_strb_q <= 2'd0;
    end else begin
      if (start_write) begin
        prefer_read_q <= 1'b1;
      end else if (start_read) begin
        prefer_read_q <= 1'b0;
      end

      if (start_write && write_issue) begin
        request_q <= 1'b1;
        request_write_q <= 1'b1;
        request_code_q <= {1'b0, aw_head[2:0]};
        request_data_q <= w_head_data[15:0];
        request_strb_q <= w_head_strb[1:0];
      end else if (start_read && read_issue) begin
        request_q <= 1'b1;
        request_write_q <= 1'b0;
        request_code_q <= {read_counter, ar_head[2:0]};
      end else if (main_ack_q || !main_up_q) begin
        request_q <= 1'b0;
      end
    end
  end

  // REQUEST ERROR
  // An entry taken at the very edge where rst_n is asserted may miss its
  // error bit. Its request leaves at the next lite edge, and the main flops
  // take the reset two or three clk edges after the assertion, no later than
  // the clk edge that would carry the request out, so it has no effect.
  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      request_error_q <= 1'b0;
    end else if (start_write || start_read) begin
      request_error_q <= main_down;
    end else begin
      request_error_q <= request_error_q || main_down;
    end
  end

  // RESPONSES
  // The B and R registers load only when empty, so BREADY and RREADY reach
  // nothing but the valid flops. The error bits also take the fast copy at
  // the response edge, so a reset asserted just before it still counts.
  logic request_done;
  logic write_local;
  logic read_local_done;
  logic request_ok;

  assign request_done = request_q && (main_ack_q || !main_up_q);
  assign write_local = start_write && !write_issue;
  assign read_local_done = start_read && !read_issue;
  assign request_ok = main_ack_q && !request_error_q;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      bvalid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      bvalid_q <= lite_fast_n
                  && (write_local || (request_done && request_write_q) || (bvalid_q && !s_axil_bready));
      if (write_local) begin
        b_error_q <= write_main && (!main_up_q || aw_head_error_q || main_down);
      end else if (request_done && request_write_q) begin
        b_error_q <= !request_ok || main_down;
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      rvalid_q <= 1'b0;
      r_error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      rvalid_q <= lite_fast_n
                  && (read_local_done || (request_done && !request_write_q) || (rvalid_q && !s_axil_rready));
      if (read_local_done) begin
        r_error_q <= read_main && (!main_up_q || ar_head_error_q || main_down);
        rdata_q <= read_main ? 32'd0 : read_local;
      end else if (request_done && !request_write_q) begin
        r_error_q <= !request_ok || main_down;
        rdata_q <= request_ok ? main_rdata_q : 32'd0;
      end
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = b_error_q ? SLVERR : OKAY;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = r_error_q ? SLVERR : OKAY;
  assign s_axil_rdata = rdata_q;

  // STAGING BUFFER
  // A commit that the main domain has taken must write the staged word even
  // if the lite domain is reset meanwhile. The buffer therefore keeps its
  // contents until that commit is written, then clears, and the engine
  // takes no access until then.
  logic stage_clear;

  assign stage_clear = (!lite_rst_n || stage_stale_q) && !commit_busy_q;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      stage_stale_q <= 1'b1;
    end else if (!commit_busy_q) begin
      stage_stale_q <= 1'b0;
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_stage
    logic        stage_enable;
    logic        stage_clock;
    logic [31:0] stage_q;

    assign stage_enable = stage_clear || (stage_write && aw_head[3:0] == word[3:0]);

    clock_gate u_gate (
      .clk         (clk_lite),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (stage_clear) begin
        stage_q <= 32'd0;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (w_head_strb[lane]) begin
            stage_q[8*lane +: 8] <= w_head_data[8*lane +: 8];
          end
        end
      end
    end

    assign stage[word] = stage_q;
    assign commit_data[32*word +: 32] = stage_q;
  end

  // MAIN DOMAIN

  // EVENT AND STATUS INPUTS
  logic [7:0]  events_q;
  logic [6:0]  ring_count_q;
  logic        released_q;
  logic [15:0] miss_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 8'd0;
      ring_count_q <= 7'd0;
      released_q <= 1'b0;
      miss_live_q <= 16'd0;
    end else begin
      events_q <= {ev_expired, ev_pkt_out, ev_rx_drop, ev_fill_drop, ev_fill, ev_merge, ev_miss, ev_hit};
      ring_count_q <= ring_count;
      released_q <= pkt_released;
      miss_live_q <= miss_live;
    end
  end

  // REQUEST HANDSHAKE
  // After its reset the main domain waits for the request to fall before it
  // takes one, so an access that began before the reset is never repeated.
  logic main_idle_q;
  logic main_start;
  logic commit_start;
  logic [31:0] main_rdata;

  assign main_start = main_idle_q && request_q;
  assign commit_start = main_start && request_write_q && request_code_q == CODE_COMMIT && request_strb_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_up_q <= 1'b0;
      main_idle_q <= 1'b0;
      main_ack_q <= 1'b0;
      main_rdata_q <= 32'd0;
      commit_busy_q <= 1'b0;
    end else begin
      main_up_q <= 1'b1;
      if (main_start) begin
        main_idle_q <= 1'b0;
        main_ack_q <= !commit_start;
        commit_busy_q <= commit_start;
        main_rdata_q <= main_rdata;
      end else if (commit_busy_q) begin
        if (commit_ack) begin
          commit_busy_q <= 1'b0;
          main_ack_q <= 1'b1;
        end
      end else if (!request_q) begin
        main_idle_q <= 1'b1;
        main_ack_q <= 1'b0;
      end
    end
  end

  // CONTROL REGISTERS
  logic        control_write;
  logic        lease_write;
  logic        enable_command;
  logic        flush_command;
  logic        advance_command;
  logic        drain_command;
  logic        epoch_wrap;
  logic        tested_q;
  logic        tested_next;
  logic        ports_open_q;
  logic        flush_q;
  logic [15:0] epoch_q;
  logic [15:0] lease_q;
  logic [7:0]  commit_addr_q;

  assign control_write = main_start && request_write_q && request_code_q == CODE_CTRL && request_strb_q[0];
  assign lease_write = main_start && request_write_q && request_code_q == CODE_LEASE;
  assign enable_command = control_write && request_data_q[0];
  assign flush_command = control_write && request_data_q[1];
  assign advance_command = control_write && request_data_q[2];
  assign drain_command = control_write && request_data_q[3];
  assign epoch_wrap = advance_command && epoch_q == 16'hFFFF;
  assign tested_next = tested_q || test_active;

  // The tested flag keeps the ports shut and the valid bits cleared until
  // the next main reset, because scan and BIST overwrite the stores.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tested_q <= 1'b0;
      ports_open_q <= 1'b0;
      flush_q <= 1'b0;
      epoch_q <= 16'd0;
      lease_q <= 16'd0;
      commit_addr_q <= 8'd0;
    end else begin
      tested_q <= tested_next;
      ports_open_q <= !tested_next && (ports_open_q || enable_command);
      flush_q <= tested_next || flush_command || epoch_wrap;
      if (advance_command) begin
        epoch_q <= epoch_q + 16'd1;
      end
      if (epoch_wrap) begin
        lease_q <= 16'd0;
      end else if (lease_write) begin
        if (request_strb_q[0]) begin
          lease_q[7:0] <= request_data_q[7:0];
        end
        if (request_strb_q[1]) begin
          lease_q[15:8] <= request_data_q[15:8];
        end
      end
      if (commit_start) begin
        commit_addr_q <= request_data_q[7:0];
      end
    end
  end

  assign ports_open = ports_open_q;
  assign flush = flush_q;
  assign epoch = epoch_q;
  assign lease = lease_q;
  assign commit_req = commit_busy_q;
  assign commit_addr = commit_addr_q;

  // COUNTERS
  logic [31:0] counter [8];

  // The upper half steps on a registered flag that the lower half is all
  // ones, so no carry runs through 32 bits in one cycle.
  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_q <= 16'd0;
        high_q <= 16'd0;
        low_full_q <= 1'b0;
      end else if (events_q[index]) begin
        low_q <= low_q + 16'd1;
        low_full_q <= low_q == 16'hFFFE;
        if (low_full_q) begin
          high_q <= high_q + 16'd1;
        end
      end
    end

    assign counter[index] = {high_q, low_q};
  end

  // DRAIN
  // The snapshot counts the allocated slots and the complete packets that
  // still wait at the input, sampled in the same cycle. The ring count
  // still includes a slot released in that cycle, so the snapshot leaves it
  // out. Packets are released in arrival order, so the count falls to zero
  // once every packet of the snapshot has read its action record.
  logic [1:0]  rx_pending_q;
  logic [6:0]  drain_count_q;
  logic [15:0] drain_misses_q;
  logic        drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_pending_q <= 2'd0;
      drain_count_q <= 7'd0;
      drain_misses_q <= 16'd0;
    end else begin
      rx_pending_q <= rx_pending;
      if (drain_command) begin
        drain_count_q <= ring_count_q + {5'd0, rx_pending_q} - {6'd0, released_q};
        drain_misses_q <= miss_live_q;
      end else begin
        if (released_q && drain_count_q != 7'd0) begin
          drain_count_q <= drain_count_q - 7'd1;
        end
        drain_misses_q <= drain_misses_q & miss_live_q;
      end
    end
  end

  assign drain_done = drain_count_q == 7'd0 && drain_misses_q == 16'd0;

  // MAIN READ DATA
  always_comb begin
    main_rdata = 32'd0;
    if (request_code_q[3]) begin
      main_rdata = counter[request_code_q[2:0]];
    end else begin
      unique case (request_code_q)
        CODE_STATUS: main_rdata = {28'd0, test_active, drain_done, tested_q, ports_open_q};
        CODE_EPOCH:  main_rdata = {16'd0, epoch_q};
        CODE_LEASE:  main_rdata = {16'd0, lease_q};
        default:     main_rdata = 32'd0;
      endcase
    end
  end

endmodule
