Microarchitecture
=================

This note fixes the ports, clocks, memories, formats and the signals between
units of ``talc_fcap``. The specification builds on it, and every RTL unit and
the testbench follow it. Widths are in bits, byte offsets count from window
byte 0, and window byte ``i`` is ``window[8*i+7:8*i]``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``REWRITE_SLOTS``
     - 4 (3 to 5)
     - rewrite stages, one micro-op each
   * - ``SLOTS``
     - 64
     - packets in flight (header-buffer entries, completion ring)
   * - ``MISS_ENTRIES``
     - 16
     - pending misses
   * - ``SETS``
     - 256
     - flow-cache sets, two ways

Common definitions live in ``rtl/talc_pkg.sv``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``clk``
     - in
     - 1
     -
     - 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - main domain reset, active low
   * - ``clk_lite``
     - in
     - 1
     -
     - ``clk``/2, rising edges on every second ``clk`` rising edge
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite domain reset, active low
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - IEEE 1149.1; ``trst_n`` clears the TAP asynchronously
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - launched on the rising edge of ``tck``
   * - ``hdr_in_tvalid``, ``hdr_in_tlast``
     - in
     - 1
     - ``clk``
     -
   * - ``hdr_in_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``hdr_in_tdata``
     - in
     - 512
     - ``clk``
     - beat 0: window bytes 0 to 63; beat 1: bytes 64 to 127
   * - ``hdr_in_tuser``
     - in
     - 384
     - ``clk``
     - beat 0 only: ``[319:0]`` key, ``[383:320]`` metadata
   * - ``hdr_out_tvalid``, ``hdr_out_tlast``
     - out
     - 1
     - ``clk``
     -
   * - ``hdr_out_tready``
     - in
     - 1
     - ``clk``
     - feeds the output register's load enable, not a flop
   * - ``hdr_out_tdata``
     - out
     - 512
     - ``clk``
     -
   * - ``hdr_out_tuser``
     - out
     - 72
     - ``clk``
     - both beats: ``[7:0]`` new header length, ``[71:8]`` metadata
   * - ``miss_req_valid``, ``miss_req_data`` (384)
     - out
     - 
     - ``clk``
     -
   * - ``miss_req_ready``
     - in
     - 1
     - ``clk``
     - feeds the output register's load enable
   * - ``fill_valid``, ``fill_data`` (384)
     - in
     -
     - ``clk``
     -
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``s_axil_awvalid``, ``s_axil_awaddr`` (16), ``s_axil_wvalid``,
       ``s_axil_wdata`` (32), ``s_axil_wstrb`` (4), ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_araddr`` (16), ``s_axil_rready``
     - in
     -
     - ``clk_lite``
     - no AxPROT: the integration ties it off outside
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp`` (2), ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rdata`` (32), ``s_axil_rresp`` (2)
     - out
     -
     - ``clk_lite``
     -
   * - ``scan_en``
     - in
     - 1
     - shift
     - test enable of every clock gate, select of every scan flop
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs ANDed with ``test_mode``; tied low in the RTL,
       connected by the scan step

Every output comes from a flop, except ``hdr_in_tready``, ``fill_ready``
and the three AXI4-Lite ready outputs, which are ANDed with the domain's
synchronized reset so that they fall as soon as the reset is asserted, and
``scan_out``.

Data formats
------------

Metadata (64 bits, ``hdr_in_tuser[383:320]``, passed through):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - input header length in bytes (1 to 72)
   * - ``[22:7]``
     - frame length in bytes (used by the LEN micro-op)
   * - ``[63:23]``
     - opaque, passed through unchanged

Miss request (``miss_req_data``, 384): ``[319:0]`` key, ``[351:320]`` hash,
``[355:352]`` tag, ``[383:356]`` zero.

Fill (``fill_data``, 384): ``[319:0]`` key echoed, ``[351:320]`` hash,
``[359:352]`` action pointer, ``[360]`` install, ``[364:361]`` tag,
``[383:365]`` ignored. A fill with install = 0 resolves its waiting packets
with the action pointer and writes nothing into the cache.

Hash: CRC-32 of the 320-bit key, IEEE 802.3 polynomial (reflected
0xEDB88320, initial value 0xFFFFFFFF, final complement), over key bytes 0 to
39 in order, byte ``j`` being ``key[8*j+7:8*j]``. The set index is
``hash[7:0]``.

