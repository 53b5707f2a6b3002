package talc_stim_pkg;
  import talc_ref_pkg::*;

  // Random streams, one for each use, so that changing one does not move the
  // others
  localparam int RNG_TEST = 0;
  localparam int RNG_GAPS = 1;
  localparam int RNG_OUT_READY = 2;
  localparam int RNG_MISS_READY = 3;
  localparam int RNG_FILL_DELAY = 4;
  localparam int RNG_LITE = 5;
  localparam int RNG_DATA = 6;
  localparam int RNG_FILL_SPARE = 7;

  class talc_stimulus;
    logic [63:0] rng [8];
    logic [31:0] crc_table [256];
    window_t flow_header [$];
    int flow_kind [$];
    int slots;
    talc_ref_model model;

    function new(talc_ref_model model, int seed, int slots);
      this.model = model;
      this.slots = slots;
      for (int i = 0; i < 8; i++)
        rng[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1) + 64'h0123_4567_89AB_CDEF * 64'(i + 1);
      for (int i = 0; i < 256; i++) begin
        logic [31:0] c;
        c = 32'(i);
        for (int b = 0; b < 8; b++)
          c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
        crc_table[i] = c;
      end
    endfunction

    // RANDOM NUMBERS
    function logic [31:0] random32(int stream);
      logic [63:0] x;
      x = rng[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      rng[stream] = x;
      return x[63:32] ^ x[31:0];
    endfunction

    function int random_range(int stream, int low, int high);
      return low + int'(random32(stream) % 32'(high - low + 1));
    endfunction

    function bit chance(int stream, int percent);
      return random_range(stream, 0, 99) < percent;
    endfunction

    // KEYS
    // Table-driven CRC for key search
    function logic [31:0] fast_hash(key_t key);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int j = 0; j < 40; j++)
        crc = (crc >> 8) ^ crc_table[crc[7:0] ^ key[8*j +: 8]];
      return ~crc;
    endfunction

    function key_t random_key();
      key_t key;
      for (int i = 0; i < 10; i++)
        key[32*i +: 32] = random32(RNG_TEST);
      return key;
    endfunction

    function key_t key_in_set(int set);
      key_t key;
      key = random_key();
      if (set >= 0)
        while (int'(fast_hash(key) & 32'hFF) != set)
          key = random_key();
      return key;
    endfunction

    // HEADERS
    function window_t put_ipv4(window_t w, int offset, int total_length, int ttl, logic [31:0] source,
                               logic [31:0] destination);
      logic [15:0] sum;
      logic [159:0] header;
      header = {8'h45, 8'h00, 16'(total_length), 16'(random32(RNG_DATA)), 16'h4000, 8'(ttl), 8'h11, 16'h0000,
                source, destination};
      for (int i = 0; i < 20; i++)
        w = put_byte(w, offset + i, header[159 - 8*i -: 8]);
      sum = ~ipv4_sum(w, offset);
      w = put_byte(w, offset + 10, sum[15:8]);
      w = put_byte(w, offset + 11, sum[7:0]);
      return w;
    endfunction

    function window_t put_udp(window_t w, int offset, logic [15:0] source_port, logic [15:0] destination_port,
                              int length);
      logic [63:0] header;
      header = {source_port, destination_port, 16'(length), 16'h0000};
      for (int i = 0; i < 8; i++)
        w = put_byte(w, offset + i, header[63 - 8*i -: 8]);
      return w;
    endfunction

    function logic [31:0] header_word(window_t w, int offset);
      return {w[8*offset +: 8], w[8*(offset+1) +: 8], w[8*(offset+2) +: 8], w[8*(offset+3) +: 8]};
    endfunction

    // FLOWS
    // Kind 0 is Ethernet, IPv4 and UDP; kind 1 is the same inside VXLAN.
    function int add_flow(key_t key, int ptr, int kind);
      window_t header;
      int f;
      f = model.add_flow(key, ptr);
      for (int i = 0; i < 32; i++)
        header[32*i +: 32] = random32(RNG_DATA);
      header[8*12 +: 8] = 8'h08;
      header[8*13 +: 8] = 8'h00;
      if (kind == 1) begin
        header = put_udp(header, 34, 16'(random32(RNG_DATA)), 16'd4789, 0);
        header[8*42 +: 8] = 8'h08;
        header[8*62 +: 8] = 8'h08;
        header[8*63 +: 8] = 8'h00;
      end
      flow_header.push_back(header);
      flow_kind.push_back(kind);
      return f;
    endfunction

    function int new_flow(int set, int ptr, int kind);
      key_t key;
      key = key_in_set(set);
      while (model.find_flow(key) >= 0)
        key = key_in_set(set);
      return add_flow(key, ptr, kind);
    endfunction

    function void make_packet(int f, int frame_length, int header_length, int ttl, output window_t w,
                              output logic [63:0] meta);
      window_t base;
      base = flow_header[f];
      for (int i = 0; i < 32; i++)
        w[32*i +: 32] = random32(RNG_DATA);
      for (int i = 0; i < 14; i++)
        w[8*i +: 8] = base[8*i +: 8];
      w = put_ipv4(w, 14, frame_length - 14, flow_kind[f] == 1 ? 64 : ttl, header_word(base, 26),
                   header_word(base, 30));
      w = put_udp(w, 34, {base[8*34 +: 8], base[8*35 +: 8]}, {base[8*36 +: 8], base[8*37 +: 8]}, frame_length - 34);
      if (flow_kind[f] == 1) begin
        for (int i = 42; i < 64; i++)
          w[8*i +: 8] = base[8*i +: 8];
        w = put_ipv4(w, 64, frame_length - 64, ttl, header_word(base, 76), header_word(base, 80));
        w = put_udp(w, 84, {base[8*84 +: 8], base[8*85 +: 8]}, {base[8*86 +: 8], base[8*87 +: 8]},
                    frame_length - 84);
      end
      meta = {random32(RNG_DATA), 9'(random32(RNG_DATA)), 16'(frame_length), 7'(header_length)};
    endfunction

    // ACTION RECORDS
    function word_t random_bytes_word(int count);
      word_t word;
      word = '0;
      for (int i = 0; i < count; i++)
        word[8*i +: 8] = 8'(random32(RNG_DATA));
      return word;
    endfunction

    // Outer Ethernet, IPv4, UDP and VXLAN headers with zero lengths, and the
    // IPv4 checksum computed for the zero length.
    function word_t vxlan_template();
      window_t t;
      word_t word;
      t = '0;
      for (int i = 0; i < 12; i++)
        t[8*i +: 8] = 8'(random32(RNG_DATA));
      t[8*12 +: 8] = 8'h08;
      t = put_ipv4(t, 14, 0, 64, random32(RNG_DATA), random32(RNG_DATA));
      t = put_udp(t, 34, 16'(random32(RNG_DATA)), 16'd4789, 0);
      t[8*42 +: 8] = 8'h08;
      t[8*46 +: 24] = 24'(random32(RNG_DATA));
      word = t[511:0];
      word[511:400] = '0;
      return word;
    endfunction

    // Tunnel push with the outer lengths set and the outer checksum folded.
    // Variant 0 leaves the inner checksum stale, variant 1 folds it too.
    function void vxlan_push_record(int variant, output word_t word0, output word_t word1, output int outer,
                                    output int inner);
      word1 = vxlan_template();
      word0 = '0;
      word0 = put_shift(word0, 50, 0);
      if (variant == 0) begin
        word0 = put_micro_op(word0, 0, micro_op(OP_LEN, 1, 0, 16), operand16(16'd14));
        word0 = put_micro_op(word0, 1, micro_op(OP_LEN, 0, 0, 38), operand16(16'd34));
        word0 = put_micro_op(word0, 2, micro_op(OP_TTL, 0, 1, 72), '0);
        word0 = put_micro_op(word0, 3, micro_op(OP_CSUM, 1, 0, 24), operand16(16'd0));
        inner = -1;
      end else begin
        word0 = put_micro_op(word0, 0, micro_op(OP_LEN, 1, 0, 16), operand16(16'd14));
        word0 = put_micro_op(word0, 1, micro_op(OP_CSUM, 1, 0, 24), operand16(16'd0));
        word0 = put_micro_op(word0, 2, micro_op(OP_TTL, 0, 1, 72), '0);
        word0 = put_micro_op(word0, 3, micro_op(OP_CSUM, 0, 1, 74), operand16(16'd0));
        inner = slots >= 4 ? 64 : -1;
      end
      outer = slots >= 4 ? 14 : -1;
    endfunction

    // A record that only writes a marker, so a wrong pointer shows in byte 0.
    function word_t marker_record(int marker);
      word_t word0;
      logic [79:0] operand;
      word0 = '0;
      operand = '0;
      operand[63:0] = {8'(marker), 8'hA5, 8'(marker), 8'h5A, 8'(marker), 8'hC3, 8'(marker), 8'(marker)};
      operand[71:64] = 8'd8;
      word0 = put_micro_op(word0, 0, micro_op(OP_SET, 0, 0, 0), operand);
      return word0;
    endfunction

    // Random micro-ops within the rules that the specification states:
    // checksum targets even and apart, NAT address and port apart, pop within
    // the header.
    function void random_record(int max_pop, output word_t word0, output word_t word1);
      int push_length;
      int pop_length;
      int target_a;
      word0 = '0;
      push_length = chance(RNG_TEST, 25) ? 0 : random_range(RNG_TEST, 1, 56);
      pop_length = chance(RNG_TEST, 40) ? 0 : random_range(RNG_TEST, 1, max_pop);
      word0 = put_shift(word0, push_length, pop_length);
      word1 = random_bytes_word(56);
      target_a = -1;
      for (int k = 0; k < 5; k++) begin
        logic [2:0] opcode;
        logic [79:0] operand;
        int offset;
        bit sum_a;
        bit sum_b;
        opcode = 3'(random_range(RNG_TEST, 0, 7));
        offset = random_range(RNG_TEST, 0, 127);
        sum_a = chance(RNG_TEST, 50);
        sum_b = chance(RNG_TEST, 50);
        for (int j = 0; j < 10; j++)
          operand[8*j +: 8] = 8'(random32(RNG_TEST));
        if (opcode == OP_SET)
          operand[71:64] = 8'(random_range(RNG_TEST, 0, 9));
        if (opcode == OP_NAT) begin
          offset = random_range(RNG_TEST, 0, 60);
          operand[55:48] = 8'(chance(RNG_TEST, 10) ? random_range(RNG_TEST, 126, 255) : random_range(RNG_TEST, 64, 125));
        end
        if (opcode == OP_CSUM) begin
          offset = 2 * random_range(RNG_TEST, 0, 63);
          if (sum_a && sum_b)
            sum_b = 1'b0;
          if (sum_a)
            target_a = offset;
          if (sum_b && offset == target_a)
            offset = (offset + 2) % 128;
        end
        word0 = put_micro_op(word0, k, micro_op(opcode, sum_a, sum_b, offset), operand);
      end
    endfunction

    // NAT of the source address and port, with the address change given to
    // the IPv4 checksum as a constant and both changes to the UDP checksum.
    function void nat_record(int f, output word_t word0, output word_t word1);
      logic [15:0] old_high;
      logic [15:0] old_low;
      logic [79:0] operand;
      logic [15:0] constant;
      old_high = {flow_header[f][8*26 +: 8], flow_header[f][8*27 +: 8]};
      old_low = {flow_header[f][8*28 +: 8], flow_header[f][8*29 +: 8]};
      operand = '0;
      for (int j = 0; j < 6; j++)
        operand[8*j +: 8] = 8'(random32(RNG_TEST));
      operand[55:48] = 8'd34;
      constant = ones_add(ones_add(~old_high, {operand[7:0], operand[15:8]}),
                        ones_add(~old_low, {operand[23:16], operand[31:24]}));
      word0 = '0;
      word0 = put_micro_op(word0, 0, micro_op(OP_NAT, 0, 1, 26), operand);
      word0 = put_micro_op(word0, 1, micro_op(OP_CSUM, 1, 0, 24), operand16(constant));
      word0 = put_micro_op(word0, 2, micro_op(OP_TTL, 1, 0, 22), '0);
      word0 = put_micro_op(word0, 3, micro_op(OP_CSUM, 0, 1, 40), operand16(16'h0));
      word1 = random_bytes_word(56);
    endfunction

    // SET of several lengths and bytes past the window; NOP, reserved codes
    // and a CSUM constant.
    function word_t set_record(int variant);
      word_t word0;
      logic [79:0] operand;
      word0 = '0;
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 10; j++)
          operand[8*j +: 8] = 8'(random32(RNG_TEST));
        if (variant == 0) begin
          operand[71:64] = k == 0 ? 8'd6 : (k == 1 ? 8'd0 : (k == 2 ? 8'd9 : 8'd8));
          word0 = put_micro_op(word0, k, micro_op(OP_SET, k == 0, 1'b0, k == 0 ? 0 : (k == 3 ? 124 : 6)), operand);
        end else begin
          operand[71:64] = 8'd1;
          case (k)
            0: word0 = put_micro_op(word0, k, micro_op(OP_SET, 1'b1, 1'b1, 127), operand);
            1: word0 = put_micro_op(word0, k, micro_op(OP_NOP, 1'b1, 1'b1, 40), operand);
            2: word0 = put_micro_op(word0, k, micro_op(3'd6 + 3'(random_range(RNG_TEST, 0, 1)), 1'b1, 1'b0, 41), operand);
            default: word0 = put_micro_op(word0, k, micro_op(OP_CSUM, 1'b1, 1'b0, 50), operand);
          endcase
        end
      end
      return word0;
    endfunction

    // Pop and push lengths with the IPv4 header moved, its TTL, length and
    // identification changed, and its checksum folded.
    function word_t shift_record(int push_length, int pop_length);
      word_t word0;
      int moved;
      moved = 14 + push_length - pop_length;
      word0 = '0;
      word0 = put_shift(word0, push_length, pop_length);
      word0 = put_micro_op(word0, 0, micro_op(OP_TTL, 1, 0, moved + 8), '0);
      word0 = put_micro_op(word0, 1, micro_op(OP_CSUM, 1, 0, moved + 10), operand16(16'h0));
      word0 = put_micro_op(word0, 2, micro_op(OP_LEN, 1, 0, moved + 2), operand16(16'(push_length - pop_length + 14)));
      word0 = put_micro_op(word0, 3, micro_op(OP_SET, 1, 0, moved + 4), {8'd0, 8'd2, 48'd0, 16'(random32(RNG_TEST))});
      return word0;
    endfunction

    // Checksum targets for accumulators A and B, in either order, between
    // micro-ops that change the window. A negative target leaves that
    // accumulator without one. With over_payload set, a pop of 42 bytes or
    // none puts the random payload of each packet under the first target,
    // instead of a random push and pop.
    function word_t target_record(int target_a, int target_b, bit over_payload);
      word_t word0;
      logic [79:0] operand;
      int slot_a;
      int first_target;
      word0 = '0;
      first_target = target_a >= 0 ? target_a : target_b;
      if (over_payload)
        word0 = put_shift(word0, 0, first_target < 42 ? 42 : 0);
      else
        word0 = put_shift(word0, random_range(RNG_TEST, 0, 56), chance(RNG_TEST, 50) ? 0 : random_range(RNG_TEST, 1, 42));
      slot_a = chance(RNG_TEST, 50) ? 1 : 2;
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 10; j++)
          operand[8*j +: 8] = 8'(random32(RNG_TEST));
        operand[71:64] = 8'(random_range(RNG_TEST, 1, 8));
        if (k == slot_a && target_a >= 0)
          word0 = put_micro_op(word0, k, micro_op(OP_CSUM, 1'b1, 1'b0, target_a), operand);
        else if (k == 3 - slot_a && target_b >= 0)
          word0 = put_micro_op(word0, k, micro_op(OP_CSUM, 1'b0, 1'b1, target_b), operand);
        else
          word0 = put_micro_op(word0, k, micro_op(chance(RNG_TEST, 50) ? OP_SET : OP_TTL, chance(RNG_TEST, 70),
                                                  chance(RNG_TEST, 70), random_range(RNG_TEST, 0, 127)), operand);
      end
      return word0;
    endfunction

    // Tunnel pop of 50 bytes, with the inner length, TTL and checksum
    function word_t pop_record();
      word_t word0;
      word0 = '0;
      word0 = put_shift(word0, 0, 50);
      word0 = put_micro_op(word0, 0, micro_op(OP_LEN, 1, 0, 16), operand16(16'd14));
      word0 = put_micro_op(word0, 1, micro_op(OP_TTL, 1, 0, 22), '0);
      word0 = put_micro_op(word0, 2, micro_op(OP_CSUM, 1, 0, 24), operand16(16'h0));
      word0 = put_micro_op(word0, 3, micro_op(OP_SET, 0, 0, 0), {8'd0, 8'd6, 64'h0000_1122_3344_5566});
      return word0;
    endfunction
  endclass

endpackage
