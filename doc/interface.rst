Interface
=========

``talc_fcap`` takes header windows from the parser on one AXI4-Stream port
and sends them, rewritten, to the queue manager on another, in the order in
which it took them. Misses leave on a request port to the flow-table
manager, whose fills come back on a port of their own. Firmware reaches the
registers and the action store over AXI4-Lite, and the tester reaches scan
and memory BIST through an IEEE 1149.1 TAP.

Widths are in bits. Byte offsets count from window byte 0, and window byte
``i`` is ``window[8*i+7:8*i]``. A 16-bit field at offset ``o`` is
big-endian, with byte ``o`` as its high byte.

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
     - ``clk``/2, rising edges on every second rising edge of ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite domain reset, active low
   * - ``tck``
     - in
     - 1
     -
     - 20 ns, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low, acts without ``tck``
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - launched on the rising edge
   * - ``hdr_in_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``hdr_in_tready``
     - out
     - 1
     - ``clk``
     - falls at once when ``rst_n`` is asserted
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
   * - ``hdr_in_tlast``
     - in
     - 1
     - ``clk``
     - 0 on beat 0, 1 on beat 1
   * - ``hdr_out_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``hdr_out_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``hdr_out_tdata``
     - out
     - 512
     - ``clk``
     - beat 0: window bytes 0 to 63; beat 1: bytes 64 to 127
   * - ``hdr_out_tuser``
     - out
     - 72
     - ``clk``
     - both beats: ``[7:0]`` new header length, ``[71:8]`` metadata
   * - ``hdr_out_tlast``
     - out
     - 1
     - ``clk``
     - 0 on beat 0, 1 on beat 1
   * - ``miss_req_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``miss_req_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``miss_req_data``
     - out
     - 384
     - ``clk``
     - see Miss request
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - falls at once when ``rst_n`` is asserted
   * - ``fill_data``
     - in
     - 384
     - ``clk``
     - see Fill
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1 each
     - ``clk_lite``
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16 each
     - ``clk_lite``
     - byte address, bits ``[1:0]`` ignored
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_lite``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_lite``
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1 each
     - ``clk_lite``
     - fall at once when ``lite_rst_n`` is asserted
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1 each
     - ``clk_lite``
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2 each
     - ``clk_lite``
     - OKAY (0b00) or SLVERR (0b10)
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_lite``
     -
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan enable of every scan flop and test enable of every clock gate;
       0 in functional use
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs, ANDed with ``test_mode``, so 0 outside scan

The AXI4-Lite port has no AxPROT inputs. The integration ties them off
outside.

Every output comes from a flop, except the ready outputs
(``hdr_in_tready``, ``fill_ready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``), which are also ANDed with a copy of their domain's
reset that falls at once, ``scan_out``, and bit 0 of ``s_axil_bresp`` and
``s_axil_rresp``, which is always 0 (the responses are OKAY or SLVERR).

Clocks and resets
-----------------

``clk_lite`` rises on every second rising edge of ``clk``. The testbench
drives the two edges together. ``tck`` has no relation to either.

Each reset input may be asserted at any time, without a clock. Its domain
leaves reset at the fourth rising edge of its clock after the input is
released. In this document a domain is *in reset* from the assertion until
that edge, and out of reset from that edge on.

- While the main domain is in reset, ``hdr_in_tready`` and ``fill_ready``
  are 0, and ``hdr_out_tvalid`` and ``miss_req_valid`` are 0 from the
  first rising edge of ``clk`` after the assertion.
- While the AXI4-Lite domain is in reset, its three ready outputs are 0,
  and ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 from the first rising
  edge of ``clk_lite`` after the assertion.
- ``trst_n`` puts the TAP in Test-Logic-Reset at once and holds it there.

What each reset clears is listed in the specification, section Reset of
one domain alone. The outcomes at the ports are given under Requests that
meet, below.

Header in
---------

