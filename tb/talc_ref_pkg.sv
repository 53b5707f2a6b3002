package talc_ref_pkg;

  typedef logic [1023:0] window_t;
  typedef logic [319:0] key_t;
  typedef logic [511:0] word_t;

  // MICRO-OP CODES
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_SET = 3'd1;
  localparam logic [2:0] OP_NAT = 3'd2;
  localparam logic [2:0] OP_TTL = 3'd3;
  localparam logic [2:0] OP_LEN = 3'd4;
  localparam logic [2:0] OP_CSUM = 3'd5;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_EPOCH = 16'h000C;
  localparam logic [15:0] REG_LEASE = 16'h0010;
  localparam logic [15:0] REG_COMMIT = 16'h0014;
  localparam logic [15:0] REG_STAGE0 = 16'h0040;
  localparam logic [15:0] REG_CNT_HIT = 16'h0100;
  localparam logic [15:0] REG_CNT_MISS = 16'h0104;
  localparam logic [15:0] REG_CNT_MERGE = 16'h0108;
  localparam logic [15:0] REG_CNT_FILL = 16'h010C;
  localparam logic [15:0] REG_CNT_FILL_DROP = 16'h0110;
  localparam logic [15:0] REG_CNT_RX_DROP = 16'h0114;
  localparam logic [15:0] REG_CNT_PKT_OUT = 16'h0118;
  localparam logic [15:0] REG_CNT_EXPIRED = 16'h011C;

  localparam logic [31:0] ID_VALUE = 32'h7A1C0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h17A1C001;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CRC-32 OF THE KEY
  function automatic logic [31:0] key_hash(input key_t key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 320; i++) begin
      if (crc[0] ^ key[i])
        crc = (crc >> 1) ^ 32'hEDB8_8320;
      else
        crc = crc >> 1;
    end
    return ~crc;
  endfunction

  // Key bits at the exponents of the CRC-32 polynomial, counted from key bit
  // 319 down. XOR of this pattern into a key leaves its CRC unchanged.
  function automatic key_t crc_null_pattern();
    key_t pattern;
    int exponents [15] = '{32, 26, 23, 22, 16, 12, 11, 10, 8, 7, 5, 4, 2, 1, 0};
    pattern = '0;
    foreach (exponents[i])
      pattern[319 - exponents[i]] = 1'b1;
    return pattern;
  endfunction

  // ONE'S-COMPLEMENT ARITHMETIC
  function automatic logic [15:0] ones_fold(input logic [31:0] sum);
    while (sum[31:16] != 16'd0)
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    return ones_fold({16'd0, a} + {16'd0, b});
  endfunction

  function automatic logic [15:0] get_word16(input window_t w, input int i);
    logic [15:0] value;
    value[15:8] = w[8*i +: 8];
    value[7:0] = (i + 1 < 128) ? w[8*(i+1) +: 8] : 8'd0;
    return value;
  endfunction

  function automatic window_t put_byte(input window_t w, input int i, input logic [7:0] value);
    if (i >= 0 && i < 128)
      w[8*i +: 8] = value;
    return w;
  endfunction

  function automatic logic [15:0] window_sum(input window_t w);
    logic [31:0] sum;
    sum = '0;
    for (int word = 0; word < 64; word++)
      sum = sum + {16'd0, w[16*word +: 8], w[16*word+8 +: 8]};
    return ones_fold(sum);
  endfunction

  // IPv4 header sum
  function automatic logic [15:0] ipv4_sum(input window_t w, input int offset);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < 20; i += 2)
      sum = sum + {16'd0, get_word16(w, offset + i)};
    return ones_fold(sum);
  endfunction

  // REWRITE
  function automatic logic [7:0] rewrite_length(input logic [63:0] meta, input word_t word0);
    int push_length;
    int pop_length;
    int header_length;
    push_length = int'(word0[65:60]);
    pop_length = int'(word0[72:66]);
    header_length = int'(meta[6:0]);
    return 8'(header_length - pop_length + push_length);
  endfunction

  function automatic window_t rewrite_window(input window_t in_window, input logic [63:0] meta,
                                             input word_t word0, input word_t word1, input int slots);
    window_t w;
    window_t previous;
    int push_length;
    int pop_length;
    int frame_length;
    logic [15:0] acc_a;
    logic [15:0] acc_b;
    int target_a;
    int target_b;

    push_length = int'(word0[65:60]);
    pop_length = int'(word0[72:66]);
    frame_length = int'(meta[22:7]);

    // Push and pop
    w = '0;
    for (int i = 0; i < 128; i++) begin
      if (i < push_length)
        w[8*i +: 8] = word1[8*i +: 8];
      else if (i - push_length + pop_length < 128)
        w[8*i +: 8] = in_window[8*(i - push_length + pop_length) +: 8];
    end

    // Micro-ops in slot order
    acc_a = '0;
    acc_b = '0;
    target_a = -1;
    target_b = -1;
    for (int k = 0; k < slots; k++) begin
      logic [11:0] op;
      logic [79:0] operand;
      int offset;
      bit changes;
      op = word0[12*k +: 12];
      operand = word0[80 + 80*k +: 80];
      offset = int'(op[6:0]);
      previous = w;
      changes = 1'b1;
      case (op[11:9])
        OP_SET: begin
          int count;
          count = int'(operand[71:64]);
          if (count >= 1 && count <= 8)
            for (int j = 0; j < count; j++)
              w = put_byte(w, offset + j, operand[8*j +: 8]);
        end
        OP_NAT: begin
          int port_offset;
          for (int j = 0; j < 4; j++)
            w = put_byte(w, offset + j, operand[8*j +: 8]);
          port_offset = int'(operand[55:48]);
          w = put_byte(w, port_offset, operand[39:32]);
          w = put_byte(w, port_offset + 1, operand[47:40]);
        end
        OP_TTL: begin
          if (w[8*offset +: 8] != 8'd0)
            w[8*offset +: 8] = w[8*offset +: 8] - 8'd1;
        end
        OP_LEN: begin
          logic [15:0] value;
          value = 16'(frame_length + push_length - pop_length - int'({operand[7:0], operand[15:8]}));
          w = put_byte(w, offset, value[15:8]);
          w = put_byte(w, offset + 1, value[7:0]);
        end
        OP_CSUM: begin
          changes = 1'b0;
          if (op[8]) begin
            target_a = offset;
            acc_a = ones_add(acc_a, {operand[7:0], operand[15:8]});
          end
          if (op[7]) begin
            target_b = offset;
            acc_b = ones_add(acc_b, {operand[7:0], operand[15:8]});
          end
        end
        default: changes = 1'b0;
      endcase
      if (changes) begin
        logic [15:0] delta;
        delta = ones_add(window_sum(w), ~window_sum(previous));
        if (op[8])
          acc_a = ones_add(acc_a, delta);
        if (op[7])
          acc_b = ones_add(acc_b, delta);
      end
    end

    // Checksum fold
    if (target_a >= 0) begin
      logic [15:0] field;
      field = ~ones_add(~get_word16(w, target_a), acc_a);
      w = put_byte(w, target_a, field[15:8]);
      w = put_byte(w, target_a + 1, field[7:0]);
    end
    if (target_b >= 0) begin
      logic [15:0] field;
      field = ~ones_add(~get_word16(w, target_b), acc_b);
      w = put_byte(w, target_b, field[15:8]);
      w = put_byte(w, target_b + 1, field[7:0]);
    end
    return w;
  endfunction

  // RECORD FIELDS
  function automatic logic [11:0] micro_op(input logic [2:0] opcode, input bit sum_a, input bit sum_b,
                                      input int offset);
    return {opcode, sum_a, sum_b, 7'(offset)};
  endfunction

  function automatic word_t put_micro_op(input word_t word0, input int slot, input logic [11:0] op,
                                    input logic [79:0] operand);
    word0[12*slot +: 12] = op;
    word0[80 + 80*slot +: 80] = operand;
    return word0;
  endfunction

  function automatic word_t put_shift(input word_t word0, input int push_length, input int pop_length);
    word0[65:60] = 6'(push_length);
    word0[72:66] = 7'(pop_length);
    return word0;
  endfunction

  // Big-endian 16-bit operand
  function automatic logic [79:0] operand16(input logic [15:0] value);
    logic [79:0] operand;
    operand = '0;
    operand[7:0] = value[15:8];
    operand[15:8] = value[7:0];
    return operand;
  endfunction

  // FLOW AND PACKET STATE
  typedef enum int {
    FLOW_UNCACHED,  // not valid in the cache
    FLOW_CACHED,    // valid and within the lease, so a lookup must hit
    FLOW_STALE,     // valid but older than the lease, so a lookup must miss
    FLOW_UNKNOWN    // either, while an effect is in flight
  } flow_state_e;

  typedef struct {
    key_t key;
    logic [31:0] hash;
    int ptr;
    int old_ptr;
    bit install;
    flow_state_e state;
    int outstanding;
    int requests;
    int age;
    longint last_fill;
    longint last_request;
    bit request_due;
  } flow_t;

  // A packet keeps the record words it may use, as they stood when it was
  // taken. Firmware changes a record only once no packet can still read it.
  typedef struct {
    int id;
    int flow;
    window_t window;
    logic [63:0] meta;
    longint cycle;
    int ptr_a;
    int ptr_b;
    word_t word0_a;
    word_t word1_a;
    word_t word0_b;
    word_t word1_b;
    bit lossy;
    bit content_free;
  } packet_t;

  class talc_ref_model;
    int slots;
    int errors;
    int max_errors;
    longint now;
    int trace_flow;  // events of this flow are printed, -1 for none

    word_t action [256];
    bit action_known [256];
    int outer_ipv4 [256];
    int inner_ipv4 [256];
    int outer_length_adjust [256];
    logic [31:0] stage [16];
    bit stage_known [16];

    flow_t flows [$];
    packet_t expected [$];
    int next_packet_id;

    // Output stream position
    bit out_mid;
    bit out_match_a;
    bit out_match_b;
    longint latency_last;
    int packets_out_total;
    int ipv4_checked;

    // Live miss entries as seen on the ports
    bit tag_live [16];
    int tag_flow [16];

    // Main-domain state and counters since the last rst_n
    int epoch;
    int lease;
    int withdrawals_open;  // FLUSH or EPOCH_ADVANCE writes not yet answered
    bit tested;
    bit lossy_window;
    bit lock_window;
    longint count_pkt_in;
    longint count_pkt_out;
    longint count_rx_drop;
    longint count_miss;
    longint count_fill;
    longint count_fill_drop;

    function new(int slots);
      this.slots = slots;
      errors = 0;
      max_errors = 20;
      now = 0;
      trace_flow = -1;
      next_packet_id = 0;
      foreach (action[i]) begin
        action[i] = '0;
        action_known[i] = 1'b0;
        outer_ipv4[i] = -1;
        inner_ipv4[i] = -1;
        outer_length_adjust[i] = 0;
      end
      foreach (stage[i]) begin
        stage[i] = '0;
        stage_known[i] = 1'b0;
      end
      out_mid = 1'b0;
      out_match_a = 1'b0;
      out_match_b = 1'b0;
      latency_last = 0;
      packets_out_total = 0;
      ipv4_checked = 0;
      withdrawals_open = 0;
      main_reset();
    endfunction

    function void trace(int f, string event_text);
      if (f == trace_flow)
        $display("cycle %0d: flow %0d: %s (state %s, %0d unanswered)", now, f, event_text, flows[f].state.name(),
                 flows[f].outstanding);
    endfunction

    function void fail(string reason);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL: cycle %0d: %s", now, reason);
    endfunction

    // FLOWS
    function int add_flow(key_t key, int ptr);
      flow_t f;
      f.key = key;
      f.hash = key_hash(key);
      f.ptr = ptr;
      f.old_ptr = -1;
      f.install = 1'b1;
      f.state = FLOW_UNCACHED;
      f.outstanding = 0;
      f.requests = 0;
      f.age = -1;
      f.last_fill = -1000;
      f.last_request = -1000;
      f.request_due = 1'b0;
      flows.push_back(f);
      return flows.size() - 1;
    endfunction

    function int find_flow(key_t key);
      foreach (flows[i])
        if (flows[i].key == key)
          return i;
      return -1;
    endfunction

    function int flow_set(int f);
      return int'(flows[f].hash[7:0]);
    endfunction

    // A pointer change takes effect for packets accepted after the flow was
    // withdrawn. Until then either pointer is right.
    function void remap_flow(int f, int ptr);
      flows[f].old_ptr = flows[f].ptr;
      flows[f].ptr = ptr;
    endfunction

    function void settle_flow(int f);
      flows[f].old_ptr = -1;
    endfunction

    function void clear_request_counts();
      foreach (flows[i])
        flows[i].requests = 0;
    endfunction

    function int present_in_set(int set);
      int count;
      count = 0;
      foreach (flows[i])
        if (flow_set(i) == set && flows[i].state != FLOW_UNCACHED)
          count++;
      return count;
    endfunction

    function void installed(int f);
      int set;
      set = flow_set(f);
      flows[f].state = FLOW_CACHED;
      flows[f].age = epoch;
      flows[f].last_fill = now;
      if (lease > epoch)
        flows[f].state = FLOW_STALE;
      if (withdrawals_open > 0)
        flows[f].state = FLOW_UNKNOWN;
      if (present_in_set(set) > 2)
        foreach (flows[i])
          if (i != f && flow_set(i) == set && flows[i].state != FLOW_UNCACHED)
            flows[i].state = FLOW_UNKNOWN;
    endfunction

    function void all_flows(flow_state_e state);
      foreach (flows[i])
        flows[i].state = state;
    endfunction

    // WITHDRAWALS
    // A FLUSH or EPOCH_ADVANCE write cancels the install of every fill taken
    // up to its handshake, so that fill leaves no line of the new epoch. A
    // fill taken between the handshake and the B response may install or
    // not, and one taken after the response installs. While the write is
    // open, a flow filled in the last 64 cycles may lose its install.
    function void withdrawal_started(bit clears);
      withdrawals_open++;
      foreach (flows[i])
        if (flows[i].state != FLOW_UNCACHED && (clears || flows[i].last_fill + 64 >= now))
          flows[i].state = FLOW_UNKNOWN;
    endfunction

    function void withdrawal_ended();
      withdrawals_open--;
    endfunction

    // Flush or epoch wrap
    function void cache_cleared(longint handshake);
      foreach (flows[i]) begin
        if (flows[i].last_fill > handshake && flows[i].state != FLOW_UNCACHED)
          flows[i].state = FLOW_UNKNOWN;
        else
          flows[i].state = FLOW_UNCACHED;
      end
    endfunction

    // A line filled before the handshake keeps the old epoch as its age, or
    // was not written. The age of a later one is not known.
    function void epoch_advanced(longint handshake);
      epoch = (epoch + 1) % 65536;
      foreach (flows[i])
        if (flows[i].last_fill > handshake) begin
          flows[i].age = -1;
          if (flows[i].state != FLOW_UNCACHED)
            flows[i].state = FLOW_UNKNOWN;
        end
      if (epoch == 0) begin
        lease = 0;
        cache_cleared(handshake);
      end
    endfunction

    // RESETS AND LOCK
    function void clear_counts();
      count_pkt_in = 0;
      count_pkt_out = 0;
      count_rx_drop = 0;
      count_miss = 0;
      count_fill = 0;
      count_fill_drop = 0;
    endfunction

    function void main_reset();
      foreach (tag_live[i]) begin
        tag_live[i] = 1'b0;
        tag_flow[i] = -1;
      end
      foreach (flows[i]) begin
        flows[i].state = FLOW_UNCACHED;
        flows[i].outstanding = 0;
        flows[i].age = -1;
        flows[i].request_due = 1'b0;
      end
      foreach (expected[i])
        expected[i].lossy = 1'b1;
      epoch = 0;
      lease = 0;
      tested = 1'b0;
      lossy_window = 1'b1;
      lock_window = 1'b0;
      clear_counts();
    endfunction

    // Packets still inside at the end of a main reset are lost.
    function void main_reset_release();
      int lost;
      lost = 0;
      while (expected.size() > 0 && expected[0].lossy) begin
        void'(expected.pop_front());
        lost++;
      end
      if (expected.size() != 0)
        fail("packets accepted during the main reset");
      out_mid = 1'b0;
      lossy_window = 1'b0;
      lock_window = 1'b0;
      // Events at the edge where the reset started are not counted.
      clear_counts();
      foreach (flows[i])
        flows[i].state = FLOW_UNCACHED;
    endfunction

    // Packets released before the lock are sent with correct framing, but
    // their content is undefined where their reads met the BIST.
    function void test_lock();
      tested = 1'b1;
      lossy_window = 1'b1;
      lock_window = 1'b1;
      foreach (expected[i]) begin
        expected[i].lossy = 1'b1;
        expected[i].content_free = 1'b1;
      end
      all_flows(FLOW_UNKNOWN);
      foreach (flows[i])
        flows[i].request_due = 1'b0;
    endfunction

    // INPUT SIDE
    function void rx_drop();
      count_rx_drop++;
    endfunction

    function void register_packet(int f, window_t window, logic [63:0] meta, longint cycle);
      packet_t p;
      p.id = next_packet_id++;
      p.flow = f;
      p.window = window;
      p.meta = meta;
      p.cycle = cycle;
      p.ptr_a = flows[f].ptr;
      p.ptr_b = flows[f].old_ptr;
      p.word0_a = action[p.ptr_a];
      p.word1_a = action[(p.ptr_a + 1) % 256];
      p.word0_b = p.ptr_b >= 0 ? action[p.ptr_b] : '0;
      p.word1_b = p.ptr_b >= 0 ? action[(p.ptr_b + 1) % 256] : '0;
      p.lossy = lossy_window;
      p.content_free = lock_window;
      if (!action_known[p.ptr_a] || !action_known[(p.ptr_a + 1) % 256])
        fail($sformatf("packet %0d uses pointer %0d, whose record is not known", p.id, p.ptr_a));
      expected.push_back(p);
      trace(f, $sformatf("packet %0d taken", p.id));

      // A key that is neither valid nor pending must be requested. Shortly
      // after a fill its entry may still resolve the packet.
      if (!lossy_window && flows[f].outstanding == 0 && flows[f].last_fill + 64 < now
          && (flows[f].state == FLOW_UNCACHED || flows[f].state == FLOW_STALE))
        flows[f].request_due = 1'b1;
      count_pkt_in++;
    endfunction

    // OUTPUT SIDE
    function void predict(packet_t p, bit second, output window_t w, output logic [71:0] user);
      word_t word0;
      word_t word1;
      word0 = second ? p.word0_b : p.word0_a;
      word1 = second ? p.word1_b : p.word1_a;
      w = rewrite_window(p.window, p.meta, word0, word1, slots);
      user = {p.meta, rewrite_length(p.meta, word0)};
    endfunction

    function string beat_difference(logic [511:0] got, logic [511:0] want, int beat);
      for (int i = 0; i < 64; i++)
        if (got[8*i +: 8] !== want[8*i +: 8])
          return $sformatf("window byte %0d is %02h, expected %02h", 64*beat + i, got[8*i +: 8],
                           want[8*i +: 8]);
      return "data equal";
    endfunction

    function void out_beat(logic [511:0] data, logic [71:0] user, logic last, longint cycle);
      packet_t p;
      window_t window_a;
      window_t window_b;
      logic [71:0] user_a;
      logic [71:0] user_b;
      int beat;
      bit fits_a;
      bit fits_b;

      if (expected.size() == 0) begin
        fail($sformatf("output beat (tlast %0b) with no packet pending", last));
        return;
      end
      p = expected[0];
      beat = out_mid ? 1 : 0;
      if (last !== 1'(beat)) begin
        fail($sformatf("packet %0d beat %0d has tlast %0b", p.id, beat, last));
        if (beat == 1)
          out_mid = 1'b0;
        return;
      end

      predict(p, 1'b0, window_a, user_a);
      fits_a = (beat == 0 || out_match_a) && data === window_a[512*beat +: 512] && user === user_a;
      fits_b = 1'b0;
      if (p.ptr_b >= 0) begin
        predict(p, 1'b1, window_b, user_b);
        fits_b = (beat == 0 || out_match_b) && data === window_b[512*beat +: 512] && user === user_b;
      end
      if (p.content_free) begin
        fits_a = 1'b1;
        fits_b = 1'b0;
      end
      if (!fits_a && !fits_b) begin
        if (user !== user_a)
          fail($sformatf("packet %0d (flow %0d, pointer %0d) beat %0d: tuser %018h, expected %018h",
                         p.id, p.flow, p.ptr_a, beat, user, user_a));
        else
          fail($sformatf("packet %0d (flow %0d, pointer %0d) beat %0d: %s", p.id, p.flow, p.ptr_a,
                         beat, beat_difference(data, window_a[512*beat +: 512], beat)));
      end

      if (beat == 0) begin
        out_mid = 1'b1;
        out_match_a = fits_a;
        out_match_b = fits_b;
        latency_last = cycle - p.cycle;
      end else begin
        out_mid = 1'b0;
        void'(expected.pop_front());
        count_pkt_out++;
        packets_out_total++;
        if (!p.content_free)
          check_headers(fits_a ? window_a : window_b, fits_a ? p.ptr_a : p.ptr_b, fits_a ? p.word0_a : p.word0_b, p);
      end
    endfunction

    // Independent header checks
    function void check_headers(window_t w, int ptr, word_t word0, packet_t p);
      if (outer_ipv4[ptr] >= 0) begin
        int offset;
        int want_length;
        offset = outer_ipv4[ptr];
        if (ipv4_sum(w, offset) != 16'hFFFF)
          fail($sformatf("packet %0d: outer IPv4 checksum at byte %0d does not verify (sum %04h)",
                         p.id, offset, ipv4_sum(w, offset)));
        want_length = int'(p.meta[22:7]) + int'(word0[65:60]) - int'(word0[72:66])
                      - outer_length_adjust[ptr];
        if (get_word16(w, offset + 2) != 16'(want_length))
          fail($sformatf("packet %0d: outer IPv4 total length %0d, expected %0d", p.id,
                         get_word16(w, offset + 2), want_length));
        ipv4_checked++;
      end
      if (inner_ipv4[ptr] >= 0) begin
        if (ipv4_sum(w, inner_ipv4[ptr]) != 16'hFFFF)
          fail($sformatf("packet %0d: inner IPv4 checksum at byte %0d does not verify", p.id,
                         inner_ipv4[ptr]));
        ipv4_checked++;
      end
    endfunction

    function int pending();
      return expected.size();
    endfunction

    // At rest, every miss that the cache state called for has been requested.
    function void check_requests_due();
      foreach (flows[i])
        if (flows[i].request_due) begin
          fail($sformatf("no miss request for flow %0d, which was neither cached nor pending", i));
          flows[i].request_due = 1'b0;
        end
    endfunction

    // MISS REQUESTS AND FILLS
    // A request taken at the edge where a main reset starts belongs to the
    // block's state before the reset, which the reset forgets.
    function int miss_request(logic [383:0] data, bit live);
      key_t key;
      logic [31:0] hash;
      int tag;
      int f;
      key = data[319:0];
      hash = data[351:320];
      tag = int'(data[355:352]);
      count_miss++;
      if (data[383:356] != '0)
        fail("miss request with nonzero bits 383:356");
      if (hash != key_hash(key))
        fail($sformatf("miss request hash %08h, CRC-32 of its key is %08h", hash, key_hash(key)));
      f = find_flow(key);
      if (f < 0) begin
        fail("miss request for a key that no packet carried");
        return -1;
      end
      trace(f, $sformatf("miss request, tag %0d, live %0b", tag, live));
      if (!live)
        return f;
      if (tag_live[tag])
        fail($sformatf("miss request for flow %0d with tag %0d, which flow %0d holds unanswered",
                       f, tag, tag_flow[tag]));
      if (flows[f].state == FLOW_CACHED)
        fail($sformatf("miss request for flow %0d, which is cached (age %0d, lease %0d, %0d flows on its set)", f,
                       flows[f].age, lease, present_in_set(flow_set(f))));
      if (flows[f].outstanding > 0)
        fail($sformatf("second miss request for flow %0d while one is unanswered", f));
      flows[f].outstanding++;
      flows[f].requests++;
      flows[f].request_due = 1'b0;
      flows[f].last_request = now;
      if (flows[f].state == FLOW_STALE)
        flows[f].state = FLOW_UNKNOWN;
      tag_live[tag] = 1'b1;
      tag_flow[tag] = f;
      return f;
    endfunction

    function void fill_accepted(logic [383:0] data);
      key_t key;
      int tag;
      int f;
      bit install;
      key = data[319:0];
      install = data[360];
      tag = int'(data[364:361]);
      count_fill++;
      f = find_flow(key);
      if (f >= 0)
        trace(f, $sformatf("fill taken, tag %0d, install %0b", tag, install));
      if (tag_live[tag] && tag_flow[tag] == f) begin
        tag_live[tag] = 1'b0;
        flows[f].outstanding--;
        flows[f].last_fill = now;
        if (install)
          installed(f);
        else if (flows[f].state == FLOW_CACHED)
          flows[f].state = FLOW_UNKNOWN;
      end else begin
        // Taken only by an entry that waits for this key, else dropped
        count_fill_drop++;
      end
    endfunction

    // REGISTERS
    function bit is_main(logic [15:0] address);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      return a == REG_CTRL || a == REG_STATUS || a == REG_EPOCH || a == REG_LEASE || a == REG_COMMIT
             || (a >= REG_CNT_HIT && a <= REG_CNT_EXPIRED);
    endfunction

    function void stage_write(int index, logic [31:0] data, logic [3:0] strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          stage[index][8*b +: 8] = data[8*b +: 8];
      if (strobe != 4'hF && !stage_known[index])
        return;
      stage_known[index] = 1'b1;
    endfunction

    function void lite_reset();
      foreach (stage[i]) begin
        stage[i] = '0;
        stage_known[i] = 1'b1;
      end
    endfunction

    function word_t staged_word();
      word_t word;
      for (int i = 0; i < 16; i++)
        word[32*i +: 32] = stage[i];
      return word;
    endfunction

    function bit staged_known();
      foreach (stage_known[i])
        if (!stage_known[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function void commit_done(int address);
      if (!staged_known())
        fail("commit of a staged word that the bench does not know");
      action[address] = staged_word();
      action_known[address] = 1'b1;
    endfunction

    // Register reads
    function void read_check(logic [15:0] address, logic [31:0] data, logic [1:0] resp, bit slverr_allowed);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (resp == RESP_SLVERR && is_main(a) && slverr_allowed)
        return;
      if (resp !== RESP_OKAY) begin
        fail($sformatf("read of %04h answered %02b", address, resp));
        return;
      end
      if (a == REG_ID) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %08h", data));
      end else if (a == REG_CTRL || a == REG_COMMIT) begin
        if (data !== 32'd0)
          fail($sformatf("write-only register %04h reads %08h", a, data));
      end else if (a == REG_EPOCH) begin
        if (data !== 32'(epoch))
          fail($sformatf("EPOCH reads %08h, expected %08h", data, epoch));
      end else if (a == REG_LEASE) begin
        if (data !== 32'(lease))
          fail($sformatf("LEASE reads %08h, expected %08h", data, lease));
      end else if (a >= REG_STAGE0 && a < REG_STAGE0 + 16'h40) begin
        int index;
        index = int'((a - REG_STAGE0) >> 2);
        if (stage_known[index] && data !== stage[index])
          fail($sformatf("STAGE%0d reads %08h, expected %08h", index, data, stage[index]));
      end else if (a == REG_STATUS || (a >= REG_CNT_HIT && a <= REG_CNT_EXPIRED)) begin
        // settled values checked by the tests
      end else begin
        if (data !== 32'd0)
          fail($sformatf("unmapped address %04h reads %08h", address, data));
      end
    endfunction
  endclass

endpackage
