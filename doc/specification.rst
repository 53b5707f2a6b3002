Specification
=============

``talc_fcap`` is one of the four flow-cache action processors of a
dual-port 400GbE SmartNIC. A header window of 128 bytes arrives from the
parser in two 512-bit beats, together with the parser's 320-bit flow key
and 64 bits of metadata. We hash the key with CRC-32, look it up in a
two-way, 256-set flow cache, fetch the action record of a hit, rewrite the
window with up to four micro-ops and send it to the queue manager in
arrival order, at one packet every two cycles (530 Mpps). Misses go east to
the flow-table manager, and later packets keep flowing into the header
buffer while up to 16 misses wait for their fills.

The block is implemented flat, as one level, in ASAP7 at 1.06 GHz
(0.943 ns). It has 156,139 standard cells after routing (run r04) and 14
SRAM macros. The ports, formats and registers are specified in the
Interface document, and the units and the signals between them in the
Microarchitecture notes.

Function
--------

A packet passes through these steps:

- ``hdr_rx`` takes the two beats, allocates a slot in the 64-entry
  completion ring and writes the window into the header buffer.
- ``flow_hash`` computes the CRC-32 of the key in two stages. The low eight
  bits of the hash select the set.
- ``flow_lookup`` reads both ways of the set from the key store and
  compares the keys. A hit whose age is below the lease counts as a miss.
- ``miss_tracker`` checks every new key against the 16 pending misses and
  against the fill that arrives in the same cycle. A new miss is sent to
  the flow-table manager, and a packet whose key is already pending joins
  that miss as a waiter.
- ``cpl_tracker`` holds each slot until its action pointer is known and
  releases packets strictly in arrival order.
- ``action_fetch`` reads the window back from the header buffer and the
  two-word action record from the action store.
- ``encap_shifter`` pops and pushes tunnel headers, the rewrite slots apply
  one micro-op each, and ``csum_update`` folds the checksum changes with the
  old value of each target field.
- ``hdr_tx`` writes the new checksum fields and sends the two beats with the
  new header length in TUSER.

Firmware loads action records and reads counters over AXI4-Lite. The
flow-table manager owns the full flow table and answers every miss with a
fill, which installs the key in the cache and resolves the waiting packets.

The size is set by ``REWRITE_SLOTS``, planned at 4 and accepted from 3 to
5. The action record width and the packet rate do not change with it. Each
slot adds one pipeline cycle and about 3,500 cells (estimate).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reset
   * - ``clk``
     - 0.943 ns
     - chip PLL
     - ``rst_n``
   * - ``clk_lite``
     - 1.886 ns
     - chip divider, ``clk``/2
     - ``lite_rst_n``
   * - ``tck``
     - 20 ns
     - tester or the chip's TAP chain
     - ``trst_n``

``clk_lite`` enters on its own port, with its rising edges on every second
rising edge of ``clk``. The AXI4-Lite port is then timed against the same
divided clock that the master uses. A divider inside the block would start
in an unknown phase relative to the master's divider.

``clk`` and ``clk_lite`` are related clocks. They are timed together, and
no synchronizer sits between them. The chip holds the skew between the two
clock ports to 20 ps at most, and the constraints add it to the
uncertainty of every path between the two clocks. ``tck`` is asynchronous
to both.

We sign off three modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``clk``, ``clk_lite``, ``tck`` at their periods
     - normal operation
   * - ``shift``
     - every clock but ``tck`` at 10 ns from the tester
     - scan shift and slow capture, ``test_mode`` = 1
   * - ``mbist``
     - as ``func``
     - March C- on all 14 macros at 0.943 ns

Resets
------

Each domain has a ``reset_sync``. Two stages that the reset input clears
asynchronously catch any assertion, even without a clock, and a two-flop
chain behind them gives the domain's reset, which every other flop takes
synchronously, because ASAP7's scan flops have no asynchronous clear and
every functional flop must be scannable. The chain changes only after a
clock edge, so the assertion reaches every flop of the domain at the same
edge as a timed path, and no group of registers that must load together
can take the reset at one edge and new values at the other. The domain
leaves reset at the fourth rising edge of its clock after the input is
released. The TAP
state, instruction, ``test_mode`` and ``bist_enable`` flops are the
exception. ``trst_n`` clears them asynchronously, so the TAP can be reset
while ``tck`` is stopped.

