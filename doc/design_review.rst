Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. Rows 1 to 15 come from that
review. Rows 16 to 21 come from the second review, of the unit contract in
the Microarchitecture notes, whose fixes are now in that contract. Row 22
was found after the RTL was written, and rows 23 to 29 after the layout
had been signed off (run r28). Rows 23 to 29 changed the reset structure,
the register port, the TAP and the input stage, and are laid out in run
r29.

Severity is *blocker* (the block fails its function or rate), *major*
(a case that the block must handle fails, or a budget is broken) or
*minor*.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 32 28

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Back-to-back hits with beat 0 in cycles 0, 2 and 4 write the header
       buffer in cycles 2, 4 and 6, and the head read also needs cycle 6.
       The four single-port macros halve the rate to one packet in four
       cycles.
     - blocker
     - Every macro group runs on a two-cycle phase fixed from reset.
       Header-buffer writes take phase B and reads phase A, and the head
       read moves to cycle 7.
     - workload run (``mpps`` at least 530); the top's assertion that no
       wrapper sees two requests in a cycle, in every run; fault
       ``head_read_any_phase`` fails the workload run
   * - 2
     - The queue manager holds ``hdr_out_tready`` high. A registered copy
       of it is a cycle late, so beat 0 is sent twice or valid drops before
       its handshake. The same holds for ``miss_req_ready``,
       ``s_axil_bready`` and ``s_axil_rready``.
     - blocker
     - These ready inputs steer the load enable of their output register
       directly. The ready outputs come from flops with a two-entry skid
       buffer behind them.
     - backpressure run (random ready on every port), with a protocol
       checker on each stream and AXI4-Lite channel in every run; fault
       ``registered_hdr_out_ready`` fails the backpressure run
   * - 3
     - On a cold cache, 16 new flows take every miss entry. The 17th waits
       in its compare stage after its key-store read, and no entry may be
       freed until that lookup has passed the stage.
     - blocker
     - A lookup reserves an entry before its read, and the read is held
       when none is free. An entry is freed after its install, with no
       waiter left and every earlier lookup past its confirm stage.
     - miss-pipeline model (``model/miss_pipeline.m``); misses run (every
       entry sent, then more new keys); fault
       ``lookup_without_free_entry`` fails the misses run
   * - 4
     - Beat 0 in cycles 0 and 3 gives key-store reads in cycles 3 and 6,
       of opposite parity. The second read meets a fill's read or write on
       the same macros.
     - major
     - ``hdr_rx`` holds a packet one cycle when needed, so that its
       key-store read falls in phase A. The phases are fixed from reset.
     - backpressure run (random gaps between beats, fills back to back);
       the assertion of row 1
   * - 5
     - A tunnel push for a 64-byte and a 1,500-byte packet of one flow.
       With the slots ahead of the shifter, both leave with the template's
       fixed length fields.
     - major
     - The shifter runs first and the slots after it, with offsets in
       output bytes. The LEN micro-op writes the length from the frame
       length and the push and pop lengths, ahead of the checksum fold.
     - rewrite run (tunnel push at two frame lengths, outer and inner
       checksums checked against the reference model); workload run
   * - 6
     - A miss entry is SENT in a packet's compare cycle and its fill is
       taken in the next cycle, the confirm. The packet joins the entry
       after the fill's broadcast, then waits forever or takes the action
       of the tag's next user.
     - blocker
     - The confirm stage also matches the fill taken in its own cycle. An
       entry is freed only when no waiter is left unresolved.
     - miss-pipeline model; fills run (a fill at every cycle offset from a
       packet of the same key); fault ``confirm_stale_entry_state`` fails
       the fills run
   * - 7
     - All 16 entries are SENT, and a new key's hash matches a live entry
       of another key. The decision to allocate comes a cycle after the
       next packet's read, and the pipeline deadlocks.
     - blocker
     - As row 3. The entry is reserved before the read, so a hash match
       with a different key uses it.
     - miss-pipeline model; misses run (keys with equal CRC-32, with every
       entry sent); fault ``lookup_without_free_entry`` fails the misses
       run
   * - 8
     - ``rst_n`` is asserted just before beat 0's handshake. The parser
       counts the beat as taken, the block forgets it, and every later
       packet is split. On the output side, valid drops before beat 1's
       handshake.
     - major
     - The ready outputs fall with the reset. ``hdr_rx`` drops a lone
       beat 1. The Integration notes, section Header out, give the rule by
       which the queue manager drops a cut packet.
     - resets run (a main reset at each beat of each port, then an access
       in the first cycle after the reset); framing run
   * - 9
     - The BIST is started with traffic running and stopped by ``trst_n``
       at cycle 1,000. The valid bits are still set, and the action fetch
       reads the March data as micro-ops.
     - major
     - SCAN_MODE and MBIST_RUN set a tested flag that closes the ports,
       stops new packets and clears the valid bits until ``rst_n``.
       Firmware reloads the action store before ENABLE.
     - tap run (BIST stopped by ``trst_n``, traffic refused, then reset,
       reload and traffic)
   * - 10
     - Sign-off lets the synthesized netlist hold 1.5 times the ``cells``
       limit, so 150,000 cells would pass.
     - minor
     - None. The limit is a ceiling at twice the planned 50,000, because
       synthesis settings alone move the count by half. The target is the
       placed count, measured by our own script, and ``REWRITE_SLOTS`` is
       set from it.
     - trial synthesis and first placement, cell counts in ``runs/``
   * - 11
     - With ingress above the action band, the header buffer below it and
       the slots split across both, the window crosses the action band
       three times: about 3,700 vertical nets against 6,528 tracks.
     - major
     - The bands are reordered key store, header buffer, action store,
       south, so the window crosses each boundary once. The demand is now
       about 1,680 nets (the specification, section Routing across the
       action band).
     - global-route congestion map of the first placement, with its run
       record; run r04 routed with no global-route overflow and no router
       marker
   * - 12
     - A 1.6 um horizontal M8 strap covers 3 of the about 18 VDD rails in
       10 um of height. The other rows are not connected, and the grid
       check fails.
     - major
     - Narrow vertical M5 straps with M6 and M7 connections carry the
       rails up to M8. Their tracks are charged to the routing budget.
     - sign-off checks ``grid`` and ``ir`` with the bumps as sources; our
       layer check in CI
   * - 13
     - 54,000 synthesized cells, plus about five hold buffers at each of
       the 2,436 macro inputs and more at the flops, give about 74,000
       placed cells.
     - major
     - The macro clock pins are tapped early, so macro-input hold needs no
       delay cells. Buffers are budgeted in the placed count,
       ``REWRITE_SLOTS`` is set from the first placed count, and the
       planned size is corrected if it is still off.
     - run r01: 112,869 synthesized cells and about 132,000 placed with
       taps and buffers, before any hold repair. The estimate was low by a
       factor of two, and three slots would still give about 105,000, so
       ``REWRITE_SLOTS`` stays at 4 and the planned size is corrected to
       the measured one. Run r04 (routed): 156,139 cells with 16,630 hold
       cells, none of them in front of a macro input. 11,706 of them end on
       scan SI pins, where a hop from one flop's QN to the next flop's SI
       has almost no delay
   * - 14
     - The macro views carry 2.69 pJ of clock-pin energy a cycle (2.85 mW
       at full rate), and the limits add 2.0 or 1.5 mW for each macro on
       top.
     - minor
     - Sign-off's power run uses run-time copies of the views without
       power groups, so each macro counts once at the specification's
       figure.
     - sign-off check ``power``, figure ``macro_power_mw`` equal to the
       listed 26 mW. Run r04 reads the run-time views (``make views``); its
       power check passed, 5 of 5 items, but the run ended before it wrote
       its figures
   * - 15
     - ``tdo`` launched on the falling edge at 10 ns is sampled by the next
       TAP at 20 ns, with 10 ns outside. No time is left, yet an output
       delay against the falling edge reports +9.7 ns.
     - minor
     - ``tdo`` is launched on the rising edge and timed against it. The
       chip retimes TDO to the falling edge at its pin.
     - sign-off checks ``sdc`` and ``slack`` in every mode; tap run
       (IDCODE, instruction capture and BYPASS)
   * - 16
     - The chip powers up with ``tck`` stopped and ``trst_n`` low. The TAP
       flops wait for a ``tck`` edge to reset, so ``test_mode`` or the BIST
       enable can come up at 1, which closes the ports and hands the
       macros to test.
     - blocker
     - ``trst_n`` clears the TAP state, the instruction, ``test_mode`` and
       the BIST enable asynchronously.
     - tap run (``trst_n`` with ``tck`` stopped); our four-state reset
       check (no control output unknown after reset); sign-off check
       ``slack`` (recovery and removal)
   * - 17
     - A packet resolved with pointer ``p`` waits behind a miss. Firmware
       withdraws its flow and commits another flow's record at ``p``, and
       the packet, fetched after the commit, leaves with the wrong
       micro-ops.
     - blocker
     - ``CTRL.DRAIN`` and ``STATUS`` drain done. Firmware reuses a record
       only after a drain started after the flow was withdrawn. The
       Integration notes add a drain ahead of the withdrawal, for fills
       already taken that would install the flow again.
     - control run (a record replaced during traffic and reused after the
       drain)
   * - 18
     - The lease was reset with the AXI4-Lite domain, so after a lite reset
       every expired flow hit again with its old pointer. After an epoch
       wrap, lowering the lease made flows from before the wrap valid
       again.
     - major
     - The epoch and the lease live in the main domain and are reset by
       ``rst_n`` only. A wrap of the epoch clears the valid bits and the
       lease.
     - resets run, expired flows across AXI4-Lite resets: four flows
       cached, expired by the lease and moved to another record keep
       missing through four ``lite_rst_n`` pulses in mid-traffic, with
       ``LEASE`` and ``CNT_EXPIRED`` accessed in the first ``clk_lite``
       cycle after the release and ``EPOCH`` in the first cycle after the
       domain leaves reset (run r16); epoch run (flows renewed before the
       wrap, cleared by it)
   * - 19
     - The chip's divider delivers ``clk_lite`` 20 ps after ``clk`` at the
       ports. A path between the two clocks closed with 8 ps of hold
       uncertainty fails hold in silicon while sign-off passes.
     - major
     - The skew at the ports is limited to 20 ps, which the chip must
       hold, and the constraints add it to the inter-clock setup and hold
       uncertainty (48 and 28 ps).
     - sign-off checks ``sdc`` and ``slack`` in ``func`` and ``mbist`` at
       both corners
   * - 20
     - A four-slot tunnel push with NAT and SET needs a 448-bit template,
       60 bits of micro-ops and 400 bits of operands in one 512-bit word.
     - blocker
     - A record is two words, micro-ops, lengths and operands in word 0
       and the template in word 1, read in the other phase. A CSR commit
       takes the place of one head read.
     - workload run (two reads a packet at 530 Mpps); control run
       (commits during traffic)
   * - 21
     - The parser is reset after sending beat 0. The block holds that beat
       and takes the next packet's beat 0 as its beat 1, so two packets
       leave joined as one.
     - major
     - A beat 0 that arrives where a beat 1 is due replaces the held beat
       0, and the dropped beat is counted in ``CNT_RX_DROP``.
     - framing run (a beat 0 replaced by a new one, lone last beats,
       random framing with backpressure)
   * - 22
     - A fill is taken, and firmware writes FLUSH, or EPOCH_ADVANCE and then
       ``LEASE`` with the new epoch, before the fill's key-store write. The
       write then makes the key valid again with the old action pointer and
       the new epoch as its age, so a flow that firmware has just withdrawn
       hits again, and a drain started after the withdrawal does not cover
       it.
     - major
     - Each fill held in the miss tracker carries a cancel flag from its
       handshake on the fill port, set by a flush or a change of the epoch.
       The key-store write of a cancelled fill is suppressed, and so is one
       that meets a flush or an epoch change in its write cycle. The entry
       still becomes FILLED, its waiters resolve with the fill's pointer and
       it is freed on time. A ``LEASE`` write cancels nothing, because a
       line's age is the epoch at its write. The drain that row 17 put ahead
       of the withdrawal is no longer needed.
     - fills run (a fill taken at every cycle from 4 before to 12 after the
       start of a FLUSH and of an EPOCH_ADVANCE write, in both ``clk_lite``
       phases, alone and one cycle behind another fill, and the flow's next
       packet must miss when the fill was taken up to the write's
       handshake); control run (a record replaced with
       the withdrawal, flush and drain sequence); miss-pipeline model, case
       MP-9
   * - 23
     - The reset synchronizer's output fell asynchronously and drove every
       flop's synchronous reset, so the flops of one bundle could take the
       reset at different edges. ``lite_rst_n`` just before the edge that
       loads a COMMIT request could leave ``request_q`` set with a code of
       CTRL and data 0x0006, and the main domain then flushed and advanced
       the epoch; a main reset could write the staged word to action-store
       word 0.
     - major
     - Each ``reset_sync`` gives its domain's reset from a two-flop chain
       behind the cleared stages, so the assertion reaches every flop at
       one edge as a timed path. A fast copy falls at once and reaches only
       the ready outputs and single-bit flops. The domain leaves reset at
       the fourth edge after the release.
     - reset-paths check (fails on the netlist of commit cf7500a, where
       the main reset reached 2,468 endpoints outside its list); resets run
   * - 24
     - A main-register access whose address handshake came in a main
       reset, or that a reset met before its response, answered OKAY and
       took effect when it waited in the AW, W or AR buffers, behind a held
       response, or when the reset came in the cycle before the response.
     - major
     - Each buffered address entry and the request in flight carry an
       error bit set by the fast copy of ``rst_n``. A flagged entry sends
       no request and answers SLVERR, and the response's SLVERR also takes
       the fast copy at the response edge.
     - resets run (AW and W apart and in either order, held responses, a
       one-cycle ``rst_n`` between AW and W, ``rst_n`` a quarter cycle
       after each of the two edges before the response)
   * - 25
     - ``hdr_out_tvalid`` was ANDed with the reset and fell between clock
       edges, while ``miss_req_valid`` held to the next edge.
     - minor
     - Both valid flops are cleared through their D input by the fast
       copy, so they fall at the next edge, and the outputs come from
       flops alone.
     - resets run (both valids held at a reset a quarter cycle after an
       edge; the port monitor allows no output but the readies, ``tdo`` and
       ``scan_out`` to change between edges)
   * - 26
     - The TAP loaded the instruction, ``test_mode`` and ``bist_enable`` on
       the rising edge of ``tck`` that leaves Update-IR, so with ``tck``
       stopped low in Update-IR an MBIST_RUN never started.
     - minor
     - The update flops load on the falling edge of ``tck`` in Update-IR
       and clear on the falling edge in Test-Logic-Reset, as IEEE 1149.1
       gives.
     - tap run (MBIST_RUN with ``tck`` stopped after the falling edge in
       Update-IR)
   * - 27
     - The drain snapshot counted only packets holding a slot, so a packet
       whose beats were taken but that waited in the input stage for a
       slot or a miss entry left the snapshot, and a COMMIT after drain done
       rewrote it.
     - major
     - ``hdr_rx`` counts the complete packets that wait in the input stage,
       and the snapshot adds them.
     - control run (64 slots full, and every miss entry live, each with a
       COMMIT at the waiting packet's record after drain done)
   * - 28
     - Bursts separated by an odd number of idle cycles stalled
       ``hdr_in_tready`` once a burst, because a packet whose beat 1 waits
       a cycle for its issue phase filled the two-entry boundary buffer
       (bursts of 2 with 1 idle cycle offered at 424 Mpps were taken at
       355 Mpps).
     - major
     - The input stage has a third boundary register, and its ready flop
       falls only when all three will be full.
     - workload run (bursts of 2, 3 and 6 with 1, 2 and 5 idle cycles, taken
       rate equal to the offered rate)
   * - 29
     - With the reset's two-flop chain, the chain's flops joined the scan
       chains, and shifted values reset the ``test_mode`` synchronizer,
       which gates ``scan_out``: every chain failed the scan-shift check on
       a placed netlist.
     - major
     - The chains of the reset synchronizers stay out of the scan chains.
     - scan-shift check on the final netlist (run r29)
