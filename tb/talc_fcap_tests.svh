  // TEST HELPERS
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string when);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", when, status, value, mask));
  endtask

  // Ports stay closed
  task automatic expect_refused(input int count, input string when);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (hdr_in_tready !== 1'b0 || fill_ready !== 1'b0) begin
        fail($sformatf("%s: hdr_in_tready %b fill_ready %b", when, hdr_in_tready, fill_ready));
        return;
      end
    end
  endtask

  task automatic wait_request(input int f, input int limit);
    int waited;
    waited = 0;
    while (!request_cycle.exists(f) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!request_cycle.exists(f))
      fail($sformatf("no miss request for flow %0d within %0d cycles", f, limit));
  endtask

  task automatic wait_requests_total(input longint count, input int limit);
    int waited;
    waited = 0;
    while (requests_seen < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic expect_requests(input int f, input int count, input string when);
    if (model.flows[f].requests != count)
      fail($sformatf("%s: flow %0d sent %0d miss requests, expected %0d", when, f, model.flows[f].requests, count));
  endtask

  // Held fills in request order
  task automatic release_held_in_order(input int limit);
    int waited;
    waited = 0;
    while ((model.pending() > 0 || held_answers() > 0) && waited < limit) begin
      int pick;
      pick = -1;
      foreach (answer_queue[i])
        if (answer_queue[i].due == NEVER && pick < 0)
          pick = i;
      if (pick >= 0)
        answer_queue[pick].due = cycle + 2;
      repeat (12) @(posedge clk);
      waited += 12;
    end
  endtask

  function automatic int other_set(input int avoid);
    return (avoid + 1 + stim.random_range(RNG_TEST, 0, 254)) % 256;
  endfunction

  // Set of no flow yet
  function automatic int unused_set();
    int set;
    bit taken;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      set = stim.random_range(RNG_TEST, 0, 255);
      taken = 1'b0;
      foreach (model.flows[i])
        if (model.flow_set(i) == set)
          taken = 1'b1;
      if (!taken)
        return set;
    end
    return set;
  endfunction

  // WORKLOAD
  // Back-to-back minimum packets, all hits on four-slot tunnel-push records,
  // with one new flow in sixteen so that fills keep arriving.
  task automatic test_workload();
    int hot [$];
    int pointers [4] = '{'h10, 'h20, 'h30, 'h40};
    int cold_count [256];
    int measured;
    int window_start;
    int window_end;
    real mpps;
    word_t word0;
    word_t word1;
    int outer;
    int inner;

    foreach (cold_count[i])
      cold_count[i] = 0;
    bring_up();
    for (int r = 0; r < 4; r++) begin
      stim.vxlan_push_record(r % 2, word0, word1, outer, inner);
      load_record(pointers[r], word0, word1, outer, inner, 14);
    end
    enable_ports();
    for (int i = 0; i < 64; i++)
      hot.push_back(stim.new_flow(4 * i, pointers[i % 4], 0));
    answer_delay_min = 8;
    answer_delay_max = 24;

    // Warm-up
    foreach (hot[i])
      send_packet_at(hot[i], 64, 42, 64, 0, 0);
    wait_idle(5000, "workload warm-up");
    check_counters("workload warm-up");

    // Steady load
    measured = 3000;
    record_out_times = 1'b1;
    for (int n = 0; n < measured; n++) begin
      int f;
      while (in_queue.size() > 8)
        @(posedge clk);
      if (n % 16 == 15) begin
        int set;
        set = 4 * stim.random_range(RNG_TEST, 0, 63) + stim.random_range(RNG_TEST, 1, 3);
        while (cold_count[set] >= 2)
          set = 4 * stim.random_range(RNG_TEST, 0, 63) + stim.random_range(RNG_TEST, 1, 3);
        cold_count[set]++;
        f = stim.new_flow(set, pointers[stim.random_range(RNG_TEST, 0, 3)], 0);
      end else begin
        f = hot[stim.random_range(RNG_TEST, 0, 63)];
      end
      send_packet_at(f, 64, 42, stim.random_range(RNG_DATA, 2, 255), 0, 0);
    end
    wait_idle(10000, "workload");
    record_out_times = 1'b0;
    bursts(hot);

    window_start = 500;
    window_end = measured - 500;
    if (out_times.size() < measured) begin
      fail($sformatf("workload: %0d packets left, %0d sent", out_times.size(), measured));
    end else begin
      mpps = real'(window_end - window_start) * 1000.0 / (out_times[window_end] - out_times[window_start]);
      $display("FIGURE mpps %0.1f", mpps);
    end
    foreach (hot[i])
      if (model.flows[hot[i]].requests != 1)
        fail($sformatf("workload: hot flow %0d sent %0d miss requests", hot[i], model.flows[hot[i]].requests));
    check_counters("workload");
  endtask

  // Bursts of N back-to-back hits with G idle cycles between them, so that
  // odd gaps start bursts in both phases
  task automatic bursts(input int hot [$]);
    int sizes [3] = '{2, 3, 6};
    int gaps [3] = '{1, 2, 5};
    int count;
    int offered;
    int taken;
    foreach (sizes[i])
      foreach (gaps[j]) begin
        count = 6;
        wait_idle(2000, "before bursts");
        rate_stalls = 0;
        rate_first = -1;
        rate_last = -1;
        rate_watch = 1'b1;
        for (int b = 0; b < count; b++)
          for (int p = 0; p < sizes[i]; p++)
            send_packet_at(hot[(b * sizes[i] + p) % hot.size()], 64, 42, 64, (p == 0 && b > 0) ? gaps[j] : 0, 0);
        wait_input_drained(2000);
        rate_watch = 1'b0;
        offered = 2 * sizes[i] * count + gaps[j] * (count - 1);
        taken = int'(rate_last - rate_first + 1);
        $display("bursts of %0d with %0d idle cycles: %0.0f Mpps offered, %0.0f Mpps taken, %0d stalls", sizes[i],
                 gaps[j], sizes[i] * count * 1000.0 / (offered * period_ns),
                 sizes[i] * count * 1000.0 / (taken * period_ns), rate_stalls);
        if (rate_stalls > 0 || taken > offered)
          fail($sformatf("bursts of %0d with %0d idle cycles: hdr_in_tready low in %0d cycles with a beat offered, %0d cycles for %0d",
                         sizes[i], gaps[j], rate_stalls, taken, offered));
      end
    wait_idle(2000, "bursts");
  endtask

  // LATENCY
  task automatic test_latency();
    int flows_list [$];
    longint worst;
    longint seen [2];
    word_t word0;
    word_t word1;
    int outer;
    int inner;
    logic [13:0] bist_expect;

    // A run with +stuck_ram gives one macro a fault and names its fail bit
    bist_expect = '0;
    void'($value$plusargs("bist_expect=%h", bist_expect));

    bring_up();
    stim.vxlan_push_record(1, word0, word1, outer, inner);
    load_record('h10, word0, word1, outer, inner, 14);
    enable_ports();
    for (int i = 0; i < 4; i++)
      flows_list.push_back(stim.new_flow(-1, 'h10, 0));
    foreach (flows_list[i])
      send_packet(flows_list[i], 0);
    wait_idle(2000, "latency warm-up");

    worst = 0;
    seen[0] = 0;
    seen[1] = 0;
    for (int i = 0; i < 16; i++) begin
      longint start;
      start = cycle + 4;
      if (start % 2 != longint'(i % 2))
        start++;
      send_packet_at(flows_list[i % 4], 64, 42, 64, 0, start);
      wait_idle(500, "latency");
      seen[i % 2] = model.latency_last;
      if (model.latency_last > worst)
        worst = model.latency_last;
    end
    foreach (flows_list[i])
      expect_requests(flows_list[i], 1, "latency");
    $display("hit latency %0d and %0d cycles in the two arrival phases", seen[0], seen[1]);
    $display("FIGURE hit_latency_cycles %0d", worst);
    check_counters("latency");
  endtask

  // BACKPRESSURE
  // Random ready, gaps and evictions
  task automatic test_backpressure();
    int flows_list [$];
    int pointers [$];
    int sets [20];
    word_t word0;
    word_t word1;
    int outer;
    int inner;

    bring_up();
    out_ready_percent = 30 + 10 * (seed % 5);
    miss_ready_percent = 50;
    axil_ready_percent = 60;
    axil_w_delay_max = 3;
    in_beat_gap_max = 2;
    answer_delay_min = 0;
    answer_delay_max = 40;

    for (int r = 0; r < 8; r++) begin
      int ptr;
      ptr = 'h50 + 2 * r;
      if (r < 2) begin
        stim.vxlan_push_record(r, word0, word1, outer, inner);
        load_record(ptr, word0, word1, outer, inner, 14);
      end else begin
        stim.random_record(42, word0, word1);
        load_record(ptr, word0, word1, -1, -1, 0);
      end
      pointers.push_back(ptr);
    end
    enable_ports();
    foreach (sets[i])
      sets[i] = stim.random_range(RNG_TEST, 0, 255);
    for (int i = 0; i < 48; i++)
      flows_list.push_back(stim.new_flow(sets[stim.random_range(RNG_TEST, 0, 19)], pointers[stim.random_range(RNG_TEST, 0, 7)], 0));

    fork
      background_reads(80);
    join_none

    background_traffic(flows_list, 600, 3);

    // Held batch, then fills back to back
    answers_held = 1'b1;
    for (int i = 0; i < 12; i++)
      send_packet(stim.new_flow(-1, pointers[stim.random_range(RNG_TEST, 0, 7)], 0), 0);
    wait_input_drained(3000);
    repeat (100) @(posedge clk);
    release_all_answers(cycle + 2);
    answers_held = 1'b0;

    background_traffic(flows_list, 600, 2);
    wait_idle(20000, "backpressure");
    background_stop = 1'b1;
    while (!axil_idle())
      @(posedge clk);
    axil_ready_percent = 100;
    check_counters("backpressure");
  endtask

  // RESETS
  // Each reset alone in mid-traffic
  function automatic bit reset_point_reached(input int point);
    case (point)
      0: return hdr_in_tvalid && !hdr_in_tlast && hdr_in_tready === 1'b1;
      1: return hdr_in_tvalid && hdr_in_tlast && hdr_in_tready === 1'b1;
      2: return rx_held && !hdr_in_tvalid;
      3: return hdr_out_tvalid === 1'b1 && hdr_out_tlast === 1'b0 && hdr_out_tready;
      4: return hdr_out_tvalid === 1'b1 && hdr_out_tlast === 1'b0 && !hdr_out_tready;
      5: return hdr_out_tvalid === 1'b1 && hdr_out_tlast === 1'b1;
      6: return miss_req_valid === 1'b1 && !miss_req_ready;
      7: return miss_req_valid === 1'b1 && miss_req_ready;
      8: return fill_valid && fill_ready === 1'b1;
      9: return hdr_in_tvalid && hdr_in_tready === 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  task automatic wait_reset_point(input int point, input int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (reset_point_reached(point))
        return;
    end
    fail($sformatf("reset point %0d never reached", point));
  endtask

  task automatic recover_after_main_reset();
    logic [31:0] status;
    logic [1:0] resp;
    axil_read(REG_STATUS, status, resp);
    if (resp === RESP_OKAY && status[2:0] !== 3'b100)
      fail($sformatf("STATUS %08h in the first cycle after rst_n", status));
    repeat (stim.random_range(RNG_TEST, 0, 6)) @(posedge clk);
    enable_ports();
  endtask

  // Expired flows across an AXI4-Lite reset
  // The flows are cached at one epoch, expired by the lease and then moved
  // to another record, and their fills no longer install. Each of their
  // packets must therefore miss and leave with the new record, so a hit on
  // the expired line shows the old record's marker.
  localparam int LITE_RESET_EDGES = 40;

  bit expired_traffic_stop = 1'b0;
  int expired_sent_in_reset = 0;  // packets of expired flows queued while lite_rst_n was low

  // A packet every few cycles, beside the background loop, which would
  // otherwise always refill the input queue first.
  task automatic expired_traffic(input int flows_list [$]);
    while (!expired_traffic_stop) begin
      repeat (stim.random_range(RNG_GAPS, 4, 12)) @(posedge clk);
      if (!expired_traffic_stop && in_queue.size() < 16) begin
        send_packet(flows_list[stim.random_range(RNG_TEST, 0, flows_list.size() - 1)], 0);
        if (!lite_rst_n)
          expired_sent_in_reset++;
      end
    end
  endtask

  // A fill counts as written 64 cycles after it was taken, so that a
  // withdrawal after that cannot cancel it.
  task automatic wait_cached(input int flows_list [$], input int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      foreach (flows_list[i])
        if (model.flows[flows_list[i]].state != FLOW_CACHED || model.flows[flows_list[i]].outstanding != 0
            || cycle <= model.flows[flows_list[i]].last_fill + 64)
          done = 1'b0;
    end
    if (!done)
      fail($sformatf("flows not cached within %0d cycles", limit));
  endtask

  // The ready outputs stay low until the domain leaves reset, at the fourth
  // rising edge of clk_lite after the release.
  task automatic watch_lite_release(input bit offered_at_once);
    for (int edge_count = 1; edge_count <= RESET_EXIT_EDGES; edge_count++) begin
      @(posedge clk_lite);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready high at clk_lite edge %0d after lite_rst_n was released", edge_count));
      if (edge_count == 1 && offered_at_once && !s_axil_arvalid && !s_axil_awvalid)
        fail("no access offered in the first clk_lite cycle after lite_rst_n");
    end
  endtask

  // Variants 0 to 2 offer their access in the first clk_lite cycle after
  // the release, variant 3 in the first cycle after the domain leaves reset.
  task automatic lite_reset_and_access(input int variant, inout int expired_count);
    longint accepted_before;
    int sent_before;
    longint release_cycle;
    logic [31:0] data;
    logic [1:0] resp;
    string access;

    while (!axil_idle())
      @(posedge clk_lite);
    @(posedge clk_lite);
    #(period_ns * 0.3);
    lite_rst_n = 1'b0;
    model.lite_reset();
    accepted_before = packets_accepted;
    sent_before = model.packets_out_total;
    repeat (LITE_RESET_EDGES) @(posedge clk_lite);
    if (packets_accepted == accepted_before || model.packets_out_total == sent_before)
      fail($sformatf("traffic stopped during lite_rst_n: %0d packets taken, %0d sent",
                     packets_accepted - accepted_before, model.packets_out_total - sent_before));
    #(period_ns * 0.3);
    lite_rst_n = 1'b1;
    release_cycle = cycle;
    fork
      watch_lite_release(variant < 3);
    join_none
    if (variant == 3)
      repeat (RESET_EXIT_EDGES) @(posedge clk_lite);

    case (variant)
      0: begin
        access = "LEASE read";
        axil_read(REG_LEASE, data, resp);
        if (resp === RESP_OKAY && data !== 32'(model.lease))
          fail($sformatf("LEASE reads %08h after lite_rst_n, expected %08h", data, model.lease));
      end
      1: begin
        access = "LEASE write";
        axil_write(REG_LEASE, 32'(model.lease), resp);
      end
      2: begin
        access = "CNT_EXPIRED read";
        axil_read(REG_CNT_EXPIRED, data, resp);
        if (resp === RESP_OKAY && int'(data) <= expired_count)
          fail($sformatf("CNT_EXPIRED reads %0d after lite_rst_n, no more than the %0d before", data,
                         expired_count));
        expired_count = int'(data);
      end
      default: begin
        access = "EPOCH read";
        axil_read(REG_EPOCH, data, resp);
        if (resp === RESP_OKAY && data !== 32'(model.epoch))
          fail($sformatf("EPOCH reads %08h after lite_rst_n, expected %08h", data, model.epoch));
      end
    endcase
    if (resp !== RESP_OKAY)
      fail($sformatf("%s in the first cycle after lite_rst_n answered %02b", access, resp));
    $display("%s after lite_rst_n: %02b, response taken %0d clk cycles after the release", access, resp,
             cycle - release_cycle);
    if (variant == 1)
      csr_read(REG_LEASE, data);
  endtask

  task automatic lease_across_lite_reset(input int flows_list [$]);
    int expired_flows [$];
    int expired_count;
    int expired_before;
    int expired_after;
    int hits_before;
    int hits_after;

    load_marker('h50, 5);
    for (int i = 0; i < 4; i++) begin
      expired_flows.push_back(stim.new_flow(unused_set(), 'h20, 0));
      send_packet(expired_flows[i], 0);
    end
    wait_cached(expired_flows, 3000);

    // Expire and move
    csr_write(REG_CTRL, 32'h4);
    csr_write(REG_LEASE, 32'(model.epoch));
    foreach (expired_flows[i]) begin
      int f;
      f = expired_flows[i];
      if (model.flows[f].state != FLOW_STALE)
        fail($sformatf("flow %0d is %s after the lease passed its age", f, model.flows[f].state.name()));
      model.flows[f].install = 1'b0;
      model.remap_flow(f, 'h50);
      model.settle_flow(f);
    end
    read_counter(REG_CNT_EXPIRED, expired_count);

    // AXI4-Lite resets beside the traffic
    expired_traffic_stop = 1'b0;
    fork
      expired_traffic(expired_flows);
    join_none
    repeat (100) @(posedge clk);
    for (int variant = 0; variant < 4; variant++) begin
      lite_reset_and_access(variant, expired_count);
      repeat (80) @(posedge clk);
    end
    expired_traffic_stop = 1'b1;
    background_stop = 1'b1;
    wait_idle(20000, "expired flows across AXI4-Lite resets");
    $display("expired flows: %0d packets queued during lite_rst_n, CNT_EXPIRED %0d", expired_sent_in_reset,
             expired_count);
    if (expired_sent_in_reset == 0)
      fail("no packet of an expired flow was queued during lite_rst_n");

    // Still expired
    // Fills without install left the expired lines as they were.
    model.clear_request_counts();
    foreach (expired_flows[i])
      model.flows[expired_flows[i]].state = FLOW_STALE;
    read_counter(REG_CNT_EXPIRED, expired_before);
    read_counter(REG_CNT_HIT, hits_before);
    foreach (expired_flows[i]) begin
      send_packet(expired_flows[i], 0);
      wait_idle(2000, "expired flow after AXI4-Lite resets");
    end
    foreach (expired_flows[i])
      expect_requests(expired_flows[i], 1, "expired, after AXI4-Lite resets");
    read_counter(REG_CNT_EXPIRED, expired_after);
    read_counter(REG_CNT_HIT, hits_after);
    if (expired_after - expired_before != expired_flows.size())
      fail($sformatf("CNT_EXPIRED rose by %0d over %0d lookups of expired flows", expired_after - expired_before,
                     expired_flows.size()));
    if (hits_after != hits_before)
      fail($sformatf("CNT_HIT rose by %0d over lookups of expired flows only", hits_after - hits_before));

    background_stop = 1'b0;
    fork
      background_traffic(flows_list, 1000000, 2);
    join_none
  endtask

  // Valid outputs held at a main reset
  // Both valid outputs must hold until the next clk edge after rst_n falls
  // and be 0 after it.
  task automatic valid_outputs_at_reset();
    int waited;
    // Miss requests flow until a packet waits on header out.
    out_ready_percent = 0;
    miss_ready_percent = 100;
    waited = 0;
    while (hdr_out_tvalid !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    miss_ready_percent = 0;
    while (!(hdr_out_tvalid === 1'b1 && miss_req_valid === 1'b1 && !hdr_out_tready && !miss_req_ready)
           && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (hdr_out_tvalid !== 1'b1 || miss_req_valid !== 1'b1) begin
      fail("no packet and miss request held together on the outputs");
      out_ready_percent = 70;
      miss_ready_percent = 60;
    end else begin
      @(posedge clk);
      #(period_ns * 0.25);
      main_reset_assert();
      #(0.001);
      if (hdr_out_tvalid !== 1'b1 || miss_req_valid !== 1'b1)
        fail($sformatf("1 ps after rst_n fell: hdr_out_tvalid %b miss_req_valid %b, both must hold to the next edge",
                       hdr_out_tvalid, miss_req_valid));
      @(posedge clk);
      if (hdr_out_tvalid !== 1'b1 || miss_req_valid !== 1'b1)
        fail($sformatf("at the clk edge after rst_n fell: hdr_out_tvalid %b miss_req_valid %b", hdr_out_tvalid,
                       miss_req_valid));
      #(DRIVE_DELAY);
      if (hdr_out_tvalid !== 1'b0 || miss_req_valid !== 1'b0)
        fail($sformatf("after the clk edge in rst_n: hdr_out_tvalid %b miss_req_valid %b", hdr_out_tvalid,
                       miss_req_valid));
      out_ready_percent = 70;
      miss_ready_percent = 60;
      repeat (3) @(posedge clk);
      #(period_ns * 0.3);
      main_reset_release();
      recover_after_main_reset();
    end
  endtask

  // Main-register accesses against main resets
  // LEASE is cleared by rst_n, so a LEASE write that must have no effect
  // leaves it reading zero.
  task automatic lease_after(input string access, input bit kept, input logic [31:0] written);
    port_address_t taken;
    port_response_t response;
    logic [31:0] data;
    while (!rst_n || cycle < main_release_cycle + 24)
      @(posedge clk);
    @(posedge clk_lite);
    #(DRIVE_DELAY);
    port_ar(REG_LEASE, taken);
    port_r(0, response);
    data = response.data;
    if (response.resp !== RESP_OKAY)
      fail($sformatf("LEASE read after %s answered %02b", access, response.resp));
    else if (kept && data !== 32'(model.lease))
      fail($sformatf("LEASE reads %08h after %s, which must have no effect (expected %08h)", data, access,
                     model.lease));
    else if (!kept && data !== 32'(model.lease) && data !== written)
      fail($sformatf("LEASE reads %08h after %s, neither old nor new", data, access));
    model.lease = int'(data);
  endtask

  task automatic release_after(input int edges);
    fork
      begin
        repeat (edges) @(posedge clk);
        #(period_ns * 0.3);
        main_reset_release();
      end
    join_none
  endtask

  // AW in a held reset, 2 to 6 cycles before the domain leaves it, W at
  // that edge or later, or W first
  task automatic address_before_exit(input int lead, input int w_after, input bit w_first);
    port_address_t taken;
    port_response_t response;
    string access;
    access = $sformatf("LEASE write, AW %0d cycles before the domain leaves reset", lead);
    if (w_first)
      access = {access, ", W first"};
    else
      access = {access, $sformatf(", W %0d cycles after it leaves", w_after)};
    main_reset_assert();
    repeat (10) @(posedge clk_lite);
    #(DRIVE_DELAY);
    // The next clk_lite edge is 2 cycles away and takes AW (or W first).
    release_after(2 + lead - RESET_EXIT_EDGES);
    if (w_first) begin
      port_w(32'h330);
      port_aw(REG_LEASE, taken);
    end else begin
      port_aw(REG_LEASE, taken);
      repeat ((lead + w_after) / 2 - 1) @(posedge clk_lite);
      #(DRIVE_DELAY);
      port_w(32'h330);
    end
    port_b(0, response);
    judge_main_access(access, taken, response);
    lease_after(access, 1'b1, 32'h330);
  endtask

  // A held response with a main access behind it, both in a held reset
  task automatic behind_held_response(input bit write);
    port_address_t first;
    port_address_t second;
    port_response_t first_response;
    port_response_t response;
    string access;
    access = write ? "LEASE write behind a held STAGE15 write in rst_n" : "LEASE read behind a held ID read in rst_n";
    main_reset_assert();
    repeat (4) @(posedge clk_lite);
    #(DRIVE_DELAY);
    release_after(12);
    if (write) begin
      fork
        port_aw(REG_STAGE0 + 16'h3C, first);
        port_w(32'h0BAD_F00D);
      join
      model.stage_write(15, 32'h0BAD_F00D, 4'hF);
      fork
        port_aw(REG_LEASE, second);
        port_w(32'h40);
        port_b(10, first_response);
      join
      port_b(0, response);
    end else begin
      port_ar(REG_ID, first);
      fork
        port_ar(REG_LEASE, second);
        port_r(10, first_response);
      join
      port_r(0, response);
    end
    if (first_response.resp !== RESP_OKAY)
      fail($sformatf("%s: the held access answered %02b", access, first_response.resp));
    judge_main_access(access, second, response);
    if (write)
      lease_after(access, second.in_reset, 32'h40);
  endtask

  // A one-cycle rst_n pulse between the address and the response
  task automatic pulse_inside_access(input int variant);
    port_address_t taken;
    port_address_t first;
    port_response_t response;
    port_response_t first_response;
    string access;
    while (!rst_n || cycle < main_release_cycle + 24)
      @(posedge clk);
    @(posedge clk_lite);
    #(DRIVE_DELAY);
    case (variant)
      0: begin
        access = "LEASE write, one-cycle rst_n between AW and W 12 cycles later";
        port_aw(REG_LEASE, taken);
        fork
          begin
            #(period_ns * 0.3 - DRIVE_DELAY);
            main_reset_assert();
            @(posedge clk);
            #(period_ns * 0.3);
            main_reset_release();
          end
          begin
            repeat (5) @(posedge clk_lite);
            #(DRIVE_DELAY);
            port_w(32'h330);
          end
        join
        port_b(0, response);
      end
      1: begin
        access = "CTRL write, AW just before rst_n, W in its last cycle";
        port_aw(REG_CTRL, taken);
        fork
          begin
            #(period_ns * 0.3 - DRIVE_DELAY);
            main_reset_assert();
            repeat (2) @(posedge clk);
            #(period_ns * 0.3);
            main_reset_release();
          end
          port_w(32'h1);
        join
        port_b(0, response);
      end
      default: begin
        access = "EPOCH read behind a held ID read, one-cycle rst_n";
        port_ar(REG_ID, first);
        fork
          port_ar(REG_EPOCH, taken);
          port_r(10, first_response);
          begin
            repeat (2) @(posedge clk_lite);
            #(period_ns * 0.3);
            main_reset_assert();
            @(posedge clk);
            #(period_ns * 0.3);
            main_reset_release();
          end
        join
        port_r(0, response);
        if (first_response.resp !== RESP_OKAY)
          fail($sformatf("%s: the held ID read answered %02b", access, first_response.resp));
      end
    endcase
    judge_main_access(access, taken, response);
    if (variant == 0)
      lease_after(access, taken.in_reset, 32'h330);
  endtask

  // rst_n a quarter cycle after the clk edge before the response edge, and
  // one edge earlier. The response edge is found first without a reset.
  task automatic reset_before_response(input int variant);
    port_address_t taken;
    port_response_t response;
    int response_edges;
    string access;
    logic [15:0] address;
    logic [31:0] data;
    address = variant == 0 ? REG_LEASE : variant == 1 ? REG_CTRL : REG_STATUS;
    data = variant == 0 ? 32'h77 : 32'h1;
    response_edges = 0;
    for (int run = 0; run < 3; run++) begin
      while (!rst_n || cycle < main_release_cycle + 24)
        @(posedge clk);
      if (run == 0 && variant == 0) begin
        // LEASE back to its old value, so that the next write changes it
        port_mode(1'b0);
        csr_write(REG_LEASE, 32'(model.lease));
        port_mode(1'b1);
      end
      @(posedge clk_lite);
      #(DRIVE_DELAY);
      if (run > 0)
        fork
          begin
            repeat (response_edges - run + 2) @(posedge clk);
            #(period_ns * 0.25);
            main_reset_assert();
            repeat (4) @(posedge clk);
            #(period_ns * 0.3);
            main_reset_release();
          end
        join_none
      if (variant == 2) begin
        port_ar(address, taken);
        port_r(0, response);
      end else begin
        fork
          port_aw(address, taken);
          port_w(data);
        join
        port_b(0, response);
      end
      access = variant == 2 ? "STATUS read" : variant == 1 ? "CTRL write" : "LEASE write";
      if (run == 0)
        access = {access, ", rst_n high"};
      else
        access = {access, $sformatf(", rst_n a quarter cycle after edge %0d of %0d", response_edges - run,
                                    response_edges)};
      if (run == 0) begin
        response_edges = int'((response.offered - taken.handshake) / period_ns);
        if (response_edges < 3) begin
          fail($sformatf("%s: response offered %0d edges after the address", access, response_edges));
          response_edges = 3;
        end
      end
      judge_main_access(access, taken, response);
      if (variant == 0) begin
        if (run == 0)
          model.lease = 'h77;
        lease_after(access, run == 0, 32'h77);
      end
    end
  endtask

  task automatic accesses_against_main_resets();
    port_mode(1'b1);
    for (int lead = 2; lead <= 6; lead += 2) begin
      address_before_exit(lead, 0, 1'b0);
      address_before_exit(lead, 6, 1'b0);
    end
    address_before_exit(4, 0, 1'b1);
    behind_held_response(1'b0);
    behind_held_response(1'b1);
    for (int variant = 0; variant < 3; variant++)
      pulse_inside_access(variant);
    for (int variant = 0; variant < 3; variant++)
      reset_before_response(variant);
    port_mode(1'b0);
    pulse_main_reset(4);
    recover_after_main_reset();
  endtask

  task automatic test_resets();
    int flows_list [$];
    word_t word0;
    word_t word1;
    int outer;
    int inner;
    logic [31:0] data;
    logic [1:0] resp;

    bring_up();
    stim.vxlan_push_record(0, word0, word1, outer, inner);
    load_record('h10, word0, word1, outer, inner, 14);
    load_marker('h20, 2);
    stim.random_record(42, word0, word1);
    load_record('h30, word0, word1, -1, -1, 0);
    enable_ports();
    for (int i = 0; i < 16; i++)
      flows_list.push_back(stim.new_flow(-1, 'h10 + 'h10 * (i % 3), 0));
    // Flows without install keep misses and fills going.
    for (int i = 0; i < 4; i++)
      model.flows[flows_list[i]].install = 1'b0;
    out_ready_percent = 70;
    miss_ready_percent = 60;
    in_beat_gap_max = 1;
    answer_delay_min = 2;
    answer_delay_max = 30;

    fork
      background_traffic(flows_list, 1000000, 2);
    join_none

    // Main reset at each beat phase
    for (int point = 0; point <= 10; point++) begin
      for (int variant = 0; variant < 2; variant++) begin
        repeat (150) @(posedge clk);
        if (point == 10) begin
          // Main-domain access in flight
          fork
            if (variant == 0)
              axil_write(REG_LEASE, 32'h0, resp);
            else
              axil_read(REG_CNT_PKT_OUT, data, resp);
          join_none
          repeat (3) @(posedge clk);
        end else if (point == 9) begin
          // Header in refuses a beat only once the slots are full.
          out_ready_percent = 0;
          wait_reset_point(point, 3000);
          out_ready_percent = 70;
        end else begin
          wait_reset_point(point, 3000);
        end
        pulse_main_reset(variant == 0 ? 2 : 6);
        recover_after_main_reset();
      end
    end
    valid_outputs_at_reset();

    // Epoch and lease kept by lite_rst_n
    csr_write(REG_CTRL, 32'h4);
    csr_write(REG_CTRL, 32'h4);
    csr_write(REG_LEASE, 32'h1);

    // AXI4-Lite reset at each phase
    for (int variant = 0; variant < 4; variant++) begin
      repeat (100) @(posedge clk);
      case (variant)
        0: begin
          axil_w_delay_fixed = 6;
          fork
            axil_write(REG_STAGE0, 32'h1234_5678, resp);
          join_none
          @(posedge clk_lite);
          while (s_axil_awvalid)
            @(posedge clk_lite);
        end
        1: begin
          // The same value again, since the write takes effect though its
          // response is lost.
          axil_ready_percent = 0;
          fork
            axil_write(REG_LEASE, 32'h1, resp);
          join_none
          while (s_axil_bvalid !== 1'b1)
            @(posedge clk_lite);
        end
        2: begin
          axil_ready_percent = 0;
          fork
            axil_read(REG_ID, data, resp);
          join_none
          while (s_axil_rvalid !== 1'b1)
            @(posedge clk_lite);
        end
        3: begin
          word_t marker;
          marker = stim.marker_record(7);
          stage_word(marker);
          axil_ready_percent = 0;
          fork
            axil_write(REG_COMMIT, 32'h40, resp);
          join_none
          while (s_axil_bvalid !== 1'b1)
            @(posedge clk_lite);
          repeat (4) @(posedge clk_lite);
          // The commit completes in the main domain.
          model.action['h40] = marker;
          model.action_known['h40] = 1'b1;
        end
        default: ;
      endcase
      pulse_lite_reset(variant + 2);
      axil_w_delay_fixed = -1;
      axil_ready_percent = 100;
      while (!axil_idle())
        @(posedge clk_lite);
      // First access after the reset
      axil_read(REG_ID, data, resp);
      if (resp !== RESP_OKAY || data !== ID_VALUE)
        fail($sformatf("ID read %08h %02b in the first cycle after lite_rst_n", data, resp));
      csr_read(REG_STAGE0 + 16'h3C, data);
      csr_read(REG_EPOCH, data);
      csr_read(REG_LEASE, data);
      if (variant == 3) begin
        stage_word(stim.random_bytes_word(56));
        csr_write(REG_COMMIT, 32'h41);
        model.outer_ipv4['h40] = -1;
        model.inner_ipv4['h40] = -1;
        flows_list.push_back(stim.new_flow(-1, 'h40, 0));
        flows_list.push_back(stim.new_flow(-1, 'h40, 0));
      end
    end

    lease_across_lite_reset(flows_list);

    // TAP reset in mid-shift
    for (int variant = 0; variant < 3; variant++) begin
      logic [63:0] value;
      logic [3:0] captured;
      repeat (100) @(posedge clk);
      tap_abort = 1'b0;
      fork
        begin
          if (variant == 0)
            tap_dr(64'hFFFF_FFFF, 32, value);
          else if (variant == 1)
            tap_ir(4'hF, captured);
          else
            tap_idle(20);
        end
        begin
          #(20.0 * (5 + variant) + 3.1);
          tap_abort = 1'b1;
          trst_n = 1'b0;
          tms = 1'b1;
          #(27.0);
          trst_n = 1'b1;
        end
      join
      tap_abort = 1'b0;
      tap_instruction = 4'h1;
      tap_update_cycle = cycle;
      tap_idle(1);
      check_idcode($sformatf("in the first cycles after trst_n (case %0d)", variant));
    end

    background_stop = 1'b1;
    wait_idle(20000, "resets");
    accesses_against_main_resets();
    check_counters("resets");
  endtask

  // MISSES
  // Full miss table and collisions
  task automatic test_misses();
    int group [$];
    int all [$];
    int full [$];
    key_t pattern;
    int x;
    int y;
    int z;
    int base;

    pattern = crc_null_pattern();
    bring_up();
    for (int r = 0; r < 8; r++)
      load_marker(2 * r, r + 1);
    enable_ports();

    // Colliding and distinct keys
    for (int i = 0; i < 6; i++)
      group.push_back(stim.new_flow('h5A, 2 * (i % 8), 0));
    all = group;
    for (int pair = 0; pair < 2; pair++) begin
      int f;
      f = stim.new_flow(unused_set(), 2 * pair, 0);
      all.push_back(f);
      all.push_back(stim.add_flow(model.flows[f].key ^ pattern, 2 * pair + 2, 0));
      if (model.flows[all[all.size() - 1]].hash != model.flows[f].hash)
        fail("the constructed keys do not share a CRC-32");
    end
    for (int i = 0; i < 12; i++)
      all.push_back(stim.new_flow(unused_set(), 2 * (i % 8), 0));

    answers_held = 1'b1;
    foreach (all[i])
      send_packet(all[i], 0);
    wait_requests_total(16, 3000);
    repeat (300) @(posedge clk);
    if (requests_seen != 16)
      fail($sformatf("%0d miss requests with 22 new flows and no fill, expected 16", requests_seen));
    release_held_in_order(20000);
    answers_held = 1'b0;
    wait_idle(5000, "22 new flows");
    if (requests_seen != 22)
      fail($sformatf("%0d miss requests for 22 new flows", requests_seen));

    // Same flows again
    model.clear_request_counts();
    foreach (all[i])
      send_packet(all[i], 0);
    wait_idle(5000, "22 flows again");
    for (int i = 6; i < all.size(); i++)
      expect_requests(all[i], 0, "second pass");

    // Later packets of a sent miss
    // The later packets come after each request has been taken, so that
    // only a match on the sent entry keeps them from a second request. The
    // 16 flows fill every entry. The last flow's later packets wait for the
    // first fill and then find its entry sent and one entry free.
    answers_held = 1'b1;
    model.clear_request_counts();
    group.delete();
    for (int i = 0; i < 16; i++)
      group.push_back(stim.new_flow(unused_set(), 2 * (i % 8), 0));
    foreach (group[i]) begin
      send_packet(group[i], 0);
      wait_request(group[i], 3000);
      repeat (20) @(posedge clk);
      send_packet(group[i], 0);
      send_packet(group[i], stim.random_range(RNG_GAPS, 0, 3));
    end
    repeat (300) @(posedge clk);
    foreach (group[i])
      expect_requests(group[i], 1, "packets behind a sent miss");
    release_held_in_order(5000);
    answers_held = 1'b0;
    wait_idle(5000, "packets behind a sent miss");
    foreach (group[i])
      expect_requests(group[i], 1, "packets behind a sent miss");

    // Collisions with every entry sent
    answers_held = 1'b1;
    base = int'(requests_seen);
    for (int i = 0; i < 16; i++)
      full.push_back(stim.new_flow(unused_set(), 2 * (i % 8), 0));
    foreach (full[i])
      send_packet(full[i], 0);
    wait_requests_total(base + 16, 3000);
    x = stim.add_flow(model.flows[full[0]].key ^ pattern, 2 * ((full[0] + 3) % 8), 0);
    y = full[1];
    z = stim.new_flow(int'(model.flows[full[2]].hash[7:0]), 2 * ((full[2] + 5) % 8), 0);
    send_packet(x, 0);
    send_packet(y, 0);
    send_packet(z, 0);
    repeat (300) @(posedge clk);
    if (requests_seen != longint'(base + 16))
      fail($sformatf("%0d miss requests with the table full, expected %0d", requests_seen, base + 16));
    release_held_in_order(20000);
    answers_held = 1'b0;
    wait_idle(5000, "full table with collisions");
    expect_requests(x, 1, "same CRC-32 as a pending key");
    expect_requests(z, 1, "same set as a pending key");
    expect_requests(y, 1, "merged with a pending key");
    check_counters("misses");
  endtask

  // FILLS
  task automatic test_fills();
    bit covered_even [int];
    bit covered_odd [int];
    int pointers [8];
    key_t pattern;

    pattern = crc_null_pattern();
    bring_up();
    for (int r = 0; r < 8; r++) begin
      pointers[r] = 'h80 + 2 * r;
      load_marker(pointers[r], 16 + r);
    end
    enable_ports();
    answer_delay_min = 2;
    answer_delay_max = 10;

    // Fill at each cycle offset
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = -6; offset <= 12; offset++) begin
        int f;
        int spare;
        longint start;
        longint actual;
        f = stim.new_flow(-1, pointers[(offset + 6) % 8], 0);
        answers_held = 1'b1;
        send_packet(f, 0);
        wait_request(f, 300);
        repeat (8) @(posedge clk);
        start = cycle + 8;
        if (start % 2 != longint'(parity))
          start++;
        send_packet_at(f, 64, 42, 64, 0, start);
        void'(release_answer(f, start + offset));
        // New flows take the freed entry at once.
        for (int i = 0; i < 2; i++) begin
          spare = stim.new_flow(-1, pointers[(offset + 9 + i) % 8], 0);
          send_packet(spare, 0);
        end
        repeat (40) @(posedge clk);
        answers_held = 1'b0;
        release_all_answers(cycle + 1);
        wait_idle(3000, "fill offset");
        actual = fill_accept_cycle[f] - first_beat_cycle[f];
        if (parity == 0)
          covered_even[int'(actual)] = 1'b1;
        else
          covered_odd[int'(actual)] = 1'b1;
        expect_requests(f, 1, $sformatf("fill at offset %0d", actual));
      end
    end
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -4; offset <= 10; offset++)
        if (parity == 0 ? !covered_even.exists(offset) : !covered_odd.exists(offset))
          fail($sformatf("no fill landed %0d cycles after a first beat in arrival phase %0d", offset, parity));

    // Two fills back to back
    for (int variant = 0; variant < 3; variant++) begin
      int a;
      int b;
      a = stim.new_flow(-1, pointers[variant], 0);
      if (variant == 0)
        b = stim.new_flow(int'(model.flows[a].hash[7:0]), pointers[variant + 3], 0);
      else if (variant == 1)
        b = stim.new_flow(other_set(int'(model.flows[a].hash[7:0])), pointers[variant + 3], 0);
      else
        b = stim.add_flow(model.flows[a].key ^ pattern, pointers[variant + 3], 0);
      answers_held = 1'b1;
      send_packet(a, 0);
      send_packet(b, 0);
      wait_request(a, 300);
      wait_request(b, 300);
      answers_held = 1'b0;
      void'(release_answer(a, cycle + 4));
      void'(release_answer(b, cycle + 4));
      wait_idle(2000, "two fills back to back");
      if (fill_accept_cycle[b] - fill_accept_cycle[a] != 1 && fill_accept_cycle[a] - fill_accept_cycle[b] != 1)
        $display("two fills accepted at cycles %0d and %0d", fill_accept_cycle[a], fill_accept_cycle[b]);
      send_packet(a, 0);
      send_packet(b, 0);
      send_packet(b, 0);
      send_packet(a, 0);
      wait_idle(2000, "after two fills");
      expect_requests(a, 1, "installed by the first of two fills");
      expect_requests(b, 1, "installed by the second of two fills");
    end

    // Fill without install
    begin
      int f;
      f = stim.new_flow(-1, pointers[5], 0);
      model.flows[f].install = 1'b0;
      send_packet(f, 0);
      wait_idle(2000, "fill without install");
      send_packet(f, 0);
      wait_idle(2000, "fill without install");
      expect_requests(f, 2, "no install");
    end

    // Fill with a wrong key
    begin
      int f;
      answer_t bogus;
      f = stim.new_flow(-1, pointers[6], 0);
      answers_held = 1'b1;
      send_packet(f, 0);
      wait_request(f, 300);
      foreach (answer_queue[i])
        if (answer_queue[i].flow == f)
          bogus = answer_queue[i];
      bogus.key[0] = ~bogus.key[0];
      bogus.flow = -1;
      bogus.ptr = pointers[7];
      bogus.due = cycle + 2;
      answer_queue.push_back(bogus);
      repeat (60) @(posedge clk);
      if (model.pending() != 1)
        fail("the packet of a flow whose fill was dropped did not wait");
      answers_held = 1'b0;
      release_all_answers(cycle + 1);
      wait_idle(2000, "dropped fill");
    end

    // Fill around a FLUSH or EPOCH_ADVANCE write
    // The write starts in both clk_lite phases, and the fill is taken from 4
    // cycles before its start to 12 after, alone or one cycle behind the fill
    // of another flow, which makes it wait in the block. A fill taken up to
    // the write's handshake must leave no line of the new epoch, so the
    // flow's next packet misses. One taken after the B response installs.
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      int early;
      int overlap;
      int late;
      bit covered [int];
      name = kind == 0 ? "FLUSH" : "EPOCH_ADVANCE";
      early = 0;
      overlap = 0;
      late = 0;
      for (int step = 0; step < 4; step++) begin
        for (int offset = -4; offset <= 12; offset++) begin
          int parity;
          int f;
          int lead;
          longint start;
          longint taken;
          parity = step % 2;
          f = stim.new_flow(-1, pointers[(offset + 4) % 8], 0);
          answers_held = 1'b1;
          send_packet(f, 0);
          if (step >= 2) begin
            lead = stim.new_flow(other_set(model.flow_set(f)), pointers[(offset + 5) % 8], 0);
            send_packet(lead, 0);
            wait_request(lead, 300);
          end
          wait_request(f, 300);
          start = cycle + 12;
          if (start % 2 != longint'(parity))
            start++;
          void'(release_answer(f, start + longint'(offset)));
          if (step >= 2)
            void'(release_answer(lead, start + longint'(offset) - 1));
          answers_held = 1'b0;
          while (cycle < start - 1)
            @(posedge clk);
          csr_write(REG_CTRL, kind == 0 ? 32'h2 : 32'h4);
          if (kind == 1)
            csr_write(REG_LEASE, 32'(model.epoch));
          wait_idle(2000, "withdrawal around a fill");
          taken = fill_accept_cycle[f];
          if (step < 2 || fill_accept_cycle[lead] == taken - 1)
            covered[200 * (step / 2) + 100 * int'(withdraw_start_cycle % 2)
                    + int'(taken - withdraw_start_cycle)] = 1'b1;

          // Past the window in which the fill's entry may still resolve it
          while (cycle <= taken + 64)
            @(posedge clk);
          send_packet(f, 0);
          wait_idle(2000, "withdrawal around a fill");
          if (taken <= withdraw_handshake_cycle) begin
            early++;
            expect_requests(f, 2, $sformatf("fill taken %0d cycles before the handshake of %s",
                                            withdraw_handshake_cycle - taken, name));
          end else if (taken > withdraw_response_cycle) begin
            late++;
            expect_requests(f, 1, $sformatf("fill taken %0d cycles after the response to %s",
                                            taken - withdraw_response_cycle, name));
          end else begin
            overlap++;
          end
        end
      end
      for (int step = 0; step < 4; step++)
        for (int offset = -4; offset <= 12; offset++)
          if (!covered.exists(100 * step + offset))
            fail($sformatf("no fill landed %0d cycles from the start of %s in phase %0d%s", offset, name, step % 2,
                           step >= 2 ? " behind another fill" : ""));
      $display("%s: %0d fills taken up to the handshake, %0d before the response, %0d after it", name, early,
               overlap, late);
      if (early == 0 || overlap == 0 || late == 0)
        fail($sformatf("%s: no fill in one of the three spans", name));
    end

    // Three fills in a row around a FLUSH or EPOCH_ADVANCE write
    // The three fills are released one cycle apart, in three sets. The
    // second is taken while the first waits in the block, and the third as
    // soon as the first has left, so that fills taken before the write's
    // handshake are still waiting, with another fill taken behind them,
    // when the withdrawal reaches the block. The write starts in both
    // clk_lite phases, with the first fill released from 12 cycles before
    // its start to 8 after. The next packet of each of the three flows is
    // judged as above: a fill taken up to the handshake leaves no line of
    // the new epoch, one taken after the B response installs.
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      int early;
      int overlap;
      int late;
      int straddled [2];
      name = kind == 0 ? "FLUSH" : "EPOCH_ADVANCE";
      early = 0;
      overlap = 0;
      late = 0;
      straddled = '{0, 0};
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -12; offset <= 8; offset++) begin
          int group [3];
          int sets [3];
          longint taken [3];
          longint start;
          longint last;
          for (int i = 0; i < 3; i++) begin
            bit clash;
            sets[i] = stim.random_range(RNG_TEST, 0, 255);
            do begin
              clash = 1'b0;
              for (int j = 0; j < i; j++)
                if (sets[j] == sets[i])
                  clash = 1'b1;
              if (clash)
                sets[i] = other_set(sets[i]);
            end while (clash);
            group[i] = stim.new_flow(sets[i], pointers[(offset + 12 + i) % 8], 0);
          end
          answers_held = 1'b1;
          for (int i = 0; i < 3; i++)
            send_packet(group[i], 0);
          for (int i = 0; i < 3; i++)
            wait_request(group[i], 300);
          start = cycle + 12;
          if (start % 2 != longint'(parity))
            start++;
          for (int i = 0; i < 3; i++)
            void'(release_answer(group[i], start + longint'(offset + i)));
          answers_held = 1'b0;
          while (cycle < start - 1)
            @(posedge clk);
          csr_write(REG_CTRL, kind == 0 ? 32'h2 : 32'h4);
          if (kind == 1)
            csr_write(REG_LEASE, 32'(model.epoch));
          wait_idle(2000, "withdrawal around three fills");
          last = 0;
          for (int i = 0; i < 3; i++) begin
            taken[i] = fill_accept_cycle[group[i]];
            if (taken[i] > last)
              last = taken[i];
          end
          // The second fill taken in the handshake's cycle and the third after it
          if (taken[0] < taken[1] && taken[1] == withdraw_handshake_cycle && taken[2] > withdraw_handshake_cycle)
            straddled[parity]++;
          while (cycle <= last + 64)
            @(posedge clk);
          for (int i = 0; i < 3; i++)
            send_packet(group[i], 0);
          wait_idle(2000, "withdrawal around three fills");
          for (int i = 0; i < 3; i++) begin
            if (taken[i] <= withdraw_handshake_cycle) begin
              early++;
              expect_requests(group[i], 2, $sformatf("fill %0d of three taken %0d cycles before the handshake of %s",
                                                     i + 1, withdraw_handshake_cycle - taken[i], name));
            end else if (taken[i] > withdraw_response_cycle) begin
              late++;
              expect_requests(group[i], 1, $sformatf("fill %0d of three taken %0d cycles after the response to %s",
                                                     i + 1, taken[i] - withdraw_response_cycle, name));
            end else begin
              overlap++;
            end
          end
        end
      end
      $display("%s, three fills in a row: %0d fills taken up to the handshake, %0d before the response, %0d after it",
               name, early, overlap, late);
      $display("%s, three fills in a row: the second taken in the handshake's cycle and the third after it, %0d and %0d times",
               name, straddled[0], straddled[1]);
      if (early == 0 || overlap == 0 || late == 0)
        fail($sformatf("%s, three fills in a row: no fill in one of the three spans", name));
      for (int parity = 0; parity < 2; parity++)
        if (straddled[parity] == 0)
          fail($sformatf("%s, three fills in a row: the second fill was never taken in the handshake's cycle, the third after it, in phase %0d",
                         name, parity));
    end
    check_counters("fills");
  endtask

  // CONTROL
  task automatic drain(input int limit);
    logic [31:0] status;
    int waited;
    csr_write(REG_CTRL, 32'h8);
    waited = 0;
    while (waited < limit) begin
      read_status(status);
      if (status[2])
        return;
      waited += 4;
    end
    fail("drain never done");
  endtask

  // Drain against a packet waiting in the input stage
  // Packet L is taken while it can get no slot or no miss entry. Drain done
  // must read 0 until L has read its record. A COMMIT is written to L's
  // record once drain done reads 1, and L must still leave with the old word.
  // The input stage may refuse L, and L is then outside the snapshot.
  task automatic wait_beat1(input longint count, input string when, output bit taken);
    int waited;
    waited = 0;
    while (packets_accepted < count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    taken = packets_accepted >= count;
    if (!taken)
      $display("%s: packet L not taken before the DRAIN write, nothing to check", when);
  endtask

  task automatic drain_while_waiting(input int late, input bit commit, input bit in_snapshot, input string when);
    logic [31:0] status;
    bit done_seen;
    done_seen = 1'b0;
    for (int poll = 0; poll < 6 && in_snapshot && !done_seen; poll++) begin
      read_status(status);
      $display("%s: STATUS %08h while packet L waits for its fill", when, status);
      if (status[2]) begin
        done_seen = 1'b1;
        fail($sformatf("%s: drain done reads 1 while packet L waits for its fill", when));
      end
    end
    if (commit && done_seen) begin
      stage_word(stim.marker_record(8));
      csr_write(REG_COMMIT, 32'h7C);
    end
    void'(release_answer(late, cycle + 2));
    answers_held = 1'b0;
    drain(5000);
    if (commit && in_snapshot && !done_seen) begin
      stage_word(stim.marker_record(8));
      csr_write(REG_COMMIT, 32'h7C);
    end
    wait_idle(3000, when);
  endtask

  // (a) 64 slots full behind a held miss
  task automatic drain_snapshot_full_slots(input int hot [$]);
    int head;
    int late;
    longint accepted;
    longint sent;
    bit in_snapshot;
    string when;
    when = "drain with 64 slots full";
    load_marker('h7C, 6);
    head = stim.new_flow(unused_set(), 'h70, 0);
    late = stim.new_flow(unused_set(), 'h7C, 0);
    answers_held = 1'b1;
    accepted = packets_accepted;
    sent = model.packets_out_total;
    send_packet_at(head, 64, 42, 64, 0, 0);
    for (int i = 0; i < 63; i++)
      send_packet_at(hot[i % hot.size()], 64, 42, 64, 0, 0);
    send_packet_at(late, 64, 42, 64, 0, 0);
    wait_beat1(accepted + 65, when, in_snapshot);
    csr_write(REG_CTRL, 32'h8);
    void'(release_answer(head, cycle + 2));
    for (int waited = 0; waited < 2000 && model.packets_out_total < sent + 64; waited++)
      @(posedge clk);
    wait_request(late, 2000);
    drain_while_waiting(late, 1'b1, in_snapshot, when);
  endtask

  // (b) every miss entry live
  task automatic drain_snapshot_full_misses();
    int pending [$];
    int late;
    longint accepted;
    longint base;
    bit in_snapshot;
    string when;
    when = "drain with every miss entry live";
    answers_held = 1'b1;
    accepted = packets_accepted;
    base = requests_seen;
    for (int i = 0; i < 16; i++) begin
      pending.push_back(stim.new_flow(unused_set(), 'h70, 0));
      send_packet_at(pending[i], 64, 42, 64, 0, 0);
    end
    late = stim.new_flow(unused_set(), 'h70, 0);
    send_packet_at(late, 64, 42, 64, 0, 0);
    wait_requests_total(base + 16, 2000);
    wait_beat1(accepted + 17, when, in_snapshot);
    csr_write(REG_CTRL, 32'h8);
    base = fills_sent;
    foreach (pending[i])
      void'(release_answer(pending[i], cycle + 2 + 2 * i));
    for (int waited = 0; waited < 2000 && fills_sent < base + 16; waited++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    wait_request(late, 2000);
    drain_while_waiting(late, 1'b0, in_snapshot, when);
  endtask

  task automatic test_control();
    int a_flows [$];
    int b_flows [$];
    int mixed [$];
    int g_flows [$];
    int d_flows [$];
    longint base;
    int g [5];
    int expired_before;
    int expired_after;
    word_t word0;
    word_t word1;
    int outer;
    int inner;

    bring_up();
    load_marker('h60, 1);
    load_marker('h70, 3);
    stim.vxlan_push_record(1, word0, word1, outer, inner);
    load_record('h78, word0, word1, outer, inner, 14);
    enable_ports();
    for (int i = 0; i < 8; i++)
      a_flows.push_back(stim.new_flow(-1, 'h60, 0));
    for (int i = 0; i < 4; i++)
      b_flows.push_back(stim.new_flow(-1, i % 2 == 0 ? 'h70 : 'h78, 0));
    foreach (a_flows[i])
      send_packet(a_flows[i], 0);
    foreach (b_flows[i])
      send_packet(b_flows[i], 0);
    wait_idle(3000, "control warm-up");

    // Record replaced during traffic
    background_stop = 1'b0;
    mixed = a_flows;
    foreach (b_flows[i])
      mixed.push_back(b_flows[i]);
    fork
      background_traffic(mixed, 1000000, 1);
    join_none
    repeat (200) @(posedge clk);
    load_marker('h68, 2);
    foreach (a_flows[i])
      model.remap_flow(a_flows[i], 'h68);
    // A fill already offered keeps the old pointer until it is taken.
    begin
      longint offered;
      offered = fills_sent;
      while (fill_busy && fills_sent == offered)
        @(posedge clk);
    end
    csr_write(REG_CTRL, 32'h2);
    foreach (a_flows[i])
      model.settle_flow(a_flows[i]);
    drain(5000);
    // No packet can reach the old record now, so it is reused at once.
    load_marker('h60, 9);
    repeat (500) @(posedge clk);
    background_stop = 1'b1;
    wait_idle(5000, "record replaced");

    // Flush during lookups
    model.clear_request_counts();
    background_stop = 1'b0;
    fork
      background_traffic(b_flows, 300, 0);
    join_none
    repeat (100) @(posedge clk);
    csr_write(REG_CTRL, 32'h2);
    wait_input_drained(5000);
    background_stop = 1'b1;
    wait_idle(5000, "flush during lookups");
    foreach (b_flows[i])
      expect_requests(b_flows[i], 1, "after a flush");

    // Drain done only once the fills of recorded misses are written, so a
    // flush right after it clears them.
    answers_held = 1'b1;
    base = requests_seen;
    for (int i = 0; i < 8; i++) begin
      d_flows.push_back(stim.new_flow(unused_set(), 'h70, 0));
      send_packet(d_flows[i], 0);
    end
    wait_requests_total(base + 8, 2000);
    fork
      begin
        repeat (6) @(posedge clk);
        answers_held = 1'b0;
        release_all_answers(cycle + 1);
      end
    join_none
    drain(5000);
    csr_write(REG_CTRL, 32'h2);
    wait_idle(2000, "drain and flush");
    model.clear_request_counts();
    foreach (d_flows[i])
      send_packet(d_flows[i], 0);
    wait_idle(2000, "flushed after a drain");
    foreach (d_flows[i])
      expect_requests(d_flows[i], 1, "flushed after a drain");

    drain_snapshot_full_slots(d_flows);
    drain_snapshot_full_misses();

    // Lease against entry age
    for (int i = 0; i < 4; i++)
      g[i] = stim.new_flow(-1, 'h70, 0);
    for (int i = 0; i < 4; i++)
      send_packet(g[i], 0);
    wait_idle(2000, "installed at epoch 0");
    csr_write(REG_CTRL, 32'h4);
    csr_write(REG_CTRL, 32'h4);
    begin
      logic [31:0] value;
      csr_read(REG_EPOCH, value);
    end
    g[4] = stim.new_flow(-1, 'h70, 0);
    send_packet(g[4], 0);
    wait_idle(2000, "installed at epoch 2");
    model.clear_request_counts();
    read_counter(REG_CNT_EXPIRED, expired_before);
    model.remap_flow(g[0], 'h68);
    csr_write(REG_LEASE, 32'h1);
    model.settle_flow(g[0]);
    begin
      logic [31:0] value;
      csr_read(REG_LEASE, value);
    end
    for (int i = 0; i < 5; i++) begin
      send_packet(g[i], 0);
      wait_idle(2000, "lease");
    end
    for (int i = 0; i < 4; i++)
      expect_requests(g[i], 1, "older than the lease");
    expect_requests(g[4], 0, "within the lease");
    read_counter(REG_CNT_EXPIRED, expired_after);
    if (expired_after - expired_before != 4)
      fail($sformatf("CNT_EXPIRED rose by %0d, expected 4", expired_after - expired_before));
    for (int i = 0; i < 5; i++)
      send_packet(g[i], 0);
    wait_idle(2000, "renewed");
    for (int i = 0; i < 4; i++)
      expect_requests(g[i], 1, "renewed");

    // Lease raised during traffic
    csr_write(REG_CTRL, 32'h4);
    background_stop = 1'b0;
    foreach (g[i])
      g_flows.push_back(g[i]);
    fork
      background_traffic(g_flows, 200, 1);
    join_none
    repeat (80) @(posedge clk);
    csr_write(REG_LEASE, 32'h3);
    wait_input_drained(5000);
    background_stop = 1'b1;
    wait_idle(5000, "lease during traffic");
    check_counters("control");

    // Expired count past 16 bits
    // With the lease above the epoch every install is already expired, so
    // each lookup of these flows matches an expired key, whether it then
    // requests or joins a request.
    csr_write(REG_LEASE, 32'(model.epoch + 1));
    d_flows.delete();
    for (int i = 0; i < 8; i++)
      d_flows.push_back(stim.new_flow(unused_set(), 'h60, 0));
    foreach (d_flows[i])
      send_packet_at(d_flows[i], 64, 42, 64, 0, 0);
    wait_idle(2000, "expired flows installed");
    read_counter(REG_CNT_EXPIRED, expired_before);
    for (int n = 0; n < 65536; n++) begin
      while (in_queue.size() > 8)
        @(posedge clk);
      send_packet_at(d_flows[n % 8], 64, 42, 64, 0, 0);
    end
    wait_idle(20000, "65,536 expired lookups");
    read_counter(REG_CNT_EXPIRED, expired_after);
    if (32'(expired_after - expired_before) != 32'd65536)
      fail($sformatf("CNT_EXPIRED rose by %0d over 65,536 expired lookups", 32'(expired_after - expired_before)));
    check_counters("expired lookups");
  endtask

  // EPOCH
  // Pipelined epoch advances
  task automatic advance_epoch(input int count);
    int addresses;
    int data;
    int responses;
    longint address_cycles [$];
    longint data_cycles [$];
    addresses = 0;
    data = 0;
    responses = 0;
    axil_held = 1'b1;
    while (!axil_idle())
      @(posedge clk_lite);
    #(DRIVE_DELAY);
    s_axil_awaddr = REG_CTRL;
    s_axil_wdata = 32'h4;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (responses < count) begin
      bit address_taken;
      bit data_taken;
      @(posedge clk_lite);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      if (address_taken)
        address_cycles.push_back(cycle);
      if (data_taken)
        data_cycles.push_back(cycle);
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        longint address_cycle;
        longint data_cycle;
        responses++;
        if (s_axil_bresp !== RESP_OKAY)
          fail($sformatf("EPOCH_ADVANCE answered %02b", s_axil_bresp));
        address_cycle = address_cycles.pop_front();
        data_cycle = data_cycles.pop_front();
        model.now = cycle;
        model.epoch_advanced(address_cycle > data_cycle ? address_cycle : data_cycle);
      end
      #(DRIVE_DELAY);
      if (address_taken) begin
        addresses++;
        if (addresses == count)
          s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data++;
        if (data == count)
          s_axil_wvalid = 1'b0;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axil_held = 1'b0;
  endtask

  task automatic test_epoch();
    int e [4];
    logic [31:0] value;

    bring_up();
    load_marker('h10, 1);
    load_marker('h12, 2);
    enable_ports();
    for (int i = 0; i < 4; i++)
      e[i] = stim.new_flow(-1, 'h10 + 2 * (i % 2), 0);
    for (int i = 0; i < 4; i++)
      send_packet(e[i], 0);
    wait_idle(2000, "installed at epoch 0");

    advance_epoch(65533);
    csr_read(REG_EPOCH, value);

    // Flows renewed near the wrap
    model.clear_request_counts();
    csr_write(REG_LEASE, 32'd65000);
    for (int i = 0; i < 4; i++)
      send_packet(e[i], 0);
    wait_idle(2000, "renewed before the wrap");
    for (int i = 0; i < 4; i++)
      expect_requests(e[i], 1, "older than the lease before the wrap");
    advance_epoch(2);
    csr_read(REG_EPOCH, value);
    model.clear_request_counts();
    for (int i = 0; i < 4; i++)
      send_packet(e[i], 0);
    wait_idle(2000, "epoch 65535");
    for (int i = 0; i < 4; i++)
      expect_requests(e[i], 0, "at epoch 65535");

    // Wrap to zero
    advance_epoch(1);
    csr_read(REG_EPOCH, value);
    csr_read(REG_LEASE, value);
    for (int i = 0; i < 4; i++)
      send_packet(e[i], 0);
    wait_idle(2000, "after the wrap");
    for (int i = 0; i < 4; i++)
      expect_requests(e[i], 1, "after the epoch wrap");
    check_counters("epoch");
  endtask

  // TAP
  task automatic reload_and_enable(input int pointers [$], input word_t words [$]);
    for (int i = 0; i < pointers.size(); i++) begin
      stage_word(words[i]);
      csr_write(REG_COMMIT, 32'(pointers[i]));
    end
    enable_ports();
  endtask

  task automatic start_traffic(input int flows_list [$]);
    background_stop = 1'b0;
    fork
      background_traffic(flows_list, 1000000, 3);
    join_none
  endtask

  // Firmware brings the block to rest before a test.
  task automatic stop_traffic(input string when);
    background_stop = 1'b1;
    wait_idle(10000, when);
  endtask

  task automatic test_tap();
    int flows_list [$];
    int pointers [$];
    word_t words [$];
    logic [3:0] captured;
    logic [63:0] value;
    logic [63:0] pattern;
    longint out_before;
    word_t word0;
    word_t word1;
    int outer;
    int inner;
    logic [13:0] bist_expect;

    // A run with +stuck_ram gives one macro a fault and names its fail bit
    bist_expect = '0;
    void'($value$plusargs("bist_expect=%h", bist_expect));

    bring_up();
    stim.vxlan_push_record(1, word0, word1, outer, inner);
    load_record('h10, word0, word1, outer, inner, 14);
    load_marker('h20, 4);
    for (int p = 'h10; p <= 'h21; p++)
      if (model.action_known[p]) begin
        pointers.push_back(p);
        words.push_back(model.action[p]);
      end
    enable_ports();
    for (int i = 0; i < 8; i++)
      flows_list.push_back(stim.new_flow(-1, i % 2 == 0 ? 'h10 : 'h20, 0));
    start_traffic(flows_list);

    // IDCODE, capture and BYPASS
    check_idcode("after trst_n");
    tap_ir(4'h1, captured);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captured %04b", captured));
    check_idcode("with IDCODE loaded");
    for (int code = 0; code < 2; code++) begin
      tap_ir(code == 0 ? 4'hF : 4'h7, captured);
      pattern = {stim.random32(RNG_TEST), stim.random32(RNG_TEST)};
      tap_dr(pattern, 40, value);
      if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0])
        fail($sformatf("BYPASS shifted %010h for %010h", value[39:0], pattern[39:0]));
    end
    tap_ir(4'h4, captured);
    tap_dr(64'h0, 15, value);
    if (value[14:0] !== 15'h0)
      fail($sformatf("MBIST_STATUS %04h before any BIST", value[14:0]));
    tap_idle(4);
    stop_traffic("before SCAN_MODE");

    // SCAN_MODE entry and exit
    tap_instruction_locking(4'h2);
    repeat (40) @(posedge clk);
    expect_status(32'hB, 32'hA, "in SCAN_MODE");
    out_before = model.packets_out_total;
    send_packet(flows_list[0], 0);
    expect_refused(200, "in SCAN_MODE");
    tap_ir(4'hF, captured);
    repeat (40) @(posedge clk);
    expect_status(32'hB, 32'h2, "after leaving SCAN_MODE");
    csr_write(REG_CTRL, 32'h1);
    expect_refused(100, "ENABLE after SCAN_MODE");
    expect_status(32'h3, 32'h2, "ENABLE after SCAN_MODE");
    if (model.packets_out_total != out_before)
      fail("a packet left while the tested flag was set");
    pulse_main_reset(4);
    reload_and_enable(pointers, words);
    start_traffic(flows_list);
    repeat (600) @(posedge clk);
    expect_status(32'hB, 32'h1, "after rst_n and ENABLE");
    stop_traffic("before MBIST_RUN");

    // MBIST_RUN to the end
    // It is entered with tck stopped low after the falling edge in
    // Update-IR, where the instruction takes effect.
    tap_stop_in_update = 1'b1;
    tap_instruction_locking(4'h3);
    tap_stop_in_update = 1'b0;
    repeat (300) @(posedge clk);
    expect_status(32'hB, 32'hA, "MBIST_RUN with tck stopped in Update-IR");
    tck_run = 1'b1;
    repeat (40) @(posedge clk);
    expect_status(32'hB, 32'hA, "during MBIST_RUN");
    tap_ir(4'h4, captured);
    value = '0;
    for (int poll = 0; poll < 200 && value[0] !== 1'b1; poll++)
      tap_dr(64'h0, 15, value);
    if (value[0] !== 1'b1)
      fail("MBIST_STATUS never showed done");
    else if (value[14:1] !== bist_expect)
      fail($sformatf("MBIST_STATUS fail bits %04h, expected %04h", value[14:1], bist_expect));
    else
      $display("MBIST done, fail bits %04h as expected", value[14:1]);
    tap_logic_reset();
    repeat (40) @(posedge clk);
    expect_status(32'hB, 32'h2, "after Test-Logic-Reset");
    pulse_main_reset(4);
    reload_and_enable(pointers, words);
    start_traffic(flows_list);
    repeat (600) @(posedge clk);

    // BIST stopped by trst_n
    tap_instruction_locking(4'h3);
    repeat (1000) @(posedge clk);
    #(3.7);
    trst_n = 1'b0;
    tms = 1'b1;
    #(45.0);
    trst_n = 1'b1;
    tap_instruction = 4'h1;
    tap_update_cycle = cycle;
    tap_idle(1);
    repeat (40) @(posedge clk);
    expect_status(32'hB, 32'h2, "after BIST stopped by trst_n");
    check_idcode("after BIST stopped by trst_n");
    csr_write(REG_CTRL, 32'h1);
    expect_refused(200, "ENABLE after a stopped BIST");
    pulse_main_reset(4);
    reload_and_enable(pointers, words);
    repeat (600) @(posedge clk);
    stop_traffic("before the last SCAN_MODE");

    // trst_n with tck stopped
    tap_instruction_locking(4'h2);
    repeat (40) @(posedge clk);
    expect_status(32'h8, 32'h8, "in SCAN_MODE");
    tap_move(1'b1);
    tap_move(1'b0);
    tck_run = 1'b0;
    #(45.0);
    tms = 1'b1;
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    tap_instruction = 4'h1;
    tap_update_cycle = cycle;
    repeat (40) @(posedge clk);
    expect_status(32'hB, 32'h2, "after trst_n with tck stopped");
    #(10.0);
    tck_run = 1'b1;
    tap_idle(1);
    check_idcode("after trst_n with tck stopped");
    pulse_main_reset(4);
    reload_and_enable(pointers, words);
    start_traffic(flows_list);
    repeat (600) @(posedge clk);
    stop_traffic("tap");
    check_counters("tap");
  endtask

  // FRAMING AND REGISTERS
  task automatic test_framing();
    int f [4];
    logic [15:0] unmapped [8] = '{16'h0018, 16'h0020, 16'h0030, 16'h003C, 16'h0080, 16'h0120, 16'h0200, 16'hFFFC};
    logic [31:0] value;
    logic [1:0] resp;

    bring_up();
    load_marker('h10, 1);
    load_marker('h12, 2);
    enable_ports();
    for (int i = 0; i < 4; i++)
      f[i] = stim.new_flow(-1, 'h10 + 2 * (i % 2), 0);

    // Lone last beat
    send_beat(f[0], 1'b1, 0);
    send_packet(f[1], 0);
    wait_idle(2000, "lone last beat");
    check_counters("lone last beat");

    // Replaced first beat
    send_beat(f[0], 1'b0, 0);
    send_packet(f[1], 0);
    wait_idle(2000, "replaced first beat");
    check_counters("replaced first beat");

    // Mixed framing
    send_beat(f[2], 1'b0, 3);
    send_beat(f[3], 1'b0, 0);
    send_packet(f[0], 5);
    send_beat(f[1], 1'b1, 0);
    send_beat(f[1], 1'b1, 2);
    send_packet(f[2], 0);
    wait_idle(2000, "mixed framing");
    check_counters("mixed framing");

    // Random framing with backpressure
    out_ready_percent = 60;
    for (int n = 0; n < 400; n++) begin
      int kind;
      kind = stim.random_range(RNG_TEST, 0, 9);
      if (kind == 0)
        send_beat(f[stim.random_range(RNG_TEST, 0, 3)], 1'b1, stim.random_range(RNG_GAPS, 0, 2));
      else if (kind == 1)
        send_beat(f[stim.random_range(RNG_TEST, 0, 3)], 1'b0, stim.random_range(RNG_GAPS, 0, 2));
      else
        send_packet(f[stim.random_range(RNG_TEST, 0, 3)], stim.random_range(RNG_GAPS, 0, 2));
      while (in_queue.size() > 8)
        @(posedge clk);
    end
    wait_idle(5000, "random framing");
    out_ready_percent = 100;
    check_counters("random framing");

    // Registers
    csr_read(REG_ID, value);
    csr_read(16'h0001, value);
    csr_read(16'h0003, value);
    csr_read(REG_CTRL, value);
    expect_status(32'hF, 32'h5, "ports open, no drain pending");
    for (int i = 0; i < 16; i++)
      csr_write(REG_STAGE0 + 16'(4 * i), stim.random32(RNG_TEST));
    for (int i = 0; i < 16; i++)
      csr_read(REG_STAGE0 + 16'(4 * i), value);
    axil_write_strobe(REG_STAGE0 + 16'h8, 32'h0000_0000, 4'b0101, resp);
    csr_read(REG_STAGE0 + 16'h8, value);
    axil_write_strobe(REG_STAGE0 + 16'hA, 32'hFFFF_FFFF, 4'b1000, resp);
    csr_read(REG_STAGE0 + 16'h8, value);
    csr_write(16'h0200, 32'hFFFF_FFFF);
    csr_write(16'h0030, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      csr_read(unmapped[i], value);
    csr_write(REG_LEASE, 32'h0001_0005);
    csr_read(REG_LEASE, value);
    csr_write(REG_LEASE, 32'h0);

    // Staging registers keep their words while others are written
    for (int i = 0; i < 16; i++)
      csr_write(REG_STAGE0 + 16'(4 * i), stim.random32(RNG_TEST));
    for (int i = 15; i >= 0; i--) begin
      csr_write(16'h0200 + 16'(4 * i), stim.random32(RNG_TEST));
      csr_read(REG_STAGE0 + 16'(4 * i), value);
    end

    // Accesses during rst_n
    #(period_ns * 0.3);
    main_reset_assert();
    repeat (20) @(posedge clk);
    axil_read(REG_EPOCH, value, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("EPOCH read during rst_n answered %02b", resp));
    axil_write(REG_LEASE, 32'h7, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("LEASE write during rst_n answered %02b", resp));
    axil_read(REG_ID, value, resp);
    axil_read(REG_STAGE0, value, resp);
    #(period_ns * 0.3);
    main_reset_release();
    recover_after_main_reset();
    csr_read(REG_LEASE, value);
    send_packet(f[0], 0);
    send_packet(f[1], 0);
    wait_idle(2000, "after rst_n");
    check_counters("framing");
  endtask

  // REWRITE
  task automatic test_rewrite();
    int flows_list [$];
    int target_flows [$];
    int next_ptr;
    word_t word0;
    word_t word1;
    int outer;
    int inner;
    int shifts [11][2] = '{'{1, 0}, '{2, 0}, '{8, 0}, '{14, 0}, '{56, 0}, '{0, 4}, '{0, 14}, '{8, 14}, '{56, 14},
                           '{4, 4}, '{31, 7}};

    bring_up();
    enable_ports();
    next_ptr = 2;

    // Tunnel push
    for (int variant = 0; variant < 2; variant++) begin
      stim.vxlan_push_record(variant, word0, word1, outer, inner);
      load_record(next_ptr, word0, word1, outer, inner, 14);
      for (int i = 0; i < 2; i++)
        flows_list.push_back(stim.new_flow(-1, next_ptr, 0));
      next_ptr += 2;
    end

    // NAT with a checksum constant
    for (int i = 0; i < 2; i++) begin
      int f;
      f = stim.new_flow(-1, next_ptr, 0);
      stim.nat_record(f, word0, word1);
      load_record(next_ptr, word0, word1, -1, SLOTS_IN_USE >= 4 ? 14 : -1, 0);
      flows_list.push_back(f);
      next_ptr += 2;
    end

    // SET, NOP and reserved codes
    for (int variant = 0; variant < 2; variant++) begin
      load_record(next_ptr, stim.set_record(variant), stim.random_bytes_word(56), -1, -1, 0);
      flows_list.push_back(stim.new_flow(-1, next_ptr, 0));
      next_ptr += 2;
    end

    // Tunnel pop
    load_record(next_ptr, stim.pop_record(), stim.random_bytes_word(56), SLOTS_IN_USE >= 4 ? 14 : -1, -1, 14);
    for (int i = 0; i < 2; i++)
      flows_list.push_back(stim.new_flow(-1, next_ptr, 1));
    next_ptr += 2;

    // Push and pop lengths
    foreach (shifts[s]) begin
      int moved;
      moved = 14 + shifts[s][0] - shifts[s][1];
      load_record(next_ptr, stim.shift_record(shifts[s][0], shifts[s][1]), stim.random_bytes_word(56), -1,
                  moved % 2 == 0 && SLOTS_IN_USE >= 4 ? moved : -1, 0);
      flows_list.push_back(stim.new_flow(-1, next_ptr, 0));
      next_ptr += 2;
    end

    // Random records
    for (int r = 0; r < 16; r++) begin
      int ptr;
      ptr = r == 15 ? 255 : next_ptr;
      stim.random_record(42, word0, word1);
      load_record(ptr, word0, word1, -1, -1, 0);
      flows_list.push_back(stim.new_flow(-1, ptr, 0));
      if (r != 15)
        next_ptr += 2;
    end

    // Checksum targets at every offset for both accumulators
    // Record k takes the next record's word 0 as its template, and the last
    // one takes word 0 of the random record at 255. Offset 127 is left out,
    // since its field would end past the window. Two flows share each record
    // so that the fixed header bytes under a target differ.
    for (int k = 0; k < 127; k++) begin
      stage_word(stim.target_record(k, (k + 64) % 127, 1'b0));
      csr_write(REG_COMMIT, 'h80 + k);
    end
    for (int k = 0; k < 254; k++)
      target_flows.push_back(stim.new_flow(-1, 'h80 + k % 127, 0));
    foreach (target_flows[i])
      flows_list.push_back(target_flows[i]);

    // Packets of each record
    for (int round = 0; round < 6; round++) begin
      foreach (flows_list[i]) begin
        int ttl;
        int frame_length;
        int header_length;
        ttl = round == 0 ? 0 : (round == 1 ? 1 : stim.random_range(RNG_DATA, 2, 255));
        frame_length = round % 2 == 0 ? 64 : 1500;
        header_length = stim.flow_kind[flows_list[i]] == 1 ? 72 : (round < 3 ? 42 : stim.random_range(RNG_TEST, 42, 72));
        send_packet_at(flows_list[i], frame_length, header_length, ttl, stim.random_range(RNG_GAPS, 0, 1), 0);
        while (in_queue.size() > 8)
          @(posedge clk);
      end
    end
    wait_idle(10000, "rewrite");

    // Checksum targets of one accumulator alone
    // The records are rewritten while no packet is in flight, first with A
    // alone at offset k, then with B alone, each over random payload bytes.
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 127; k++) begin
        stage_word(stim.target_record(side == 0 ? k : -1, side == 1 ? k : -1, 1'b1));
        csr_write(REG_COMMIT, 'h80 + k);
      end
      for (int round = 0; round < 3; round++)
        foreach (target_flows[i]) begin
          send_packet_at(target_flows[i], round == 1 ? 1500 : 64, stim.random_range(RNG_TEST, 42, 72),
                         stim.random_range(RNG_DATA, 0, 255), stim.random_range(RNG_GAPS, 0, 1), 0);
          while (in_queue.size() > 8)
            @(posedge clk);
        end
      wait_idle(10000, side == 0 ? "targets of A alone" : "targets of B alone");
    end
    check_counters("rewrite");
  endtask

  // RUN ONE TEST
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "misses": test_misses();
      "fills": test_fills();
      "control": test_control();
      "epoch": test_epoch();
      "tap": test_tap();
      "framing": test_framing();
      "rewrite": test_rewrite();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