A packet is two beats. Beat 0 has ``hdr_in_tlast`` = 0 and carries window
bytes 0 to 63 in ``hdr_in_tdata`` and the key and metadata in
``hdr_in_tuser``. Beat 1 has ``hdr_in_tlast`` = 1 and carries bytes 64 to
127. ``hdr_in_tuser`` is ignored on beat 1.

Metadata (``hdr_in_tuser[383:320]``), passed through to ``hdr_out_tuser``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - input header length ``H`` in bytes, 1 to 72
   * - ``[22:7]``
     - frame length ``L`` in bytes, used by the LEN micro-op
   * - ``[63:23]``
     - opaque, passed through unchanged

The key is ``hdr_in_tuser[319:0]``, key byte ``j`` being
``key[8*j+7:8*j]``.

``hdr_in_tready`` is 1 only while the ports are open (``STATUS`` bit 0),
the main domain is out of reset and the block has room. A beat is taken at
each rising edge of ``clk`` at which ``hdr_in_tvalid`` and
``hdr_in_tready`` are both 1. At full rate the port takes a beat in every
cycle. While the ports are open and the main domain is out of reset,
``hdr_in_tready`` falls only for want of room, when a taken packet can get
no slot or no free miss entry. Traffic of up to one packet every two cycles
is never refused otherwise, whatever its gaps. How many beats the input stage takes beyond the 64 slots is free.

Framing follows ``hdr_in_tlast`` alone, so that it recovers after a reset
of either side:

- A beat with ``hdr_in_tlast`` = 1 where a beat 0 is due is dropped.
- A beat with ``hdr_in_tlast`` = 0 where a beat 1 is due replaces the held
  beat 0, which is dropped, and starts a new packet.

Each dropped beat adds one to ``CNT_RX_DROP``. A packet with a dropped beat
0 never appears on the output.

Header out
----------

Packets leave in the order in which their beat 0 was taken on header in,
one packet per two cycles at most. Beat 0 (``hdr_out_tlast`` = 0) carries
output window bytes 0 to 63, and beat 1 (``hdr_out_tlast`` = 1) bytes 64
to 127. Both beats carry the same ``hdr_out_tuser``: the new header length
in ``[7:0]`` and the packet's 64 metadata bits, unchanged, in ``[71:8]``.

Once ``hdr_out_tvalid`` is 1, it and the data stay until the handshake.
Beat 1 is valid in the cycle after beat 0's handshake, so a packet's beats
are back to back whenever ``hdr_out_tready`` is 1. The only exception is a
main reset, which can cut a packet after beat 0 (see Requests that meet).

New packets are released only while the ports are open. A packet already
released when the ports close is sent. While packets wait, a cycle with
``hdr_out_tready`` high may pass without a beat.

The output window is the input window rewritten by the packet's action
record, in this order: the shifter, the rewrite slots 0 to
``REWRITE_SLOTS`` - 1, then the checksum fold. The sections Action record
and Rewrite give every step.

Miss request
------------

``miss_req_data``: ``[319:0]`` key, ``[351:320]`` hash, ``[355:352]`` tag,
``[383:356]`` zero.

The hash is the CRC-32 of the 320-bit key with the IEEE 802.3 polynomial
(reflected 0xEDB88320, initial value 0xFFFFFFFF, final complement), taken
over key bytes 0 to 39 in order. The set index is ``hash[7:0]``. The tag
names one of the 16 miss entries.

A request is sent for a packet whose lookup misses (no valid way holds the
key, or the way that holds it has an age below the lease) and whose key is
not already pending. While a key is pending, no second request is sent for
it. When all 16 entries are live, lookups stop and the backpressure
reaches ``hdr_in_tready``.

Once ``miss_req_valid`` is 1, it and the data stay until the handshake,
except that a main reset drops them.

Fill
----

``fill_data``: ``[319:0]`` key echoed, ``[351:320]`` hash echoed,
``[359:352]`` action pointer, ``[360]`` install, ``[364:361]`` tag,
``[383:365]`` ignored.

