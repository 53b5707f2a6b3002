module talc_fcap_tb;
  import talc_ref_pkg::*;
  import talc_stim_pkg::*;

  localparam int SLOTS_IN_USE = talc_pkg::REWRITE_SLOTS;
  localparam longint NEVER = 64'h0FFF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_lite = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic trst_n = 1'b0;
  real period_ns = 0.943;
  realtime clk_high = 0.471;
  realtime clk_low = 0.472;
  bit tck_run = 1'b1;
  bit lite_rising = 1'b0;  // this clk edge is also a clk_lite rising edge
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low);
      lite_rising = !clk_lite;
      clk = 1'b1;
      clk_lite = ~clk_lite;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // The TAP clock runs at 20 ns, started off the main clock's grid.
  initial begin
    #(3.3);
    forever begin
      if (tck_run)
        tck = 1'b1;
      #(10.0);
      tck = 1'b0;
      #(10.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PORTS
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic hdr_in_tvalid = 1'b0;
  wire hdr_in_tready;
  logic [511:0] hdr_in_tdata = '0;
  logic [383:0] hdr_in_tuser = '0;
  logic hdr_in_tlast = 1'b0;
  wire hdr_out_tvalid;
  logic hdr_out_tready = 1'b0;
  wire [511:0] hdr_out_tdata;
  wire [71:0] hdr_out_tuser;
  wire hdr_out_tlast;
  wire miss_req_valid;
  logic miss_req_ready = 1'b0;
  wire [383:0] miss_req_data;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [383:0] fill_data = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  talc_fcap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_lite       (clk_lite),
    .lite_rst_n     (lite_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_in_tlast   (hdr_in_tlast),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .hdr_out_tlast  (hdr_out_tlast),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // MODEL AND VERDICT
  talc_ref_model model;
  talc_stimulus stim;
  string test_name = "workload";
  int seed = 1;
  int bench_errors = 0;
  bit checks_on = 1'b0;
  longint watchdog_cycles = 400000;

  task automatic fail(input string reason);
    bench_errors++;
    if (bench_errors <= 200)
      $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(SLOTS_IN_USE);
    stim = new(model, seed, SLOTS_IN_USE);
    void'($value$plusargs("trace_flow=%d", model.trace_flow));
  end

  // RESET STATE SEEN BY THE CHECKS
  bit ports_closed = 1'b1;       // header-in and fill must refuse every beat
  longint main_reset_start_cycle = -1000;
  realtime main_reset_times [$];  // every assertion of rst_n
  longint main_release_cycle = -1000;
  int main_reset_edges = 0;
  int lite_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      main_reset_edges <= main_reset_edges + 1;
    else
      main_reset_edges <= 0;
    if (!lite_rst_n)
      lite_reset_edges <= lite_reset_edges + 1;
    else
      lite_reset_edges <= 0;
  end

  // Ports during a reset
  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n) begin
        if (hdr_in_tready !== 1'b0)
          fail("hdr_in_tready high during rst_n");
        if (fill_ready !== 1'b0)
          fail("fill_ready high during rst_n");
        if (main_reset_edges >= 1 && (hdr_out_tvalid !== 1'b0 || miss_req_valid !== 1'b0))
          fail("output valid high after the first edge of rst_n");
      end
      if (!lite_rst_n) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("AXI4-Lite ready high during lite_rst_n");
        if (lite_reset_edges >= 2 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
          fail("AXI4-Lite response valid during lite_rst_n");
      end
    end
  end

  // Outputs between clock edges
  // Every output except the ready outputs, tdo and scan_out comes from a
  // flop, so it may change only at a rising edge of clk (clk_lite rises
  // with it).
  realtime clk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(hdr_out_tvalid or hdr_out_tdata or hdr_out_tuser or hdr_out_tlast or miss_req_valid or miss_req_data)
    if (checks_on && $realtime != clk_edge_time)
      fail($sformatf("header-out or miss-request output changed %0.3f ns after the clk edge, hdr_out_tvalid %b miss_req_valid %b",
                     $realtime - clk_edge_time, hdr_out_tvalid, miss_req_valid));

  always @(s_axil_bvalid or s_axil_bresp or s_axil_rvalid or s_axil_rdata or s_axil_rresp)
    if (checks_on && $realtime != clk_edge_time)
      fail($sformatf("AXI4-Lite response output changed %0.3f ns after the clk edge", $realtime - clk_edge_time));

  // HEADER-IN DRIVER AND MONITOR
  typedef struct {
    logic [511:0] data;
    logic [383:0] user;
    logic last;
    int flow;
    int gap;
    longint start;
  } in_beat_t;

  in_beat_t in_queue [$];
  in_beat_t in_current;
  bit in_busy = 1'b0;
  int in_wait = -1;
  int in_beat_gap_max = 0;

  bit rx_held = 1'b0;
  logic [511:0] rx_held_data;
  logic [383:0] rx_held_user;
  longint rx_held_cycle = 0;
  int rx_held_flow = -1;
  longint packets_accepted = 0;
  longint first_beat_cycle [int];

  task automatic header_in_accepted();
    if (ports_closed)
      fail("hdr_in accepted a beat while the port must be closed");
    if (!hdr_in_tlast) begin
      if (rx_held)
        model.rx_drop();
      rx_held = 1'b1;
      rx_held_data = hdr_in_tdata;
      rx_held_user = hdr_in_tuser;
      rx_held_cycle = cycle;
      rx_held_flow = in_current.flow;
      first_beat_cycle[in_current.flow] = cycle;
    end else if (rx_held) begin
      model.now = cycle;
      model.register_packet(rx_held_flow, {hdr_in_tdata, rx_held_data}, rx_held_user[383:320], rx_held_cycle);
      rx_held = 1'b0;
      packets_accepted++;
    end else begin
      model.rx_drop();
    end
  endtask

  always @(posedge clk) begin
    if (checks_on && hdr_in_tvalid && hdr_in_tready === 1'b1) begin
      header_in_accepted();
      in_busy = 1'b0;
      hdr_in_tvalid <= 1'b0;
    end
    if (!in_busy && in_queue.size() > 0) begin
      if (in_wait < 0)
        in_wait = in_queue[0].gap;
      if (in_wait > 0) begin
        in_wait--;
      end else if (in_queue[0].start <= cycle + 1) begin
        in_current = in_queue.pop_front();
        in_wait = -1;
        in_busy = 1'b1;
        hdr_in_tvalid <= 1'b1;
        hdr_in_tdata <= in_current.data;
        hdr_in_tuser <= in_current.user;
        hdr_in_tlast <= in_current.last;
      end
    end
  end

  // Input rate
  bit rate_watch = 1'b0;
  int rate_stalls = 0;
  longint rate_first = -1;
  longint rate_last = -1;

  always @(posedge clk)
    if (rate_watch && checks_on && hdr_in_tvalid) begin
      if (hdr_in_tready === 1'b1) begin
        if (rate_first < 0)
          rate_first = cycle;
        rate_last = cycle;
      end else if (!ports_closed) begin
        rate_stalls++;
      end
    end

  // HEADER-OUT SINK AND MONITOR
  int out_ready_percent = 100;
  bit record_out_times = 1'b0;
  realtime out_times [$];

  bit beat1_due = 1'b0;

  always @(posedge clk) begin
    // Beat 1 right after beat 0
    if (checks_on && beat1_due && rst_n && hdr_out_tvalid !== 1'b1)
      fail("hdr_out beat 1 not valid in the cycle after beat 0");
    beat1_due = checks_on && rst_n && hdr_out_tvalid === 1'b1 && hdr_out_tready && hdr_out_tlast === 1'b0;
    if (checks_on && hdr_out_tvalid === 1'b1 && hdr_out_tready) begin
      model.now = cycle;
      model.out_beat(hdr_out_tdata, hdr_out_tuser, hdr_out_tlast, cycle);
      if (record_out_times && hdr_out_tlast)
        out_times.push_back($realtime);
    end
    hdr_out_tready <= out_ready_percent >= 100 ? 1'b1 : stim.chance(RNG_OUT_READY, out_ready_percent);
  end

  // FLOW-TABLE MANAGER: MISS SINK AND FILL DRIVER
  typedef struct {
    logic [3:0] tag;
    int flow;
    key_t key;
    logic [31:0] hash;
    int ptr;           // -1: the flow's current pointer
    bit install;
    longint due;
  } answer_t;

  answer_t answer_queue [$];
  answer_t fill_current;
  bit fill_busy = 1'b0;
  int miss_ready_percent = 100;
  int answer_delay_min = 4;
  int answer_delay_max = 20;
  bit answers_held = 1'b0;
  longint requests_seen = 0;
  longint fills_sent = 0;
  longint fill_accept_cycle [int];
  longint request_cycle [int];

  always @(posedge clk) begin
    if (checks_on && miss_req_valid === 1'b1 && miss_req_ready) begin
      int f;
      model.now = cycle;
      f = model.miss_request(miss_req_data, rst_n);
      requests_seen++;
      if (f >= 0) begin
        answer_t answer;
        answer.tag = miss_req_data[355:352];
        answer.flow = f;
        answer.key = miss_req_data[319:0];
        answer.hash = miss_req_data[351:320];
        answer.ptr = -1;
        answer.install = model.flows[f].install;
        answer.due = answers_held ? NEVER : cycle + 64'(stim.random_range(RNG_FILL_DELAY, answer_delay_min, answer_delay_max));
        answer_queue.push_back(answer);
        request_cycle[f] = cycle;
      end
    end
    miss_req_ready <= miss_ready_percent >= 100 ? 1'b1 : stim.chance(RNG_MISS_READY, miss_ready_percent);
  end

  function automatic logic [383:0] fill_word(input answer_t answer);
    logic [383:0] word;
    word = '0;
    word[319:0] = answer.key;
    word[351:320] = answer.hash;
    word[359:352] = 8'(answer.ptr >= 0 ? answer.ptr : model.flows[answer.flow].ptr);
    word[360] = answer.install;
    word[364:361] = answer.tag;
    word[383:365] = 19'(stim.random32(RNG_FILL_SPARE));
    return word;
  endfunction

  always @(posedge clk) begin
    if (checks_on && fill_valid && fill_ready === 1'b1) begin
      if (ports_closed)
        fail("fill accepted while the port must be closed");
      model.now = cycle;
      model.fill_accepted(fill_data);
      fill_accept_cycle[fill_current.flow] = cycle;
      fills_sent++;
      fill_busy = 1'b0;
      fill_valid <= 1'b0;
    end
    if (!fill_busy) begin
      int pick;
      pick = -1;
      foreach (answer_queue[i])
        if (answer_queue[i].due <= cycle + 1 && (pick < 0 || answer_queue[i].due < answer_queue[pick].due))
          pick = i;
      if (pick >= 0) begin
        fill_current = answer_queue[pick];
        answer_queue.delete(pick);
        fill_busy = 1'b1;
        fill_valid <= 1'b1;
        fill_data <= fill_word(fill_current);
      end
    end
  end

  // Held answers
  function automatic int release_answer(input int f, input longint due);
    int count;
    count = 0;
    foreach (answer_queue[i])
      if (answer_queue[i].flow == f) begin
        answer_queue[i].due = due;
        count++;
      end
    return count;
  endfunction

  function automatic void release_all_answers(input longint due);
    foreach (answer_queue[i])
      if (answer_queue[i].due == NEVER)
        answer_queue[i].due = due;
  endfunction

  function automatic int held_answers();
    int count;
    count = 0;
    foreach (answer_queue[i])
      if (answer_queue[i].due == NEVER)
        count++;
    return count;
  endfunction

  // AXI4-LITE MASTER
  // A request wakes the master at once, so that an access can start in the
  // first cycle after a reset.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axil_request_t;

  axil_request_t axil_requests [$];
  longint axil_requested = 0;
  longint axil_completed = 0;
  logic [1:0] axil_resp [longint];
  logic [31:0] axil_data [longint];
  event axil_kick;
  bit axil_active = 1'b0;
  bit axil_held = 1'b0;  // a test drives the port itself
  int axil_ready_percent = 100;
  int axil_w_delay_max = 0;
  int axil_w_delay_fixed = -1;
  bit lite_abort = 1'b0;

  // A domain leaves reset at the fourth rising edge of its clock after the
  // release. An edge that samples the cycle count c is the (c - release + 1)th
  // after the release, so the first three are still in reset and the fourth
  // may see either side.
  localparam int RESET_EXIT_EDGES = 4;

  function automatic bit main_in_reset(input longint address_cycle, input bit reset_at_address);
    return reset_at_address
           || (address_cycle >= main_release_cycle && address_cycle < main_release_cycle + RESET_EXIT_EDGES - 1);
  endfunction

  // A main-domain access answers SLVERR when its address handshake comes in
  // a main reset, and may do so just after one or when a reset starts
  // before its response.
  function automatic bit okay_forbidden(input longint address_cycle, input bit reset_at_address);
    return main_in_reset(address_cycle, reset_at_address);
  endfunction

  function automatic bit slverr_allowed(input longint address_cycle, input bit reset_at_address);
    return reset_at_address || !rst_n || main_reset_start_cycle >= address_cycle
           || (address_cycle >= main_release_cycle && address_cycle <= main_release_cycle + RESET_EXIT_EDGES + 4);
  endfunction

  task automatic write_effect_start(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] a;
    a = {address[15:2], 2'b00};
    model.now = cycle;
    if (model.trace_flow >= 0 && model.is_main(a))
      $display("cycle %0d: write of %08h to %04h", cycle, data, a);
    if (a == REG_CTRL) begin
      if (data[0] && !model.tested)
        ports_closed = 1'b0;
      if (data[1] || data[2])
        model.withdrawal_started(data[1] || model.epoch == 65535);
    end else if (a == REG_LEASE) begin
      foreach (model.flows[i])
        if (model.flows[i].state == FLOW_CACHED && model.flows[i].age < int'(data[15:0]))
          model.flows[i].state = FLOW_UNKNOWN;
    end
  endtask

  // Cycles of the last FLUSH or EPOCH_ADVANCE write
  longint withdraw_start_cycle = -1000;
  longint withdraw_handshake_cycle = -1000;
  longint withdraw_response_cycle = -1000;

  task automatic write_effect_done(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input logic [1:0] resp, input longint address_cycle, input bit reset_at_address,
                                   input longint handshake);
    logic [15:0] a;
    a = {address[15:2], 2'b00};
    model.now = cycle;
    if (resp === RESP_SLVERR && model.is_main(a) && slverr_allowed(address_cycle, reset_at_address)) begin
      if (a == REG_CTRL && data[0])
        ports_closed = 1'b1;
      // The word is old or new after a commit that met a main reset.
      if (a == REG_COMMIT && !reset_at_address) begin
        model.action_known[int'(data[7:0])] = 1'b0;
      end
      return;
    end
    if (resp !== RESP_OKAY) begin
      fail($sformatf("write of %08h to %04h answered %02b", data, address, resp));
      return;
    end
    if (model.is_main(a) && okay_forbidden(address_cycle, reset_at_address))
      fail($sformatf("write to %04h answered OKAY though its address came in a main reset", address));
    if (a == REG_CTRL) begin
      if (data[1])
        model.cache_cleared(handshake);
      if (data[2])
        model.epoch_advanced(handshake);
    end else if (a == REG_LEASE) begin
      model.lease = int'(data[15:0]);
      foreach (model.flows[i])
        if (model.flows[i].state != FLOW_UNCACHED) begin
          if (model.flows[i].age < 0)
            model.flows[i].state = FLOW_UNKNOWN;
          else if (model.flows[i].age < model.lease)
            model.flows[i].state = FLOW_STALE;
        end
    end else if (a == REG_COMMIT) begin
      model.commit_done(int'(data[7:0]));
    end else if (a >= REG_STAGE0 && a < REG_STAGE0 + 16'h40) begin
      model.stage_write(int'((a - REG_STAGE0) >> 2), data, strobe);
    end
  endtask

  // Inputs change a little after the edge that sampled them, so that no
  // process on that edge sees the new value.
  localparam realtime DRIVE_DELAY = 0.1;

  task automatic axil_write_transfer(input axil_request_t request, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int w_delay;
    longint started;
    longint address_cycle;
    longint data_cycle;
    longint handshake;
    longint response_cycle;
    bit reset_at_address;
    bit withdrawal;
    resp = 2'bxx;
    w_delay = axil_w_delay_max > 0 ? stim.random_range(RNG_LITE, 0, axil_w_delay_max) : 0;
    if (axil_w_delay_fixed >= 0)
      w_delay = axil_w_delay_fixed;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = request.address;
    if (w_delay == 0) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = request.data;
      s_axil_wstrb = request.strobe;
    end
    started = cycle;
    write_effect_start(request.address, request.data);
    address_done = 1'b0;
    data_done = 1'b0;
    lite_abort = 1'b0;
    address_cycle = 0;
    data_cycle = 0;
    response_cycle = 0;
    reset_at_address = 1'b0;
    withdrawal = {request.address[15:2], 2'b00} == REG_CTRL && (request.data[1] || request.data[2]);
    while (!(address_done && data_done) && !lite_abort) begin
      @(posedge clk_lite);
      if (!lite_rst_n) begin
        lite_abort = 1'b1;
      end else begin
        bit address_taken;
        bit data_taken;
        address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
        data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
        if (address_taken) begin
          address_cycle = cycle;
          reset_at_address = !rst_n;
        end
        if (data_taken)
          data_cycle = cycle;
        #(DRIVE_DELAY);
        if (address_taken) begin
          address_done = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (data_taken) begin
          data_done = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (w_delay > 0) begin
          w_delay--;
          if (w_delay == 0) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata = request.data;
            s_axil_wstrb = request.strobe;
          end
        end
      end
    end
    while (!lite_abort) begin
      s_axil_bready = axil_ready_percent >= 100 ? 1'b1 : stim.chance(RNG_LITE, axil_ready_percent);
      @(posedge clk_lite);
      if (!lite_rst_n) begin
        lite_abort = 1'b1;
      end else if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        resp = s_axil_bresp;
        response_cycle = cycle;
        #(DRIVE_DELAY);
        break;
      end else begin
        #(DRIVE_DELAY);
      end
    end
    if (lite_abort)
      #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    handshake = address_cycle > data_cycle ? address_cycle : data_cycle;
    if (!lite_abort)
      write_effect_done(request.address, request.data, request.strobe, resp, address_cycle, reset_at_address,
                        handshake);
    if (withdrawal) begin
      model.withdrawal_ended();
      withdraw_start_cycle = started;
      withdraw_handshake_cycle = handshake;
      withdraw_response_cycle = response_cycle;
    end
  endtask

  task automatic axil_read_transfer(input axil_request_t request, output logic [31:0] data, output logic [1:0] resp);
    longint address_cycle;
    bit reset_at_address;
    resp = 2'bxx;
    data = 'x;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = request.address;
    address_cycle = 0;
    reset_at_address = 1'b0;
    lite_abort = 1'b0;
    while (!lite_abort) begin
      @(posedge clk_lite);
      if (!lite_rst_n) begin
        lite_abort = 1'b1;
      end else if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_cycle = cycle;
        reset_at_address = !rst_n;
        #(DRIVE_DELAY);
        s_axil_arvalid = 1'b0;
        break;
      end
    end
    while (!lite_abort) begin
      s_axil_rready = axil_ready_percent >= 100 ? 1'b1 : stim.chance(RNG_LITE, axil_ready_percent);
      @(posedge clk_lite);
      if (!lite_rst_n) begin
        lite_abort = 1'b1;
      end else if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        resp = s_axil_rresp;
        data = s_axil_rdata;
        #(DRIVE_DELAY);
        break;
      end else begin
        #(DRIVE_DELAY);
      end
    end
    if (lite_abort)
      #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!lite_abort) begin
      model.now = cycle;
      if (model.is_main(request.address) && resp === RESP_OKAY && okay_forbidden(address_cycle, reset_at_address))
        fail($sformatf("read of %04h answered OKAY though its address came in a main reset", request.address));
      model.read_check(request.address, data, resp, slverr_allowed(address_cycle, reset_at_address));
    end
  endtask

  initial begin
    forever begin
      axil_request_t request;
      logic [1:0] resp;
      logic [31:0] data;
      while (axil_requests.size() == 0 || !lite_rst_n || axil_held)
        @(posedge clk_lite or axil_kick);
      #(DRIVE_DELAY);
      request = axil_requests.pop_front();
      axil_active = 1'b1;
      data = '0;
      if (request.write)
        axil_write_transfer(request, resp);
      else
        axil_read_transfer(request, data, resp);
      axil_resp[axil_completed] = resp;
      axil_data[axil_completed] = data;
      axil_completed++;
      axil_active = 1'b0;
    end
  end

  task automatic axil_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] resp);
    axil_request_t request;
    longint id;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    id = axil_requested;
    axil_requested++;
    axil_requests.push_back(request);
    -> axil_kick;
    while (axil_completed <= id)
      @(posedge clk_lite);
    resp = axil_resp[id];
    read_data = axil_data[id];
  endtask

  task automatic axil_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] resp);
    logic [31:0] unused;
    axil_request(1'b1, address, data, strobe, unused, resp);
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    axil_request(1'b1, address, data, 4'hF, unused, resp);
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    axil_request(1'b0, address, 32'd0, 4'h0, data, resp);
  endtask

  function automatic bit axil_idle();
    return axil_requests.size() == 0 && !axil_active;
  endfunction

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axil_write(address, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %08h to %04h answered %02b", data, address, resp));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(address, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %04h answered %02b", address, resp));
  endtask

  task automatic enable_ports();
    logic [1:0] resp;
    for (int attempt = 0; attempt < 40; attempt++) begin
      axil_write(REG_CTRL, 32'h1, resp);
      if (resp === RESP_OKAY)
        return;
      repeat (4) @(posedge clk);
    end
    fail("CTRL.ENABLE never answered OKAY");
  endtask

  // AXI4-LITE PORT ACCESSES
  // Tests that need several accesses outstanding, or AW and W apart, drive
  // the channels themselves with axil_held set. Each response is logged
  // with the clk edge that offered it.
  typedef struct {
    realtime offered;
    logic [1:0] resp;
    logic [31:0] data;
  } port_response_t;

  typedef struct {
    realtime handshake;
    bit in_reset;
    bit exit_edge;  // taken at the edge where the domain leaves reset
  } port_address_t;

  port_response_t b_log [$];
  port_response_t r_log [$];
  realtime b_offered = -1.0;
  realtime r_offered = -1.0;
  realtime previous_clk_edge = 0.0;

  always @(posedge clk) begin
    if (s_axil_bvalid === 1'b1 && b_offered < 0.0)
      b_offered = previous_clk_edge;
    if (s_axil_rvalid === 1'b1 && r_offered < 0.0)
      r_offered = previous_clk_edge;
    if (lite_rising && axil_held) begin
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        b_log.push_back('{b_offered, s_axil_bresp, 32'd0});
        b_offered = -1.0;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        r_log.push_back('{r_offered, s_axil_rresp, s_axil_rdata});
        r_offered = -1.0;
      end
    end
    if (!s_axil_bvalid)
      b_offered = -1.0;
    if (!s_axil_rvalid)
      r_offered = -1.0;
    previous_clk_edge = $realtime;
  end

  // Each task offers its channel at once and returns DRIVE_DELAY after the
  // handshake, so a caller starts DRIVE_DELAY after a clk_lite edge.
  task automatic port_aw(input logic [15:0] address, output port_address_t taken);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    do
      @(posedge clk_lite);
    while (s_axil_awready !== 1'b1);
    taken.handshake = $realtime;
    taken.in_reset = main_in_reset(cycle, !rst_n);
    taken.exit_edge = rst_n && cycle == main_release_cycle + RESET_EXIT_EDGES - 1;
    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
  endtask

  task automatic port_w(input logic [31:0] data);
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do
      @(posedge clk_lite);
    while (s_axil_wready !== 1'b1);
    #(DRIVE_DELAY);
    s_axil_wvalid = 1'b0;
  endtask

  task automatic port_ar(input logic [15:0] address, output port_address_t taken);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do
      @(posedge clk_lite);
    while (s_axil_arready !== 1'b1);
    taken.handshake = $realtime;
    taken.in_reset = main_in_reset(cycle, !rst_n);
    taken.exit_edge = rst_n && cycle == main_release_cycle + RESET_EXIT_EDGES - 1;
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
  endtask

  // Next response, with ready held low for a number of clk_lite edges
  task automatic port_b(input int hold, output port_response_t response);
    int count;
    count = b_log.size();
    s_axil_bready = 1'b0;
    repeat (hold) @(posedge clk_lite);
    #(DRIVE_DELAY);
    s_axil_bready = 1'b1;
    while (b_log.size() == count)
      @(posedge clk_lite);
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
    response = b_log[count];
  endtask

  task automatic port_r(input int hold, output port_response_t response);
    int count;
    count = r_log.size();
    s_axil_rready = 1'b0;
    repeat (hold) @(posedge clk_lite);
    #(DRIVE_DELAY);
    s_axil_rready = 1'b1;
    while (r_log.size() == count)
      @(posedge clk_lite);
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
    response = r_log[count];
  endtask

  // SLVERR is due when the address handshake came in a main reset or a
  // reset started after it and before the response was offered. OKAY is
  // due otherwise, except at the edge where the domain leaves reset.
  function automatic bit reset_met(input port_address_t taken, input port_response_t response);
    foreach (main_reset_times[i])
      if (main_reset_times[i] > taken.handshake && main_reset_times[i] < response.offered)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic judge_main_access(input string access, input port_address_t taken, input port_response_t response);
    bit due;
    due = taken.in_reset || reset_met(taken, response);
    $display("%s: address at %0.3f ns (in reset %b), response %02b offered at %0.3f ns", access, taken.handshake,
             taken.in_reset, response.resp, response.offered);
    if (due && response.resp !== RESP_SLVERR)
      fail($sformatf("%s answered %02b, SLVERR due (address handshake in a main reset %b, reset before the response %b)",
                     access, response.resp, taken.in_reset, reset_met(taken, response)));
    if (!due && !taken.exit_edge && response.resp !== RESP_OKAY)
      fail($sformatf("%s answered %02b with no main reset around it", access, response.resp));
  endtask

  task automatic port_mode(input bit on);
    if (on) begin
      while (!axil_idle())
        @(posedge clk_lite);
      axil_held = 1'b1;
      @(posedge clk_lite);
      #(DRIVE_DELAY);
    end else begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      axil_held = 1'b0;
    end
  endtask

  // TAP DRIVER
  // TDO is sampled on the falling edge of tck, half a cycle after the rising
  // edge that launched it.
  localparam int TAP_IDLE = 0;
  localparam int TAP_IR = 1;
  localparam int TAP_DR = 2;
  localparam int TAP_RESET = 3;
  localparam int TAP_STEP = 4;

  typedef struct {
    int kind;
    logic [63:0] data;
    int length;
    bit lock;
  } tap_request_t;

  tap_request_t tap_requests [$];
  longint tap_requested = 0;
  longint tap_completed = 0;
  logic [63:0] tap_result [longint];
  event tap_kick;
  logic [3:0] tap_instruction = 4'h1;
  longint tap_update_cycle = 0;
  bit tap_abort = 1'b0;
  bit tap_stop_in_update = 1'b0;  // stop tck low after the falling edge in Update-IR

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    if (tap_abort) begin
      tdo_value = 1'bx;
      return;
    end
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  // Step with tdo low
  task automatic tap_quiet(input logic tms_value);
    logic tdo_value;
    tap_step(tms_value, 1'b0, tdo_value);
    if (!tap_abort && tdo_value !== 1'b0)
      fail($sformatf("tdo %b outside Shift-IR and Shift-DR", tdo_value));
  endtask

  // SCAN_MODE and MBIST_RUN lock the ports. Packets inside from then on may
  // be lost, and after the instruction update and a crossing delay the ports
  // must refuse beats.
  task automatic test_lock_event();
    model.now = cycle;
    model.test_lock();
  endtask

  task automatic close_after_lock();
    fork
      begin
        repeat (40) @(posedge clk);
        if (model.tested)
          ports_closed = 1'b1;
      end
    join_none
  endtask

  initial begin
    forever begin
      tap_request_t request;
      logic [63:0] result;
      logic bit_out;
      while (tap_requests.size() == 0)
        @(negedge tck or tap_kick);
      request = tap_requests.pop_front();
      result = '0;
      case (request.kind)
        TAP_IDLE: begin
          for (int i = 0; i < request.length; i++)
            tap_quiet(1'b0);
        end
        TAP_STEP: begin
          tap_quiet(request.data[0]);
        end
        TAP_RESET: begin
          for (int i = 0; i < 5; i++)
            tap_quiet(1'b1);
          tap_quiet(1'b0);
          tap_instruction = 4'h1;
          tap_update_cycle = cycle;
        end
        TAP_IR: begin
          tap_quiet(1'b1);
          tap_quiet(1'b1);
          tap_quiet(1'b0);
          tap_quiet(1'b0);
          for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, request.data[i], bit_out);
            result[i] = bit_out;
          end
          if (request.lock)
            test_lock_event();
          tap_quiet(1'b1);
          if (tap_stop_in_update) begin
            @(negedge tck);
            tck_run = 1'b0;
            tms = 1'b0;
          end else begin
            tap_quiet(1'b0);
          end
          tap_instruction = request.data[3:0];
          tap_update_cycle = cycle;
          if (request.lock)
            close_after_lock();
        end
        default: begin
          tap_quiet(1'b1);
          tap_quiet(1'b0);
          tap_quiet(1'b0);
          for (int i = 0; i < request.length; i++) begin
            tap_step(i == request.length - 1, request.data[i], bit_out);
            result[i] = bit_out;
          end
          tap_quiet(1'b1);
          tap_quiet(1'b0);
        end
      endcase
      tap_result[tap_completed] = result;
      tap_completed++;
    end
  end

  task automatic tap_request(input int kind, input logic [63:0] data, input int length, input bit lock,
                             output logic [63:0] result);
    tap_request_t request;
    longint id;
    request.kind = kind;
    request.data = data;
    request.length = length;
    request.lock = lock;
    id = tap_requested;
    tap_requested++;
    tap_requests.push_back(request);
    -> tap_kick;
    while (tap_completed <= id)
      @(posedge clk);
    result = tap_result[id];
  endtask

  task automatic tap_idle(input int count);
    logic [63:0] unused;
    tap_request(TAP_IDLE, 64'd0, count, 1'b0, unused);
  endtask

  task automatic tap_move(input logic tms_value);
    logic [63:0] unused;
    tap_request(TAP_STEP, 64'(tms_value), 1, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic [63:0] unused;
    tap_request(TAP_RESET, 64'd0, 0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] result;
    tap_request(TAP_IR, 64'(instruction), 4, 1'b0, result);
    captured = result[3:0];
  endtask

  task automatic tap_instruction_locking(input logic [3:0] instruction);
    logic [63:0] result;
    tap_request(TAP_IR, 64'(instruction), 4, 1'b1, result);
    if (result[3:0] !== 4'b0101)
      fail($sformatf("instruction register captured %04b", result[3:0]));
  endtask

  task automatic tap_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_request(TAP_DR, data_in, length, 1'b0, data_out);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] value;
    tap_dr(64'h0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h %s", value[31:0], when));
  endtask

  // Scan outputs outside scan mode
  always @(posedge clk)
    if (checks_on && tap_instruction != 4'h2 && cycle > tap_update_cycle + 64 && scan_out !== 16'h0)
      fail($sformatf("scan_out %04h outside scan mode", scan_out));

  // RESETS
  task automatic main_reset_assert();
    rst_n = 1'b0;
    main_reset_start_cycle = cycle;
    main_reset_times.push_back($realtime);
    ports_closed = 1'b1;
    rx_held = 1'b0;
    model.now = cycle;
    model.main_reset();
  endtask

  task automatic main_reset_release();
    rst_n = 1'b1;
    main_release_cycle = cycle;
    model.now = cycle;
    model.main_reset_release();
  endtask

  // Pulse between clock edges
  task automatic pulse_main_reset(input int edges);
    #(period_ns * 0.3);
    main_reset_assert();
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    main_reset_release();
  endtask

  task automatic pulse_lite_reset(input int edges);
    #(period_ns * 0.3);
    lite_rst_n = 1'b0;
    model.lite_reset();
    repeat (edges) @(posedge clk_lite);
    #(period_ns * 0.3);
    lite_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    trst_n = 1'b1;
    lite_rst_n = 1'b1;
    main_reset_assert();
    main_reset_release();
    repeat (2) @(posedge clk);
    checks_on = 1'b1;
    tap_idle(1);
  endtask

  // STREAM AND PROTOCOL CHECKERS
  int checker_errors [10];

  stream_checker #(.WIDTH(512 + 384), .NAME("hdr_in"), .TWO_BEATS(1'b0)) u_hdr_in_check (
    .clk(clk), .enable(checks_on), .source_reset(1'b0), .valid(hdr_in_tvalid), .ready(hdr_in_tready),
    .payload({hdr_in_tdata, hdr_in_tuser}), .last(hdr_in_tlast), .errors(checker_errors[0]));

  stream_checker #(.WIDTH(512 + 72), .NAME("hdr_out"), .TWO_BEATS(1'b1)) u_hdr_out_check (
    .clk(clk), .enable(checks_on), .source_reset(!rst_n), .valid(hdr_out_tvalid), .ready(hdr_out_tready),
    .payload({hdr_out_tdata, hdr_out_tuser}), .last(hdr_out_tlast), .errors(checker_errors[1]));

  stream_checker #(.WIDTH(384), .NAME("miss_req")) u_miss_check (
    .clk(clk), .enable(checks_on), .source_reset(!rst_n), .valid(miss_req_valid), .ready(miss_req_ready),
    .payload(miss_req_data), .last(1'b0), .errors(checker_errors[2]));

  stream_checker #(.WIDTH(365), .NAME("fill")) u_fill_check (
    .clk(clk), .enable(checks_on), .source_reset(1'b0), .valid(fill_valid), .ready(fill_ready),
    .payload(fill_data[364:0]), .last(1'b0), .errors(checker_errors[3]));

  stream_checker #(.WIDTH(34), .NAME("s_axil_b")) u_b_check (
    .clk(clk_lite), .enable(checks_on), .source_reset(!lite_rst_n), .valid(s_axil_bvalid),
    .ready(s_axil_bready), .payload({32'd0, s_axil_bresp}), .last(1'b0), .errors(checker_errors[4]));

  stream_checker #(.WIDTH(34), .NAME("s_axil_r")) u_r_check (
    .clk(clk_lite), .enable(checks_on), .source_reset(!lite_rst_n), .valid(s_axil_rvalid),
    .ready(s_axil_rready), .payload({s_axil_rdata, s_axil_rresp}), .last(1'b0), .errors(checker_errors[5]));

  stream_checker #(.WIDTH(16), .NAME("s_axil_aw")) u_aw_check (
    .clk(clk_lite), .enable(checks_on), .source_reset(!lite_rst_n), .valid(s_axil_awvalid),
    .ready(s_axil_awready), .payload(s_axil_awaddr), .last(1'b0), .errors(checker_errors[6]));

  stream_checker #(.WIDTH(36), .NAME("s_axil_w")) u_w_check (
    .clk(clk_lite), .enable(checks_on), .source_reset(!lite_rst_n), .valid(s_axil_wvalid),
    .ready(s_axil_wready), .payload({s_axil_wdata, s_axil_wstrb}), .last(1'b0), .errors(checker_errors[8]));

  stream_checker #(.WIDTH(16), .NAME("s_axil_ar")) u_ar_check (
    .clk(clk_lite), .enable(checks_on), .source_reset(!lite_rst_n), .valid(s_axil_arvalid),
    .ready(s_axil_arready), .payload(s_axil_araddr), .last(1'b0), .errors(checker_errors[9]));

  axil_checker u_axil_check (
    .clk(clk_lite), .enable(checks_on), .lite_reset(!lite_rst_n), .awvalid(s_axil_awvalid),
    .awready(s_axil_awready), .wvalid(s_axil_wvalid), .wready(s_axil_wready), .bvalid(s_axil_bvalid),
    .bready(s_axil_bready), .arvalid(s_axil_arvalid), .arready(s_axil_arready), .rvalid(s_axil_rvalid),
    .rready(s_axil_rready), .errors(checker_errors[7]));

  // PACKETS
  task automatic send_packet_at(input int f, input int frame_length, input int header_length, input int ttl,
                                input int gap, input longint start);
    window_t w;
    logic [63:0] meta;
    in_beat_t beat;
    if (header_length < 0)
      header_length = stim.flow_kind[f] == 1 ? 72 : 42;
    stim.make_packet(f, frame_length, header_length, ttl, w, meta);
    beat.data = w[511:0];
    beat.user = {meta, model.flows[f].key};
    beat.last = 1'b0;
    beat.flow = f;
    beat.gap = gap;
    beat.start = start;
    in_queue.push_back(beat);
    beat.data = w[1023:512];
    for (int i = 0; i < 12; i++)
      beat.user[32*i +: 32] = stim.random32(RNG_DATA);
    beat.last = 1'b1;
    beat.gap = in_beat_gap_max > 0 ? stim.random_range(RNG_GAPS, 0, in_beat_gap_max) : 0;
    beat.start = 0;
    in_queue.push_back(beat);
  endtask

  task automatic send_packet(input int f, input int gap);
    int length;
    length = stim.chance(RNG_TEST, 50) ? 64 : stim.random_range(RNG_TEST, 64, 1518);
    send_packet_at(f, length, -1, stim.random_range(RNG_DATA, 0, 255), gap, 0);
  endtask

  // A lone beat, outside any packet
  task automatic send_beat(input int f, input logic last, input int gap);
    window_t w;
    logic [63:0] meta;
    in_beat_t beat;
    stim.make_packet(f, 64, 42, 64, w, meta);
    beat.data = last ? w[1023:512] : w[511:0];
    beat.user = {meta, model.flows[f].key};
    beat.last = last;
    beat.flow = f;
    beat.gap = gap;
    beat.start = 0;
    in_queue.push_back(beat);
  endtask

  function automatic bit traffic_idle();
    return in_queue.size() == 0 && !in_busy && model.pending() == 0 && answer_queue.size() == 0 && !fill_busy
           && miss_req_valid !== 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string when);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_idle())
      fail($sformatf("%s: %0d packets still inside after %0d cycles (input queue %0d, fills queued %0d)", when,
                     model.pending(), limit, in_queue.size(), answer_queue.size()));
    repeat (4) @(posedge clk);
    model.check_requests_due();
  endtask

  task automatic wait_input_drained(input int limit);
    int waited;
    waited = 0;
    while ((in_queue.size() > 0 || in_busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // RECORDS
  task automatic stage_word(input word_t word);
    for (int i = 0; i < 16; i++)
      csr_write(REG_STAGE0 + 16'(4 * i), word[32*i +: 32]);
  endtask

  task automatic load_record(input int ptr, input word_t word0, input word_t word1, input int outer, input int inner,
                             input int adjust);
    stage_word(word0);
    csr_write(REG_COMMIT, 32'(ptr));
    stage_word(word1);
    csr_write(REG_COMMIT, 32'((ptr + 1) % 256));
    model.outer_ipv4[ptr] = outer;
    model.inner_ipv4[ptr] = inner;
    model.outer_length_adjust[ptr] = adjust;
  endtask

  task automatic load_marker(input int ptr, input int marker);
    load_record(ptr, stim.marker_record(marker), stim.random_bytes_word(56), -1, -1, 0);
  endtask

  // COUNTERS
  task automatic check_counters(input string when);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] fills;
    logic [31:0] drops;
    logic [31:0] rx_drops;
    logic [31:0] sent;
    csr_read(REG_CNT_HIT, hits);
    csr_read(REG_CNT_MISS, misses);
    csr_read(REG_CNT_MERGE, merges);
    csr_read(REG_CNT_FILL, fills);
    csr_read(REG_CNT_FILL_DROP, drops);
    csr_read(REG_CNT_RX_DROP, rx_drops);
    csr_read(REG_CNT_PKT_OUT, sent);
    if (64'(sent) != model.count_pkt_out)
      fail($sformatf("%s: CNT_PKT_OUT %0d, %0d packets left", when, sent, model.count_pkt_out));
    if (64'(misses) != model.count_miss)
      fail($sformatf("%s: CNT_MISS %0d, %0d requests sent", when, misses, model.count_miss));
    if (64'(rx_drops) != model.count_rx_drop)
      fail($sformatf("%s: CNT_RX_DROP %0d, %0d beats dropped", when, rx_drops, model.count_rx_drop));
    if (64'(drops) != model.count_fill_drop)
      fail($sformatf("%s: CNT_FILL_DROP %0d, %0d fills dropped", when, drops, model.count_fill_drop));
    if (64'(fills) != model.count_fill)
      fail($sformatf("%s: CNT_FILL %0d, %0d fills taken", when, fills, model.count_fill));
    if (64'(hits) + 64'(misses) + 64'(merges) != model.count_pkt_in)
      fail($sformatf("%s: CNT_HIT %0d + CNT_MISS %0d + CNT_MERGE %0d, %0d packets accepted", when, hits, misses,
                     merges, model.count_pkt_in));
    $display("%s: hit %0d miss %0d merge %0d fill %0d drop %0d rx_drop %0d out %0d", when, hits, misses, merges,
             fills, drops, rx_drops, sent);
  endtask

  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    csr_read(address, data);
    value = int'(data);
  endtask

  task automatic read_status(output logic [31:0] status);
    csr_read(REG_STATUS, status);
  endtask

  // BACKGROUND LOAD
  bit background_stop = 1'b0;

  task automatic background_traffic(input int flows_list [$], input int count, input int gap_max);
    for (int n = 0; n < count && !background_stop; n++) begin
      while (in_queue.size() > 6 && !background_stop)
        @(posedge clk);
      send_packet(flows_list[stim.random_range(RNG_TEST, 0, flows_list.size() - 1)],
                  gap_max > 0 ? stim.random_range(RNG_GAPS, 0, gap_max) : 0);
    end
  endtask

  task automatic background_reads(input int count);
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] addresses [8] = '{REG_ID, REG_EPOCH, REG_LEASE, REG_STAGE0, 16'h0200, REG_CNT_HIT, REG_STATUS, 16'h0022};
    for (int n = 0; n < count && !background_stop; n++) begin
      axil_read(addresses[stim.random_range(RNG_LITE, 0, 7)], data, resp);
      repeat (stim.random_range(RNG_LITE, 0, 20)) @(posedge clk);
    end
  endtask

  `include "talc_fcap_tests.svh"

  // RUN
  initial begin
    #0;
    case (test_name)
      "workload": watchdog_cycles = 120000;
      "epoch": watchdog_cycles = 1500000;
      "tap": watchdog_cycles = 600000;
      default: watchdog_cycles = 300000;
    endcase
    run_test();
    finish_run(1'b1);
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run(1'b0);
  end

  task automatic finish_run(input bit drain);
    int total;
    if (drain)
      wait_idle(20000, "end of test");
    total = bench_errors + model.errors;
    foreach (checker_errors[i])
      total += checker_errors[i];
    $display("test %s seed %0d: %0d packets in, %0d out, %0d miss requests, %0d fills, %0d IPv4 headers checked, %0d cycles",
             test_name, seed, packets_accepted, model.packets_out_total, requests_seen, fills_sent, model.ipv4_checked,
             cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endtask

endmodule