Key-store word, per way (384 bits over three 256x128 macros, macro 0 holds
bits ``[127:0]``): ``[319:0]`` key, ``[327:320]`` action pointer,
``[343:328]`` age (epoch at install), ``[383:344]`` zero.

Action record
-------------

A record is two consecutive action-store words: word 0 at the action
pointer ``p`` and word 1 at ``p+1`` modulo 256. Firmware places records at
even or odd pointers as it likes, and one record's word 1 may be another's
word 0 only if the firmware means it.

Word 0, micro-ops and operands, read in the read phase:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[59:0]``
     - micro-op ``k`` at ``[12k+11:12k]``, ``k`` = 0 to 4; slots beyond
       ``REWRITE_SLOTS`` are ignored
   * - ``[65:60]``
     - push length ``P`` in bytes (0 to 56)
   * - ``[72:66]``
     - pop length ``Q`` in bytes (0 to 72, at most the input header length)
   * - ``[79:73]``
     - zero
   * - ``[80k+159:80k+80]``
     - operand of micro-op ``k`` (10 bytes), ``k`` = 0 to 4
   * - ``[511:480]``
     - zero

Word 1, the encapsulation template, read in the other phase:
``[447:0]`` template bytes 0 to 55 (byte ``i`` at ``[8i+7:8i]``),
``[511:448]`` zero.