The flow-table manager answers each request that it has taken with exactly
one fill carrying the request's tag, key and hash. ``fill_ready`` is 1 only
while the ports are open, the main domain is out of reset and the block can
take a fill. A fill is taken at each rising edge at which ``fill_valid``
and ``fill_ready`` are both 1, and each handshake adds one to
``CNT_FILL``.

- With install = 1, every packet waiting on the tag is resolved with the
  action pointer, and the key is written into the cache with that pointer
  and the current epoch as its age. The set is the one of the request's
  hash, and the echoed hash is not checked. The key's own way is used if
  the set holds it (an expired copy too), else the lower invalid way, else
  the way that is not most recently used. A hit or an install makes its way
  the most recently used. A FLUSH or EPOCH_ADVANCE write
  that takes effect after the fill was taken cancels the write into the
  cache, and the waiting packets are still resolved with the pointer (see
  Flush, epoch and lease against lookup).
- With install = 0, the waiting packets are resolved with the pointer and
  nothing is written into the cache. The next packet of that key misses
  again.
- A fill is taken by its tag's entry only if that entry is waiting for a
  fill (SENT) and holds the echoed key. Any other fill is dropped. It
  resolves nothing, changes nothing and adds one to ``CNT_FILL_DROP``.

After a main reset, the manager may still send fills for requests taken
before it. They are dropped by the rule above, unless the tag's entry is
waiting again for the same key, which the fill then answers.

Action record
-------------

A record is two consecutive action-store words: word 0 at the action
pointer ``p`` and word 1 at ``p`` + 1 modulo 256. Firmware places records
at even or odd pointers as it likes, and one record's word 1 may be
another's word 0 only if firmware means it.

Word 0, micro-ops, lengths and operands:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[59:0]``
     - micro-op ``k`` at ``[12k+11:12k]``, ``k`` = 0 to 4; micro-ops from
       ``REWRITE_SLOTS`` on are ignored
   * - ``[65:60]``
     - push length ``P`` in bytes, 0 to 56
   * - ``[72:66]``
     - pop length ``Q`` in bytes, 0 to 72 and at most ``H``
   * - ``[79:73]``
     - zero
   * - ``[80k+159:80k+80]``
     - operand of micro-op ``k`` (10 bytes), ``k`` = 0 to 4
   * - ``[511:480]``
     - zero

Word 1, the encapsulation template: ``[447:0]`` template bytes 0 to 55,
byte ``i`` at ``[8i+7:8i]``, and ``[511:448]`` zero.

Micro-op (12 bits): ``[11:9]`` opcode, ``[8]`` sum into accumulator A,
``[7]`` sum into accumulator B, ``[6:0]`` output byte offset ``o``.
Operand bytes are numbered 0 to 9 from the low end of the operand field.
A multi-byte value goes into the window big-endian, with operand byte 0 at
the lowest offset.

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
     - writes operand bytes 0 to ``n`` - 1 at ``o`` to ``o`` + ``n`` - 1,
       where ``n`` is operand byte 8 (1 to 8; 0 or above 8 writes nothing)
   * - 2
     - NAT
     - writes operand bytes 0 to 3 at ``o`` to ``o`` + 3 (address) and
       operand bytes 4 and 5 at ``q`` and ``q`` + 1, where ``q`` is operand
       byte 6 (port); where they overlap, the port bytes win
   * - 3
     - TTL
     - decrements byte ``o`` unless it is zero
   * - 4
     - LEN
     - writes the 16-bit value ``L`` + ``P`` - ``Q`` - ``v`` modulo 2^16 at
       ``o``, where ``v`` is operand bytes 0 and 1 (big-endian)
   * - 5
     - CSUM
     - makes the 16-bit field at ``o`` the target of accumulator A (bit 8)
       and/or B (bit 7), and adds operand bytes 0 and 1 (big-endian) into
       each selected accumulator
   * - 6, 7
     - reserved
     - nothing