No port accepts a transfer while the logic behind it is in reset. A fast
copy of each domain's reset falls as soon as the input is asserted and
rises with the domain's reset. The ready outputs are ANDed with it, so they
fall at once. It also clears the output valid flops (``hdr_out_tvalid``,
``miss_req_valid``, ``s_axil_bvalid``, ``s_axil_rvalid``) at the next
clock edge, and it marks the AXI4-Lite accesses that a main reset meets.
It reaches only single-bit flops and the ready outputs.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` (main domain):

- Packets in flight, pending misses, the valid bits of the cache, the
  counters, the epoch, the lease and the tested flag are cleared.
- The macro contents stay, but the cache reads as empty.
- ``hdr_in_tready`` and ``fill_ready`` fall at once. ``hdr_out_tvalid`` and
  ``miss_req_valid`` fall at the next rising edge of ``clk``. A packet half
  sent on the header-out port is cut, and the queue manager recognizes it
  by the rule in the Integration notes, section Header out.
- An AXI4-Lite access that needs the main domain completes with SLVERR and
  has no effect, except that a COMMIT already in progress may have been
  written. ``ID`` and the staging registers answer as usual.
- After the reset the ports stay closed until firmware sets
  ``CTRL.ENABLE``.
- A fill that arrives afterwards for a miss sent before the reset is
  dropped and counted, because its entry no longer waits for it with that
  key. If the entry is waiting again for the same key, the fill answers it.

``lite_rst_n`` (AXI4-Lite domain):

- The AXI4-Lite port accepts nothing while the reset is asserted, and
  pending responses are lost. A write whose response is lost may have
  taken effect or not.
- The staged action-store word is lost. A commit already handed to the main
  domain completes there with the word that was staged.
- Packet traffic goes on. The epoch, lease, counters and the open or closed
  state of the ports live in the main domain and are kept.

``trst_n`` (TAP):

- The TAP goes to Test-Logic-Reset with IDCODE selected. ``test_mode`` and
  ``bist_enable`` fall, and a running BIST stops.
- Packet traffic goes on. If a test had set the tested flag, the ports stay
  closed until ``rst_n``, as below.

Test lock
~~~~~~~~~

Scan and memory BIST overwrite flops and macros. Entering SCAN_MODE or
MBIST_RUN sets a tested flag in the main domain, which closes the header-in
and fill ports, stops new output packets and clears the valid bits. Packets
in flight are lost. Only ``rst_n`` clears the flag, also after a BIST
stopped by ``trst_n``. Firmware then reloads the action store before it
sets ``CTRL.ENABLE``.

Pipeline and hit path
---------------------

Every macro group runs on a fixed two-cycle schedule from reset. A flop
``phase_a`` is 0 in the first cycle after ``rst_n`` is released and toggles
every cycle. Phase A is the cycle with ``phase_a`` = 1.

.. list-table::
   :header-rows: 1

   * - Store
     - Phase A
     - Phase B
   * - Key store
     - lookup read
     - fill read or fill write
   * - Header buffer
     - read for the head packet
     - write of an arriving packet
   * - Action store
     - record word 0 read
     - record word 1 read, or a CSR commit in a pair with no head read

A packet whose first beat arrives in phase A waits one cycle in ``hdr_rx``,
so that its key-store read falls in phase A. Back-to-back packets keep
their phase, and the rate is unchanged. A hit on the next head slot goes
straight into the head register. A head slot resolved by a fill enters the
head register in the cycle after the fill is accepted and is taken in the
phase B cycle after that.

The hit path, counted from the cycle in which beat 0 is accepted on
``hdr_in``, with no contention and ``hdr_out_tready`` high:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Stage
   * - 0
     - B
     - beat 0 taken into a boundary register
   * - 1
     - A
     - beat 0 held with key and metadata, CRC stage 1; beat 1 taken
   * - 2
     - B
     - CRC stage 2, slot allocated, miss entry reserved, window written to
       the header buffer
   * - 3
     - A
     - key-store read at ``hash[7:0]``, valid and MRU bits of the set
       sampled, key written into the reserved entry
   * - 4
     - B
     - way compare and lease; full key compared with every live miss
       entry
   * - 5
     - A
     - confirm against the entry states; slot resolved, a hit on the next
       head slot loaded into the head register
   * - 6
     - B
     - head slot taken
   * - 7
     - A
     - header-buffer read and action-store word 0 read
   * - 8
     - B
     - action-store word 1 read; first rotation level on the window, push
       and pop lengths from word 0
   * - 9
     - A
     - six more rotation levels, template from word 1 merged, new header
       length
   * - 10 to 13
     -
     - rewrite slots 0 to 3, one stage each, with three carry-save levels
       of the window sums in each
   * - 14, 15
     -
     - checksum reduce stage: window sums continued, target field read,
       accumulators advanced
   * - 16, 17
     -
     - checksum fold stage, with its own window register: last window sums
       and the fold into carry-save pairs
   * - 18
     -
     - send buffer: end-around add of each pair, complement written into
       its target field
   * - 19
     -
     - beat 0 on ``hdr_out`` (beat 1 in cycle 20)

The hit latency is 19 cycles, or 20 when beat 0 arrives in phase A. The
bench's latency run measures 19 and 20 on the RTL of commit 8af9560 and
gives ``hit_latency_cycles`` 20, the worse of the two (CI run of commit
8af9560). The specification's limit is 24, which leaves 4 cycles for
stages that timing may need. Each added rewrite slot adds one cycle, so 5
slots give 20 or 21.

The window sums advance by at most three full-adder levels a cycle, so the
checksum fold ends four cycles after the last slot. It runs as two stages
of two cycles each. A register may hold a packet for two cycles at most at
the full rate, so the fold stage keeps a window register of its own. The
Microarchitecture notes give both stages.

The packet rate follows from the macros. At full rate each group makes one
access in each phase, and the input and output ports carry a beat in every
cycle. A CSR commit takes the place of one head read, so each commit costs
one packet slot (two cycles). Fills take one read and one write in phase B
cycles, so at most one fill every four cycles is installed.

Miss and fill rules
-------------------

The miss tracker and the lookup are designed together under these rules,
which the models in ``model/`` check (the Miss and fill protocol notes give
them cycle by cycle, with the models' results):

- A miss entry goes ALLOC, SENT, FILLED (holding the action pointer) and
  FREE. A lookup reserves a free entry before its key-store read and
  returns it if it hits or merges, so no lookup waits for an entry after
  its read. When no entry is free, the read is held and backpressure
  reaches ``hdr_in_tready``.
- An entry is freed only when its install write is done, no waiter is left
  unresolved, and every lookup whose key-store read came before that write
  has passed its confirm stage.
- A new key is compared on the full key with every live entry in the cycle
  after its key-store read. The confirm in the next cycle reads the entry
  states again. A match on an ALLOC or SENT entry joins it as a waiter, a
  match on a FILLED entry resolves the packet at once, and with no match
  the reserved entry becomes ALLOC. Fills are accepted only in phase B and
  the confirm is in phase A, so a fill accepted in the compare cycle has
  made its entry FILLED by the confirm.
- Each fill does its read and write in phase B cycles, with its compare in
  the phase A cycle between, one fill at a time. The key's own way is
  updated in place if present (an expired copy too), else an invalid way is
  taken, else the way that is not most recently used. A key is never held
  in both ways.
- A fill is taken only by a SENT entry that holds the echoed key. Any
  other fill is dropped and counted. This covers fills that arrive after a
  main reset for misses sent before it.
- A fill with the install flag clear resolves its waiters and writes
  nothing into the cache.

Firmware reuses an action record only after the flow is withdrawn, the
cache is flushed or its epoch advanced, and a drain (``CTRL.DRAIN``) has
completed. The flush or epoch advance cancels the cache write of every fill
taken up to its ``CTRL`` write, so no drain is needed ahead of the
withdrawal. The Integration notes give the sequence.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
   * - Key store
     - 6 x ``fakeram_256x128``
     - per way 384 bits over three macros: key 320, action pointer 8, age 16
   * - Action store
     - 4 x ``fakeram_256x128``
     - 512 bits; a record is two words, micro-ops, lengths and operands in
       word 0 and the 56-byte template in word 1
   * - Header buffer
     - 4 x ``fakeram7_64x256``
     - 1024 bits, one window per slot

- The macros are single-port. Read data comes from their own output
  register 218 ps after the clock, which we take as 240 ps with the 10%
  derate for a view that has one corner. Setup and hold are 50 ps.
- The valid bits (2 x 256) and one most-recently-used bit per set are
  flops, so a flush is a flop write and the victim is chosen without
  reading ages.
- The age of an entry is the epoch at its install. A hit whose age is below
  the lease counts as a miss, which bounds how long a cached flow outlives
  a firmware change.
- We use our own behavioural models of both macros (one-cycle read, read
  before write, output held while not enabled). ``fakeram7_64x256`` ships
  no model, and the shipped ``fakeram_256x128`` model ORs its writes.

Floorplan
---------

The block is a tall strip between the parser to the north and the queue
manager to the south. The window flows from north to south down the
centre. The macros obstruct only M1 to M4, so signals cross them on M5 to
M7.

A figure marked r04 comes from the first routed run, at commit ba7e92a,
and one marked r03 from the last placed trial on the plan's outline of 134
by 470 um, at commit 8af9560. Estimates are marked as such, and the other
figures follow from the flow's settings and the kit.

Edge budget
~~~~~~~~~~~

The macros stand on the two long edges with their pins towards the centre.
Their heights do not fit in one column on each edge:

.. list-table::
   :header-rows: 1

   * - Macros
     - Size (um, from the LEF)
     - Edge used (um)
   * - 6 key store
     - 16.72 x 84
     - 504
   * - 4 action store
     - 16.72 x 84
     - 336
   * - 4 header buffer
     - 33.25 x 46.8
     - 187.2
   * - Total
     -
     - 1,027.2

Two long edges of 534.06 um give 1,068.1 um. In one column a side, each
edge would carry 513.6 um of macros and seven 1 um gaps, 520.6 um in all.
That leaves 13.5 um at the south end of each edge, too little for a halo
and no room for a south band. The action store therefore stays two deep.
Each of its two pairs faces across a 4 um pin channel and takes 84 um of
one edge. Each edge then carries 429.6 um of macros and 6 um of gaps,
435.6 um in all, and the 98.46 um left is the south band.

Macros in a column stand 1 um apart. In a routing trial before commit
ba7e92a, with the macros of a column abutting, a pin at the shared edge of
two macros broke the router's M4 spacing rule against the obstruction of
the next macro, once at each abutment.

Core size
~~~~~~~~~

The plan estimated 13,000 um2 of standard cells after scan and 54,000
cells, which gave a core of 134 by 470 um at 53% utilization. At RTL
freeze we placed the netlist of run r03 (117,341 synthesized cells, 33,484
registers) on the new outline and measured it before the clock tree:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Area (um2)
   * - Standard cells
     - 132,661
     - 22,775
   * - Tap cells
     - 5,900
     - 172
   * - Macros
     - 14
     - 20,269.2
   * - Total
     -
     - 43,217

- The estimate was low by a factor of about 1.75 in area and 2.2 in cells.
- Utilization counts cells, taps and macros over the core, so 53% needs
  81,540 um2. At 3.5 to 1 that is 152.6 by 534.2 um.
- The floorplan script rounds this to the site and row grid (0.054 by
  0.27 um). The core is 2,826 sites by 1,978 rows, 152.604 by 534.06 um
  (81,500 um2, 3.50 to 1).
- The core sits 1.08 um inside the die, which is 154.764 by 536.22 um.

Run r04 places the same netlist at 53.1% before the clock tree and ends at
55.1% after routing, with the tree, repair and hold cells (section Cells).

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height
     - West edge
     - Centre
     - East edge
   * - Key store
     - 255 um
     - way 0, 3 macros, MY, pins east
     - ingress, hash, miss tracker, lookup, completion tracker, CSR, TAP,
       BIST controller
     - way 1, 3 macros, R0, pins west
   * - Header buffer
     - 95.6 um
     - 2 macros, MY
     - header-buffer write and read registers, action fetch
     - 2 macros, R0
   * - Action store
     - 85 um
     - facing pair: outer MY, inner R0
     - shifter, first rewrite slots
     - facing pair: outer R0, inner MY
   * - South
     - 98.46 um
     -
     - last rewrite slots, checksum, egress
     -

Each macro band is its column of macros with a 1 um gap below each macro.
The window crosses each band boundary once. It is written into the buffer
band, read out of it into the action band, where the action record joins
it from the sides, and passed south to egress.

The centre of each band is the core width less the macro columns and a
2 um halo on each side. The cells are those of the routed layout, without
taps and fill, counted by the row they stand in:

.. list-table::
   :header-rows: 1

   * - Band
     - Centre width
     - Centre area
     - Cells (r04)
     - Density (r04)
   * - Key store
     - 115.2 um
     - 29,367 um2
     - 10,915 um2
     - 37%
   * - Header buffer
     - 82.1 um
     - 7,849 um2
     - 4,589 um2
     - 58%
   * - Action store
     - 73.7 um
     - 6,267 um2
     - 3,539 um2
     - 56%
   * - South
     - 152.6 um
     - 15,025 um2
     - 5,362 um2
     - 36%

The plan expected the action band to be the densest, because the shifter's
byte multiplexers and two slots sit there, and would have moved the second
slot to the south band above about 70%. At 56% the slot stays. The buffer
band, with the header-buffer registers and the action fetch in a centre
82 um wide, is the densest at 58%.

Routing across the action band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024-bit window crosses the action band from north to south, with
macros on both sides and few tracks between them. Vertical tracks across
one horizontal cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Width available
     - Tracks
   * - M3
     - 36 nm
     - 73.7 um, centre only
     - 2,047
   * - M5
     - 48 nm
     - 152.6 um, over the macros too
     - 3,179
   * - M7
     - 64 nm
     - 152.6 um, over the macros too
     - 2,384
   * - Total
     -
     -
     - 7,610

We keep half of M3 for local wiring and charge about 15% of M5 and M7 to
the power straps (estimate), which leaves about 5,750 tracks. The demand at
the worst cut, at the band's north boundary, is the window (1,024), the
action-store write data, address and enables from the action fetch (522),
the metadata and lengths (about 80) and stage control (about 50), so about
1,680 nets or 29% of what is left (estimate). Inside the band the demand
falls to about 1,500, since each slot keeps only its own micro-op and
operand (92 bits).

Horizontally, each action-store pair has 2 x 267 signal and clock pins in
its channel. They leave over the inner macro on M6, which has 1,312 tracks
over its 84 um. With about 20% of M6 taken by the macro grid (estimate),
that is about 51% of the tracks.

Signals route on M2 to M7 and clocks on M4 to M7. M1 is used only inside
the cells. In run r04 no edge of the global routing grid went over its
capacity. Against the capacity less the 25% that the flow holds back,
65 edges were over by 66 tracks in all, and detailed routing ended with
no violations. The router's own extraction then gives a setup WNS of
+22.6 ps and a hold WNS of +6.4 ps over both corners. These are not the
sign-off figures, which come from the sign-off run of the routed layout.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge and layers
   * - ``hdr_in_``
     - 899
     - north, M5 and M7
   * - ``hdr_out_``
     - 587
     - south, M5 and M7
   * - ``miss_req_``, ``fill_``
     - 772
     - east, M6, along the key-store band beside the miss tracker
   * - ``s_axil_``
     - 114
     - west, M6, mid-way up
   * - clocks, resets, TAP
     - 9
     - west, M6, mid-way up
   * - ``scan_``
     - 33
     - west, M6, ``scan_in[k]`` and ``scan_out[k]`` at the height of chain
       ``k``

The north edge offers 1,589 M5 and 1,192 M7 sites at twice the track
pitch, against 899 pins, and the south edge the same against 587. The east
pins run over the key-store macros on M6. The west group of AXI4-Lite,
TAP, clocks and resets sits between 232 and 302 um from the die's south
edge, about the middle of the strip. The scan ports stand in 16 bands of
33.4 um, one for each chain.

Clock
~~~~~

``clk`` and ``clk_lite`` enter mid-way up the west edge and are distributed
along the centre of the strip. The flow builds each tree on its own, at
the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock (r04)
     - Sinks
     - Tree buffers
     - Levels
     - Latency
     - Skew
   * - ``clk``
     - 32,723
     - 2,376
     - 6 to 9
     - 372 to 405 ps
     - 33 ps
   * - ``clk_lite``
     - 715
     - 50
     - 4 to 5
     - 218 to 227 ps
     - 9 ps
   * - ``tck``
     - 49
     - 12
     - 2
     - 124 to 130 ps
     - 6 ps

``clk`` and ``clk_lite`` are timed together, but the small ``clk_lite``
tree comes out earlier. In run r04 its registers see the clock at 234 ps
against a mean of 404 ps for ``clk``, so every path from ``clk_lite`` to
``clk`` would start 170 ps early and need hold cells. Five ``BUFx4`` cells
at the ``clk_lite`` root delay it to 400 ps, within one buffer (33 ps) of
``clk``.

The macro clock pins leave the net while the tree is built, so that the
tree balances the registers alone. Each macro then gets a ``BUFx4`` beside
its clock pin, fed from the nearest net of the ungated ``clk`` tree whose
arrival puts the macro about 40 ps before the registers. The flops then
launch into the macro inputs after the macro clock, which covers the 50 ps
hold of the 2,436 macro inputs without delay cells. Hanging each macro on
the input of its nearest leaf buffer instead put the macros late and
failed hold at their inputs. The wire to a far tap adds its own delay, so
the pick is repeated four times against the measured arrival.

In run r04 the macro clocks end at 336 to 447 ps against the goal of
364 ps, and not every macro settled within the 20 ps window of the pick.
Still, no hold cell of the routed layout sits in front of a macro input.

The port budgets are set against the mean clock arrival at the registers
of the ports, and the specification holds each of them within 5% of the
period (47.15 ps) of that mean. The tree builder balances the tree as a
whole, so a leaf can end late. In run r27 four header-in registers on one
leaf were 49.8 ps after the mean at the slow corner. After the tree is
built, a port register of ``clk`` more than 25 ps after the mean therefore
moves to the nearest ungated tree net that arrives near the mean. In run
r28 five registers moved, the four of r27 to a nearby net one level above
the leaves, and the latest port register came within 29 ps of the mean
(placement estimate).

Power grid
~~~~~~~~~~

- The bump array stands at 50 um pitch over the block, set about the core
  centre. VDD and VSS alternate along rows and columns, so the bumps of one
  rail are 100 um apart along a row. The core of 152.6 by 534.1 um lies
  under 3 bump columns and 10 rows, 30 bumps with 15 on each rail.
- M8 and M9 carry only the supply, so both are covered with straps of
  1.8 um at a 3 um pitch, VDD and VSS in turn, M8 horizontal and M9
  vertical. Each crossing of two straps of one net has at most 4 by 4 cuts.
  The straps stay below 1.805 um, from which on every via to them needs two
  cuts. The 16 um pad of every bump covers two or three M9 straps of its
  own net.
- The cell rails run horizontally. Narrow vertical M5 straps at 10.8 um
  pitch, with M6 straps at the same pitch, carry them up to M7. M7 straps,
  also at 10.8 um, climb to M8. The M5 to M7 tracks are charged to the
  routing budget above.
- The macro supply pins (M4) join the mesh through a macro grid on M5 to
  M7.
- Sign-off gets the bumps as power sources: every M9 strap of the bump's
  net under its pad, at three points each, on the bump's centre line and
  6 um to either side. The sign-off configuration holds the points that
  ``make bumps`` prints from the grid of the current outline.

The first grid had a single 1.6 um strap pair under each bump row (M8) and
column (M9). Sign-off extracts M8 and M9 at 0.4 ohm a square, so each
bump's current crossed up to 50 um of a 12.5 ohm strap, and the drop was
5.9% on VDD and 8.7% on VSS (run r07). Covering both layers took VDD to
2.45% and VSS under the limit (run r08). The rest sat on the north edge,
among the input port buffers, where M6 carried the current up to 10.8 um
to the next M7 strap. M7 straps of half the width at twice the density
cost no more tracks and halve that way: 2.36% on VDD and 2.19% on VSS
(run r09). The route stage then restored more port buffers at their pins,
and about 500 of them stood in the five rows under the header-in pins,
with ten times the power of the rows below. The drop rose to 2.75% and
2.61% there (run r11). It read 5.6 mV 4 um below those rows and 19 mV in
the top two, so it arose in the rails and their via stacks up to the M5
straps, not in the mesh.

- Input port buffers on the north and south edges are spread inward over
  16 rows, each by its count modulo 16. Output port buffers stay at their
  pins, since their paths have less slack to give.

With the buffers spread, the drop is 1.94% on VDD and 1.73% on VSS (run
r12), still highest in the top rows under the header-in pins.

Budgets
-------

Cells
~~~~~

The requirements' figure of about 50,000 placed cells was an estimate made
before trial synthesis, and so was the plan's 54,000 synthesized cells.
Trial synthesis of the whole RTL at four slots (run r01) measured 112,869
cells with 30,084 registers, and the frozen RTL gives 117,341 cells with
33,484 registers (run r03). That measurement is the planned size from then
on. About a quarter of the cells (26,446 in r01) are the inverters behind
the registers' ``QN`` outputs, since the kit's scan flops drive ``QN``
only and synthesis keeps every register at the RTL's polarity. Per unit the
miss tracker takes about 19,000 cells, the completion ring and the shifter
about 10,000 each, each rewrite slot about 8,000, the checksum fold 7,000,
egress 6,400 and the 14 wrappers with their BIST compare and test
registers about 10,000.

``REWRITE_SLOTS`` stays at 4. At three slots the block would still have
about 105,000 synthesized cells, far from 50,000, while the requirements
define the peak workload with four-slot actions (Design review, row 13).

The layout adds cells to the synthesized netlist, and the placed count is
planned as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Planned
   * - Synthesized logic and registers, with scan
     - about 117,000
   * - Port buffers, one or two a port
     - about 2,500
   * - Clock tree, with the early macro taps
     - about 2,400
   * - Tap cells
     - 7,776
   * - Hold cells
     - at most 10,000
   * - Placed cells
     - about 140,000

The limits carry a ceiling of 100,000 synthesized cells, which sign-off
applies to the synthesized netlist with a factor of 1.5 (Design review,
row 10). The hold cells are held down by the scan order: each chain takes
the flops of one clock gate together, since a shift hop between two gates'
branches has no common clock path below the gates and took a hold cell two
times in three in run r12, against one time in forty within one gate. Hold
repair pads each end up to its margin and no further, on estimates that
follow the kit's extraction rules, which took the routed hold cells from
7,791 to 2,821 (run r19). The measured count by kind, from the final
layout, stands in the README.

Timing per stage
~~~~~~~~~~~~~~~~

- The period of 943 ps less 28 ps of setup uncertainty leaves 915 ps, and
  5% OCV leaves about 870 ps for a stage.
- In the slow library a scan flop takes about 66 to 100 ps from clock to
  output and 42 to 66 ps of setup, depending on load (estimate). That
  leaves 710 to 760 ps of logic, or 12 to 15 gate levels at 50 to 60 ps
  each with local wiring (estimate).
- After a macro read at 240 ps, 675 ps are left, and about 650 ps after
  OCV. With setup that is 10 to 11 gate levels, and the wire from the
  action-store pins over the inner macro comes out of it.
- Paths between ``clk`` and ``clk_lite`` get one ``clk`` period at most,
  with 48 ps of setup and 28 ps of hold uncertainty (the clocks' 28 and
  8 ps plus the 20 ps port skew).
- Hold uncertainty is 8 ps within a clock. The macro inputs need 50 ps of
  hold, which the early macro clock tap provides.

Ports
~~~~~

Every input is registered at the boundary and every output comes from a
flop, so each port gets the period less uncertainty and the outside delay.
The exceptions are the ready inputs of the channels that the block drives,
which steer the load enable of their output register through a buffer tree.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside
     - Inside
     - Inside after OCV
   * - ``hdr_in_``, ``hdr_out_``
     - ``clk``
     - 380 ps
     - 535 ps
     - 510 ps
   * - ``miss_req_``, ``fill_``
     - ``clk``
     - 515 ps
     - 400 ps
     - 380 ps
   * - ``s_axil_``
     - ``clk_lite``
     - 950 ps
     - 908 ps
     - 865 ps
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns
     - 9.97 ns
     - 9.5 ns
   * - all, in ``shift``
     - ``clk`` and ``clk_lite`` at 10 ns
     - 5 ns
     - 4.97 ns
     - 4.7 ns

The tightest are the ready inputs. ``hdr_out_tready`` reaches about 590
flops, and a buffer tree of three levels, the multiplexer and setup take
about 260 ps of its 510 (estimate). ``miss_req_ready`` reaches about 390
flops and takes about 230 ps of its 380 (estimate). The registers on port
paths sit near the mean clock arrival, as sign-off requires.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail at 1.25 times peak power. The grid is
linear, so this is 2.4% at the peak workload itself, which is what
sign-off measures on the workload run: 16.8 mV at 0.7 V.

The bumps sit over the block and feed its own M9 straps, with no other
level of the chip's grid between them. The whole 2.4% is therefore the
block's share. Within the block we aim at the following split:

- M9 and M8 mesh between the bumps: 0.6%
- vias and M7 to M5 straps down to the rails: 0.6%
- M5 straps and cell rails: 1.2%

The measured figures are in the section Power grid above and in the
README, each with its run.

Power
~~~~~

Sign-off computes power from the workload run on the final netlist, with
extracted parasitics, at the signed-off period and the typical corner. The
workload is the peak case: back-to-back minimum packets, all hits,
four-slot actions with tunnel push, and fills arriving. The macro views
carry 2.69 pJ of clock-pin energy a cycle that the specification does not
count, so sign-off's power run reads run-time copies of the views without
their power groups (``make views``), and each macro counts once at 2.0 mW
(256x128) or 1.5 mW (64x256).

An estimate at the typical corner, with the register count of the frozen
netlist:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power (estimate)
   * - Macros
     - 10 x 2.0 + 4 x 1.5 mW
     - 26 mW
   * - Flop clock pins
     - 33,484 flops at about 1 fJ a cycle, gated stages at half rate
     - 18 to 35 mW
   * - Clock tree
     - 2,438 tree buffers (r04), about half the flop clock-pin power
     - 9 to 18 mW
   * - Data and logic
     - window stages at about half their bits toggling per packet
     - 10 to 20 mW
   * - Leakage
     - typical corner
     - about 1 mW
   * - Total
     -
     - 65 to 100 mW

At 85 mW the current is about 121 mA a rail, or about 8 mA for each of
the 15 bumps of a rail.

Test
----

- Full scan with clock gating: 16 chains, ordered by placement, with
  lengths within 2% of each other. Each chain takes one band of the strip,
  and within it the flops behind each clock gate run together, because a
  hop between two gates' branches gets no reconvergence credit below the
  gates and needs a hold delay cell two times in three. Lockup latches go
  where a chain crosses from the ``clk`` tree to the ``clk_lite`` tree. The TAP flops stay out of
  the chains, since they control test, and no chain ends on a
  synchronizer's first stage.
- Every clock gate is instantiated as an ``ICGx1`` with ``scan_en`` on its
  test enable, and the layout's repair may upsize it (``ICGx2`` to
  ``ICGx8DC``).
- The TAP instructions are BYPASS, IDCODE, SCAN_MODE, MBIST_RUN and
  MBIST_STATUS. The BIST start and done cross with two-flop synchronizers,
  and the fail bits are read only with done.
- The BIST controller sits at mid-strip and sends a registered address and
  operation bus to the 14 wrappers. Each wrapper expands the data
  background and compares locally, so only 14 fail bits return.
- In test mode each wrapper XOR-compacts address, write data and enables
  into a scan-observed register and replaces the read data with a
  scan-loaded value. The reason is the bridging-defect data in Defect
  Coverage Analysis of Partitioned Testing, Section 8, Tables 10 and 11:
  many likely defects sit between memories and logic, where scan alone
  cannot see them.

Sign-off
--------

The configuration is ``signoff/talc_fcap.toml``, which includes the locked
limits. It times the modes ``func``, ``shift`` and ``mbist`` with the
clocks ``clk``, ``clk_lite`` and ``tck``. The bench gives the figures
``mpps`` from the workload run (at least 530) and ``hit_latency_cycles``
from the latency run (at most 24).

Our own scripts cover what the command does not: scan shift through every
chain, the four-state check that no control output is unknown after reset,
MBIST on the routed netlist, utilization, SLVT share (at most 35% of
instances), chain balance, pin sides, macro orientation and keep-outs.