Micro-op (12 bits): ``[11:9]`` opcode, ``[8]`` sum into accumulator A,
``[7]`` sum into accumulator B, ``[6:0]`` output byte offset ``o``.
Operand bytes are numbered 0 to 9 from the low end of the operand field;
multi-byte values are big-endian in the window (operand byte 0 goes to the
lowest window offset).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0
     - NOP
     - nothing
   * - 1
     - SET
     - write ``n`` = operand byte 8 (1 to 8; 0 or above 8 means nothing) bytes
       from operand bytes 0 to ``n``-1 at ``o`` to ``o+n-1``
   * - 2
     - NAT
     - write operand bytes 0 to 3 at ``o`` to ``o+3`` (address) and operand
       bytes 4 and 5 at ``q`` and ``q+1``, ``q`` = operand byte 6 (port)
   * - 3
     - TTL
     - decrement byte ``o`` unless it is zero
   * - 4
     - LEN
     - write the 16-bit value ``L + P - Q - v`` at ``o`` and ``o+1``, where
       ``L`` is the frame length from the metadata and ``v`` is operand bytes
       0 and 1 (big-endian); modulo 2^16
   * - 5
     - CSUM
     - mark the 16-bit field at ``o`` as the target of accumulator A (bit 8
       set) and/or B (bit 7 set), and add operand bytes 0 and 1 (a constant
       one's-complement addend, big-endian) into each selected accumulator;
       the fold happens after the last slot
   * - 6, 7
     - reserved
     - nothing

Bytes written beyond offset 127 are dropped.

Incremental checksum (RFC 1624, eqn. 3). Both accumulators start at zero.
A SET, NAT, TTL or LEN op adds its change ``S' + ~S`` to each accumulator
that its bits 8 and 7 select, where ``S`` and ``S'`` are the
one's-complement sums of the 64 big-endian 16-bit words of the window
before and after that op (word ``w`` is bytes ``2w`` and ``2w+1``, byte
``2w`` high), with end-around carry. This is congruent, modulo 0xFFFF, to the sum of
``~m + m'`` over the words that the op changed, but not always the same 16-bit
value: an op that changes nothing adds 0xFFFF. The whole-window form is the
one that the block computes and the one that the reference model follows. A change that only some checksums must
see, such as the IPv4 header checksum for a NAT that also rewrites a port,
is given to the others as a precomputed constant in a CSUM operand. After the last slot, each
accumulator with a target is folded into its target field:
``HC' = ~(~HC + acc)`` in one's-complement arithmetic, where ``HC`` is the
field's value after the last slot. A later CSUM op for the same accumulator
replaces the target. One's-complement addition is the integer sum of
the terms, folded by adding the bits above bit 15 back in until the value
fits in 16 bits; with non-negative terms the result does not depend on the
grouping, and it is zero only when every term is zero. The checksum scopes
are assumed to start at even
offsets, as for Ethernet and IPv4 headers with even-length tunnel headers.

Shifter (before the slots): the output window is
``out[i] = template[i]`` for ``i < P`` and ``out[i] = in[i - P + Q]`` for
``i >= P`` and ``i - P + Q < 128``, else zero. The new header length is
``H - Q + P`` (at most 128), where ``H`` is the input header length.

Memories and phases
-------------------

A phase flop ``phase_a`` in the top is 0 in the first cycle after
``rst_n`` is released and toggles every cycle. Phase A (``phase_a`` = 1)
and phase B alternate:

.. list-table::
   :header-rows: 1

   * - Store
     - Phase A
     - Phase B
   * - Key store, 6 x ``fakeram_256x128``, ways 0 and 1 (3 macros each)
     - lookup read
     - fill read or fill write
   * - Header buffer, 4 x ``fakeram7_64x256`` (one 1024-bit window per slot,
       macro ``k`` holds window bits ``[256k+255:256k]``)
     - read for the head packet
     - write of an arriving packet
   * - Action store, 4 x ``fakeram_256x128`` (512-bit word, macro ``k``
       holds ``[128k+127:128k]``)
     - word 0 read
     - word 1 read, or a CSR commit write in a pair with no head read

Every macro sits in its wrapper (``sram_256x128``, ``sram_64x256``), whose
functional port is ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``. Read data
appears in the cycle after the read and is held while ``ce`` is low; a write
shows the old word (read before write). An assertion in the top checks that
no wrapper gets two requests in one cycle.

Units and the signals between them
----------------------------------

All signals below are in the ``clk`` domain unless named otherwise.
``valid`` signals are single-cycle pulses unless marked level.

``hdr_rx`` to ``cpl_tracker``: ``alloc_req`` (level), ``alloc_ok`` and
``alloc_slot[5:0]`` from the tracker (the tail of the 64-entry ring).

``hdr_rx`` to the header buffer: ``hb_wr_en``, ``hb_wr_slot[5:0]``,
``hb_wr_data[1023:0]`` in phase B.

``hdr_rx`` to ``flow_lookup``: ``lk_valid``, ``lk_slot[5:0]``,
``lk_key[319:0]``, ``lk_hash[31:0]``, ``lk_meta[63:0]`` in the cycle before
a phase A cycle, so that the key-store read happens in phase A.
``lk_hold`` (level) from the lookup stops ``hdr_rx`` (no free miss entry).
``hdr_rx`` holds up to three beats at its boundary, so a packet whose beat
1 waits a cycle for its issue phase does not stop the next beat 0, and its
ready flop falls only when all three entries will be full. It gives
``csr_axil`` the count of complete packets that have not issued
(``rx_pending[1:0]``) for the drain snapshot.

``flow_lookup`` with ``miss_tracker``: reserve, full-key compare with every
live entry, confirm, waiter join, request and fill intake, as the Miss and
fill protocol notes give them cycle by cycle; this pair is designed
together.

Resolution into ``cpl_tracker``: ``res_valid``, ``res_slot[5:0]``,
``res_hit`` (action pointer known), ``res_ptr[7:0]``, ``res_tag[3:0]`` (the
miss entry the slot waits on when ``res_hit`` is 0); fill broadcast
``fres_valid``, ``fres_tag[3:0]``, ``fres_ptr[7:0]`` resolves every slot
waiting on that tag.

``cpl_tracker`` to ``action_fetch``: ``head_valid`` (level, registered),
``head_slot[5:0]``, ``head_ptr[7:0]``, ``head_meta[63:0]``;
``head_take`` from the fetch, in the cycle before a phase A cycle, frees
the slot. ``pkt_released`` pulse for counters and drain.

``action_fetch`` owns the header-buffer read port (phase A) and the whole
action-store port. It takes CSR commits over ``commit_req`` (level),
``commit_addr[7:0]``, ``commit_data[511:0]`` and answers ``commit_ack``
(pulse, when the write is done).

Datapath stages after the macros move a packet into the next stage only
when that stage is empty, using registered valid bits alone; since packets
come at most every two cycles this keeps the full rate with no ready chain
across the datapath. Reads are issued only when their capture stage is
certain to be free. ``hdr_tx`` holds a packet buffer and a beat-1 register
behind the output register, so it sends two beats a packet back to back.

``csr_axil`` (clocks ``clk_lite`` and ``clk``) gives the main domain
``ports_open`` (level), ``flush`` (pulse, clears the valid bits),
``epoch[15:0]``, ``lease[15:0]`` and the commit interface, and takes
event pulses for its counters. Its main-domain registers are reset by
``rst_n`` only. Each buffered AW and AR entry, and the request in flight,
carries an error bit that the fast copy of ``rst_n`` sets. A flagged entry
sends no request and answers SLVERR, and a response also answers SLVERR
when the fast copy is low at its edge.

``jtag_tap`` (``tck``) gives ``test_mode`` and ``bist_enable`` (levels);
``mbist_ctrl`` (``clk``) runs March C- over the 14 wrappers over a
registered bus and returns ``bist_done`` and ``bist_fail[13:0]``.

Window sums and checksum fold
-----------------------------

Boundary ``k`` is the window after op ``k-1`` and before op ``k``. Boundary
0 is the shifter's output, and boundary ``N``, with ``N`` =
``REWRITE_SLOTS``, is the window after the last op. An op that selects an
accumulator adds ``S`` of the boundary after it and ``~S`` of the boundary
before it, so each boundary adds ``S``, ``~S``, 0xFFFF or nothing to each
accumulator, as the selects of the ops on either side of it ask.

Each boundary's 64 words pass through end-around carry-save adders, three
levels a cycle: 64 to 20 terms, 20 to 7, then 7 to 3. One more level and a
16-bit prefix add with end-around carry resolve the three terms, and the sum
joins the accumulators a cycle later. In the slots, slot ``k`` reduces
boundary ``k`` to 20 terms, slot ``k+1`` to 7, slot ``k+2`` to 3, slot
``k+3`` resolves it and slot ``k+4`` adds it. The accumulators stay as
carry-save pairs of two 16-bit terms down the slots. The first slots keep
no registers for sums, selects and accumulators that are still zero.

Each slot passes these to the next, besides its window:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Content after slot ``k``
   * - ``first_terms``
     - 20 x 16
     - boundary ``k`` after the first reduction
   * - ``second_terms``
     - 7 x 16
     - boundary ``k-1`` after the second
   * - ``third_terms``
     - 3 x 16
     - boundary ``k-2`` after the third
   * - ``resolved``
     - 16
     - sum of boundary ``k-3``
   * - ``selects``
     - 10
     - accumulator bits of ops ``k`` to ``k-4``, newest low, A above B
   * - ``acc_a``, ``acc_b``
     - 32 each
     - the CSUM constants of ops up to ``k`` and boundaries up to ``k-4``
   * - ``target_a``, ``target_b``
     - 8 each
     - ``[7]`` target set, ``[6:0]`` offset of the latest CSUM op

``csum_update`` finishes the sums of the last four boundaries and folds
them with ``~HC`` in two stages of two cycles each. A stage leaves in its
second cycle if the next stage can take the packet, and otherwise holds.
Packets come at most every two cycles, so the next packet can enter a stage
in the cycle the last one leaves. Its ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``in_valid``
     - in
     - 1
     - the last slot holds a packet
   * - ``in_window``
     - in
     - 1024
     - boundary ``N``
   * - ``in_first_terms``, ``in_second_terms``, ``in_third_terms``
     - in
     - 320, 112, 48
     - boundaries ``N-1``, ``N-2`` and ``N-3``, partly reduced
   * - ``in_resolved``
     - in
     - 16
     - sum of boundary ``N-4``
   * - ``in_selects``
     - in
     - 10
     - accumulator bits of ops ``N-1`` to ``N-5``
   * - ``in_acc_a``, ``in_acc_b``, ``in_target_a``, ``in_target_b``
     - in
     - 32, 32, 8, 8
     - as from a slot
   * - ``in_length``, ``in_meta``
     - in
     - 8, 64
     - new header length, metadata
   * - ``next_valid``
     - in
     - 1
     - the packet buffer of ``hdr_tx`` is full
   * - ``busy``
     - out
     - 1
     - the reduce stage holds a packet that does not leave in this cycle
   * - ``out_valid``
     - out
     - 1
     - the fold stage is in its second cycle
   * - ``out_window``
     - out
     - 1024
     - boundary ``N``, checksum fields not yet written
   * - ``out_pair_a``, ``out_pair_b``
     - out
     - 32 each
     - ``~HC + acc`` of each side as a carry-save pair
   * - ``out_target_a``, ``out_target_b``
     - out
     - 8 each
     - as ``in_target_a`` and ``in_target_b``
   * - ``out_user``
     - out
     - 72
     - ``[7:0]`` new header length, ``[71:8]`` metadata

The reduce stage registers its inputs as they are, except that each target
offset is also decoded into a one-hot of the 16-bit word that holds the
field's first byte. In its first cycle it reduces boundary ``N`` to 20
terms, ``N-1`` to 7 and ``N-2`` to 3, resolves ``N-3``, adds ``N-4`` into
each accumulator and reads each target field ``HC`` through the one-hot
word. An odd offset takes the low byte of its word and the high byte of the
next. These results are registered at the end of the cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``final_first``
     - 20 x 16
     - boundary ``N`` after the first reduction
   * - ``last_second``
     - 7 x 16
     - boundary ``N-1`` after the second
   * - ``prior_third``
     - 3 x 16
     - boundary ``N-2`` after the third
   * - ``older_sum``
     - 16
     - sum of boundary ``N-3``
   * - ``base``
     - 2 x 32
     - accumulators with boundary ``N-4``
   * - ``held_field``
     - 2 x 16
     - ``HC`` of each side

In its second cycle the stage adds ``~HC`` and boundary ``N-3`` into each
accumulator, reduces boundary ``N`` to 7 terms and ``N-1`` to 3, and
resolves ``N-2``. The results go straight into the fold stage:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``fold_window``
     - 1024
     - boundary ``N``
   * - ``base_field``
     - 2 x 32
     - accumulators with ``~HC`` and boundaries up to ``N-3``
   * - ``prior_sum``
     - 16
     - sum of boundary ``N-2``
   * - ``final_second``
     - 7 x 16
     - boundary ``N`` after the second reduction
   * - ``last_third``
     - 3 x 16
     - boundary ``N-1`` after the third
   * - ``fold_selects``
     - 6
     - accumulator bits of ops ``N-1`` to ``N-3``
   * - ``fold_target``
     - 2 x 8
     - the two targets
   * - ``fold_user``
     - 72
     - new header length and metadata

In the fold stage's first cycle boundary ``N-2`` joins each accumulator,
boundary ``N-1`` is resolved and boundary ``N`` is reduced to 3 terms. These
are registered at the end of the cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``base_prior``
     - 2 x 32
     - accumulators with boundaries up to ``N-2``
   * - ``last_sum``
     - 16
     - sum of boundary ``N-1``
   * - ``final_third``
     - 3 x 16
     - boundary ``N`` after the third reduction

In its second cycle boundary ``N-1`` and, where op ``N-1`` selects the
side, the three terms of boundary ``N`` join the accumulator, which leaves
as the carry-save pair of ``~HC + acc``.

``hdr_tx`` registers the window and the pairs in its packet buffer. On the
way to the output register it adds each pair with end-around carry in a
prefix adder and writes the complement, ``HC' = ~(~HC + acc)``, into the
target field. A wins where the two fields overlap, and a byte past offset
127 is dropped.

Resets and test lock
--------------------

``reset_sync`` catches the assertion in two asynchronously cleared stages
and gives the domain's reset from a two-flop chain behind them, so it
falls and rises only after a clock edge; every other flop uses it as a
synchronous reset, except the TAP state,
instruction, ``test_mode`` and ``bist_enable`` flops, which ``trst_n``
clears asynchronously so that the TAP is reset without ``tck``.

After ``rst_n`` the ports stay closed until firmware sets ``CTRL.ENABLE``.
Entering ``SCAN_MODE`` or ``MBIST_RUN`` sets a tested flag in the main
domain, closes the header-in and fill ports, stops new output packets and
clears the valid bits; ``CTRL.ENABLE`` is then ignored until ``rst_n`` has
been asserted.

Register map
------------

32-bit registers on AXI4-Lite, byte addresses, ``s_axil_awaddr[1:0]`` and
``s_axil_araddr[1:0]`` ignored. An unmapped address reads zero and ignores
writes, with OKAY. An access marked *main* needs the main domain, and the
Interface, section Registers, gives its outcome around a main reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x7A1C0100
   * - 0x0004
     - ``CTRL``
     - WO, main
     - bit 0 ENABLE (open the ports, ignored while the tested flag is set),
       bit 1 FLUSH (clear all valid bits), bit 2 EPOCH_ADVANCE (epoch + 1;
       on the wrap to 0 the valid bits and the lease are cleared), bit 3
       DRAIN (take a drain snapshot); reads zero
   * - 0x0008
     - ``STATUS``
     - RO, main
     - bit 0 ports open, bit 1 tested flag, bit 2 drain done, bit 3 BIST
       or scan active
   * - 0x000C
     - ``EPOCH``
     - RO, main
     - ``[15:0]`` current epoch (0 after ``rst_n``)
   * - 0x0010
     - ``LEASE``
     - RW, main
     - ``[15:0]``: a hit whose age is below the lease is a miss; 0 after
       ``rst_n``
   * - 0x0014
     - ``COMMIT``
     - WO, main
     - ``[7:0]`` action-store address; writes the staged 512 bits there. The
       B response is sent once the write is done.
   * - 0x0040 to 0x007C
     - ``STAGE0`` to ``STAGE15``
     - RW
     - staged word, ``STAGEn`` = bits ``[32n+31:32n]``; lost on
       ``lite_rst_n``; WSTRB honoured
   * - 0x0100
     - ``CNT_HIT``
     - RO, main
     - packets resolved by a cache hit
   * - 0x0104
     - ``CNT_MISS``
     - RO, main
     - miss requests sent
   * - 0x0108
     - ``CNT_MERGE``
     - RO, main
     - packets joined to a pending miss
   * - 0x010C
     - ``CNT_FILL``
     - RO, main
     - fill handshakes, dropped ones included
   * - 0x0110
     - ``CNT_FILL_DROP``
     - RO, main
     - fills dropped, for a key mismatch or an entry not waiting
   * - 0x0114
     - ``CNT_RX_DROP``
     - RO, main
     - beats dropped by the framing rules (a lone last beat, or a held first
       beat replaced by a new first beat)
   * - 0x0118
     - ``CNT_PKT_OUT``
     - RO, main
     - packets sent
   * - 0x011C
     - ``CNT_EXPIRED``
     - RO, main
     - lookups that matched a key older than the lease

Counters are 32 bits, wrap, and clear on ``rst_n``. A second write to
``COMMIT`` is not accepted before the first has its response.

Drain: ``CTRL.DRAIN`` records the packets that hold a slot, the complete
packets waiting in the input stage (``hdr_rx`` counts them) and the live
miss entries. ``STATUS.drain done`` rises once every recorded packet has
read its action record and every recorded miss entry is free. Firmware reuses an
action record only after a drain that started after the flow was withdrawn
(after the lease moved past it or the cache was flushed) is done.

TAP
---

A 4-bit instruction register, captured value 0b0101. IDCODE 0x17A1C001 is
selected on Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits
   * - 0x2
     - SCAN_MODE
     - bypass; sets ``test_mode`` from Update-IR until another instruction
       or Test-Logic-Reset
   * - 0x3
     - MBIST_RUN
     - bypass; sets ``bist_enable`` at Update-IR, which starts one March C-
       pass over all 14 macros; cleared only by Test-Logic-Reset
   * - 0x4
     - MBIST_STATUS
     - 15 bits, ``[0]`` done, ``[14:1]`` fail per macro (key store 0 to 5,
       action store 6 to 9, header buffer 10 to 13), zero until done
   * - others
     - BYPASS
     - 1 bit

Test-Logic-Reset (by ``trst_n`` or five TMS highs) clears ``test_mode`` and
``bist_enable``; a running BIST then stops.

Macro index order for BIST and scan: key store way 0 macros 0 to 2 are 0 to
2, way 1 macros 0 to 2 are 3 to 5, action store 6 to 9, header buffer 10 to
13.