Bytes written beyond offset 127 are dropped.

Rewrite
-------

Shifter. With the input window ``in`` and the template, the shifted window
is ``out[i]`` = ``template[i]`` for ``i`` < ``P``, ``out[i]`` =
``in[i - P + Q]`` for ``i`` >= ``P`` and ``i - P + Q`` < 128, and zero
otherwise. The new header length is ``H - Q + P``, at most 128.

Slots. Slot ``k`` applies micro-op ``k`` to the window left by slot
``k`` - 1, with offsets in output bytes, so a slot can set the pushed
header's length fields.

Checksum. Both accumulators start at zero. A SET, NAT, TTL or LEN micro-op
adds its change ``S' + ~S`` to each accumulator that its bits 8 and 7
select. ``S`` and ``S'`` are the one's-complement sums of the 64
big-endian 16-bit words of the window before and after that micro-op (word
``w`` is bytes ``2w`` and ``2w`` + 1). This is congruent, modulo 0xFFFF,
to the sum of ``~m + m'`` over the words that the micro-op changed, and the
block computes the whole-window form. A change that only some
checksums must see, such as the IPv4 header checksum for a NAT that also
rewrites a port, is given to the others as a constant in a CSUM operand. A
later CSUM for the same accumulator replaces its target. Its constant is
added in either case.

After the last slot, each accumulator with a target is folded into its
target field as ``HC' = ~(~HC + acc)`` (RFC 1624, eqn. 3), where ``HC`` is
the field after the last slot. One's-complement addition is the integer sum
of the terms, folded by adding the bits above bit 15 back in until the
value fits in 16 bits. With non-negative terms the result does not depend
on the grouping, and it is zero only when every term is zero.

The checksum scopes are assumed to start at even offsets, as for Ethernet
and IPv4 headers with even-length tunnel headers. Records whose two
accumulators target overlapping fields, and targets at offset 127, are
outside this specification.

Records whose ``Q`` exceeds ``H``, or whose ``P`` exceeds 56, are outside
this specification.

Registers
---------

Registers are 32 bits wide at byte addresses. AW and W may arrive in either
order or together, and the B response follows both. An unmapped address
reads zero and ignores writes, with OKAY. A write to a read-only register
has no effect and completes as any access to that register. Bits that a
register does not list read zero and ignore writes.

An access marked *main* needs the main domain. One whose address
handshake comes while the main domain is in reset completes with SLVERR
and has no effect. One that meets the start of a main reset before its
response is offered (``s_axil_bvalid`` or ``s_axil_rvalid`` rises) also
completes with SLVERR, and a write may then have taken
effect or not. Every other access completes with OKAY and takes effect. A
write to a main register takes effect before its B response, so a read
issued after that response sees it.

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
     - bit 0 ENABLE, bit 1 FLUSH, bit 2 EPOCH_ADVANCE, bit 3 DRAIN; reads
       zero
   * - 0x0008
     - ``STATUS``
     - RO, main
     - bit 0 ports open, bit 1 tested flag, bit 2 drain done, bit 3 BIST or
       scan active
   * - 0x000C
     - ``EPOCH``
     - RO, main
     - ``[15:0]`` current epoch
   * - 0x0010
     - ``LEASE``
     - RW, main
     - ``[15:0]`` lease
   * - 0x0014
     - ``COMMIT``
     - WO, main
     - ``[7:0]`` action-store address
   * - 0x0040 to 0x007C
     - ``STAGE0`` to ``STAGE15``
     - RW
     - staged word, ``STAGEn`` = bits ``[32n+31:32n]``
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
     - beats dropped by the framing rules
   * - 0x0118
     - ``CNT_PKT_OUT``
     - RO, main
     - packets sent
   * - 0x011C
     - ``CNT_EXPIRED``
     - RO, main
     - lookups that matched a key whose age is below the lease

Reads of a WO register return zero, under the same SLVERR rule as writes.
``STAGEn`` honours ``s_axil_wstrb``. Firmware writes every other register
with all four strobes set, and other strobe patterns on them are outside
this specification.

CTRL
~~~~

Each bit acts when it is written as 1. A 0 does nothing, and bits written
together act in the same cycle.

- ENABLE opens the header-in and fill ports and allows new output packets.
  It is ignored while the tested flag is set. Once open, the ports close
  only with ``rst_n`` or the tested flag.
- FLUSH clears every valid bit of the cache.
- EPOCH_ADVANCE adds one to the epoch. On the wrap from 0xFFFF to 0 the
  valid bits and the lease are cleared as well.
- DRAIN takes a drain snapshot (see Drain).

STATUS, EPOCH and LEASE
~~~~~~~~~~~~~~~~~~~~~~~

- The ports are closed and the tested flag is clear after ``rst_n``.
  Bit 3 is 1 while ``test_mode`` or the BIST enable is seen in the main
  domain, and the tested flag (bit 1) is set from then until ``rst_n``.
- The epoch and the lease are 0 after ``rst_n``, and a reset of the
  AXI4-Lite domain leaves them as they are.
- A lookup that matches a key whose age is below the lease counts as a
  miss and adds one to ``CNT_EXPIRED``. An entry installed at epoch ``e``
  therefore expires once the lease is above ``e``.

Action-store load
~~~~~~~~~~~~~~~~~

Firmware writes the 512-bit word into ``STAGE0`` to ``STAGE15`` and then
writes its address to ``COMMIT``. The commit writes the staged word as it
stands when the COMMIT write is taken, and leaves the staging registers as
they are. The B response comes once the action-store write is done. A
second write to ``COMMIT`` is not taken before the first has its response.

The staging registers belong to the AXI4-Lite domain. ``lite_rst_n`` clears
them to zero.

Drain
~~~~~

``CTRL.DRAIN`` records every packet that holds a slot or whose two beats
wait in the input stage, and the live miss entries. ``STATUS`` bit 2
(drain done) then reads 0 until every recorded packet has had its action
record read and every recorded miss entry is free, and 1 from then on. It reads 1 after
``rst_n``, when no drain is pending.

At the ports, a packet whose beat 1 was taken before the DRAIN write's
address handshake is inside the snapshot. One whose beat 0 is taken after
the write's B response is outside it. For a packet in between, either is
allowed. Packets inside the snapshot may still be in the egress stages or
waiting for ``hdr_out_tready`` when drain done reads 1.

A COMMIT written after drain done has been read as 1 does not change the
output of any packet inside the snapshot.

Counters
~~~~~~~~

Counters are 32 bits wide, wrap, and clear on ``rst_n`` only. An event may
be counted a few cycles before or after it is seen at a port, so the
testbench compares counters when the block is at rest.

TAP
---

The TAP follows IEEE 1149.1, with a 4-bit instruction register whose
capture value is 0b0101. Data and instruction registers shift least
significant bit first. ``tdo`` shows the first bit from the rising edge of
``tck`` at which the TAP enters Shift-IR or Shift-DR, and the next bit
after each rising edge in that state. Outside those states ``tdo`` is 0.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, captures 0x17A1C001
   * - 0x2
     - SCAN_MODE
     - bypass; ``test_mode`` is 1 from its Update-IR until another
       instruction is updated or Test-Logic-Reset
   * - 0x3
     - MBIST_RUN
     - bypass; its Update-IR starts one March C- pass over all 14 macros,
       and the BIST enable stays set until Test-Logic-Reset
   * - 0x4
     - MBIST_STATUS
     - 15 bits: ``[0]`` done, ``[14:1]`` fail per macro, all zero until
       done
   * - others
     - BYPASS
     - 1 bit, captures 0

IDCODE is selected in Test-Logic-Reset, which ``trst_n`` or five rising
edges of ``tck`` with ``tms`` = 1 reach. Test-Logic-Reset clears
``test_mode`` and the BIST enable, and a running BIST stops.

The fail bits are in macro index order: key store way 0 macros 0 to 2 are
0 to 2, way 1 macros 0 to 2 are 3 to 5, the action store is 6 to 9 and the
header buffer 10 to 13. In MBIST_STATUS, index ``m`` is bit ``m`` + 1.
The tester polls MBIST_STATUS until done reads 1.

Scan
----

In SCAN_MODE, ``scan_en`` = 1 shifts the 16 chains from ``scan_in[k]`` to
``scan_out[k]`` on the rising edge of ``clk`` and ``clk_lite``, both run at
10 ns by the tester, and with ``scan_en`` = 0 the tester applies capture
cycles. The SRAM wrappers then replace each macro's read data with a
scan-loaded value and show its address, data and enables in a
scan-observed register. The TAP flops are in no chain.

Scan overwrites every flop. While ``test_mode`` is 1, all outputs of the
block but ``tdo`` may toggle.

Requests that meet
------------------

The cases below are those where two requests reach one address or
resource. For each we give the outcome, or state that the order is free.

Lookup against fill on one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads the set in a phase A cycle, and a fill reads and writes it
in phase B cycles. A lookup is decided on the set as its read returned it,
with the valid bits as they stood in the cycle after the read.

- A lookup whose read comes before the fill's write and whose key is the
  fill's is resolved through the miss entry, which stays live until that
  lookup has passed its confirm stage. The packet gets the fill's pointer.
- A lookup whose read comes after the write hits the installed key.
- A lookup of another key in the set may hit the way that the fill is
  replacing, if its read came first, and then gets that way's old pointer.
- A lookup never pairs the key read from a way with a valid bit that a
  later fill into that way has set.

At the ports, each packet leaves with the action of the pointer that the
cache or the fill gave its key. Which of the two resolved it, and so
whether it counts in ``CNT_HIT`` or ``CNT_MERGE``, is free.

Fill against the pending-miss check in each cycle offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new key is compared with the live miss entries in its compare cycle
(cycle 4 of the hit path), and the confirm in the next cycle (cycle 5)
reads their states again. A fill is accepted in a phase B cycle. With no
other fill ahead of it, that is two cycles after its handshake when the
handshake falls in phase B, and three when it falls in phase A. Take a fill
for the same key with install = 1, taken at cycle ``f`` relative to the
packet's beat 0, which arrives in phase B:

.. list-table::
   :header-rows: 1

   * - Fill taken
     - Accepted
     - Outcome
   * - at cycle -2 or earlier
     - at cycle 0 or earlier
     - the install write comes before the key-store read in cycle 3, and
       the lookup hits the installed key
   * - at cycle -1 or 0
     - at cycle 2
     - the compare finds the entry FILLED, and the packet is resolved at
       once
   * - at cycle 1 or 2
     - at cycle 4
     - the compare finds the entry SENT and the confirm finds it FILLED,
       and the packet is resolved at once
   * - at cycle 3 or later
     - at cycle 6 or later
     - the packet has joined the entry as a waiter and is resolved by the
       fill

In every case the packet leaves with the fill's pointer, in order, and no
second miss request is sent for the key while its entry is live. Only the
counter that counts the packet differs. A packet that arrives one cycle
later (in phase A) shifts every row by one cycle.

Two fills
~~~~~~~~~

Fills act one at a time, in the order taken. The block holds a fill that
it has taken while the one before finishes its read, compare and write,
and ``fill_ready`` falls when it can hold no more.

- Two fills of keys in one set: the second sees the first's write, so both
  keys are held while the set has room, and otherwise the second replaces
  the way that is not most recently used.
- A fill of a key that the set already holds updates that way in place,
  with the new pointer and the current epoch. A key is never held in both
  ways.

CSR commit against action fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit writes the action store in the phase B cycle of a pair in which
no head read is made. A waiting commit takes the next pair, and the head
packet waits for the following one, so each commit costs one packet slot.
A commit therefore never falls between the two word reads of one packet,
and the B response comes even under full traffic.

A packet whose record read comes before the commit sees the old word, and
one whose read comes after sees the new word. The order between a commit
and the packets in flight is free. Firmware therefore changes a record
that packets may be using only as the Integration notes describe.

Flush, epoch and lease against lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush clears the valid bits in one cycle. A lookup decided after that
cycle misses, and one decided before it hits as usual. The same holds for
a LEASE write and for the wrap of the epoch.

At the ports, a packet whose beat 0 is taken after the B response of the
FLUSH write hits no key installed before the flush. For a packet already
in the block, a hit or a miss is allowed.

A flush or an epoch advance also withdraws the fills that the block has
taken but not yet written into the cache. Take a ``CTRL`` write with FLUSH
or EPOCH_ADVANCE set, and call the later of its AW and W handshakes the
write's handshake. At the ports:

- After the write's B response, no fill taken at or before the write's
  handshake is valid in the cache with the new epoch as its age. After a
  FLUSH such a fill has left no valid line. After an EPOCH_ADVANCE the line
  that it wrote, if any, holds the old epoch as its age, so a ``LEASE``
  write of the new epoch expires it.
- A fill taken after the B response is installed as usual.
- For a fill taken between the handshake and the B response, either outcome
  is allowed.

A fill whose write is cancelled still resolves its waiting packets with its
pointer, and a later packet of its key misses and requests it again. A
``LEASE`` write withdraws no fill. The age of a line is the epoch at its
write, so the lease judges a line written just before a ``LEASE`` write and
one written just after it alike. The Integration notes give the sequence
that retires an action record.

BIST against traffic
~~~~~~~~~~~~~~~~~~~~

MBIST_RUN sets the tested flag a few ``clk`` cycles after its Update-IR,
which closes the header-in and fill ports and clears the valid bits. While
the BIST runs, each wrapper serves the BIST bus and ignores functional
requests. A COMMIT then completes with OKAY, and its word may not be
written.

- No beat and no fill is taken after the flag is set.
- Packets that were released before the flag was set are sent with correct
  framing, but the content of those whose reads met the BIST is undefined.
  No other packet is sent.
- Miss requests already offered stay offered until their handshake.
- After the BIST, or a BIST stopped by ``trst_n``, traffic needs ``rst_n``,
  a reload of the action store and ``CTRL.ENABLE``.

Commit against a reset of the AXI4-Lite domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``lite_rst_n`` is asserted after a COMMIT write has been taken, the
action-store write either completes with the staged word as it stood when
the write was taken, or does not happen. It never writes a mixed or a
cleared word, and no B response is sent for it. After the reset, the
staging registers read zero. A commit whose write had not been taken is
lost.

Accesses during a main reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Header in and fill take nothing, and header out and miss request offer
  nothing.
- An access to a main register completes with SLVERR and has no effect.
  ``ID`` and the staging registers answer with OKAY.
- A COMMIT in progress when the reset is asserted completes with SLVERR.
  The addressed word then holds either the old or the new word, since the
  macro contents survive the reset.
- A packet whose beat 0 had been sent is cut: its beat 1 never comes. The
  next packet after the reset starts with beat 0.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- After ``rst_n``, header in and fill stay closed until ENABLE. A beat or
  a fill offered from the first cycle on is taken once its ready output
  rises after ``CTRL.ENABLE``, and is served normally.
- An access to a main register whose address handshake comes two or more
  rising edges of ``clk_lite`` after the main domain leaves reset completes
  with OKAY. One that comes earlier may complete with SLVERR, and then has
  no effect.
- After ``lite_rst_n``, an access offered in the first ``clk_lite`` cycle
  after the domain leaves reset is served normally, though its handshake
  may wait for the ready outputs.
- ``trst_n`` is released while ``tms`` is 1, as IEEE 1149.1 expects, so
  the TAP stays in Test-Logic-Reset until ``tms`` falls.
