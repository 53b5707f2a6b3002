r22: faults for the design review's blockers and the test checks
================================================================

Run r22 plants faults that take the fix of each blocker of the Design
review out of the RTL, and two bad netlists for the project's own scan and
BIST checks. Each must turn a passing item into a failing one. The faults
are listed in the sign-off configuration (commit 4a8633e, branch
``faults``), so that the sign-off command's ``faults`` check plants them
again in a copy of the project.

Faults
------

Each patch in ``tests/faults/`` starts with a line that calls it a
deliberate test bug.

.. list-table::
   :header-rows: 1

   * - Fault
     - Review row
     - What the patch changes
   * - ``head_read_any_phase``
     - 1
     - ``action_fetch`` takes the head packet in either phase, so the
       header-buffer read can fall in a write cycle
   * - ``registered_hdr_out_ready``
     - 2
     - ``hdr_tx`` loads its output register on a registered copy of
       ``hdr_out_tready``, one cycle late
   * - ``lookup_without_free_entry``
     - 3 and 7
     - ``miss_tracker`` never raises ``lk_hold``, so a lookup reads the key
       store with no miss entry free to reserve
   * - ``confirm_stale_entry_state``
     - 6
     - the confirm takes the FILLED state of the entries from the compare
       cycle instead of reading it again (case MP-1 of the Miss and fill
       protocol notes)
   * - ``scan_skipped_flop``
     - test
     - ``tests/cases/scan_skipped_flop.tcl`` makes flop 1,000 of chain 5
       shift from flop 998 in the routed netlist
   * - ``mbist_blind_compare``
     - test
     - ``tests/cases/mbist_blind_compare.tcl`` ties the BIST fail flop of
       ``u_ks_w1_m1`` (macro 4) clear in the routed netlist

The last two need a routed layout and are marked ``release = true``. Each
damages ``build/flow/8_route.v`` in place, because the sign-off command
also runs the same command on a clean copy and needs it to pass there. The
commands name only the targets and ``NETLIST`` and ``SCAN_CHAINS``.

Bench with each patch
---------------------

Each patch was applied to the worktree on its own, the sign-off command
ran ``--only lock,design,bench -j 4`` (build folders
``build/so_fNAME``), and the patch was taken out again. Without a patch
the same command passed 17 of 17 items (``build/so_clean``, 334 s, with
``mpps`` 530.2 and a hit latency of 20 cycles).

.. list-table::
   :header-rows: 1

   * - Fault
     - Named item
     - Runs that failed
     - First failure in the named run
   * - ``head_read_any_phase``
     - ``run/test=workload``
     - all 12
     - the top's assertion that the header buffer gets no write and read
       in one cycle (``talc_fcap.sv`` line 780)
   * - ``registered_hdr_out_ready``
     - ``run/test=backpressure,seed=1``
     - both backpressure runs, resets, framing
     - ``hdr_out: payload changed before the handshake``
   * - ``lookup_without_free_entry``
     - ``run/test=misses``
     - workload, misses, rewrite
     - the miss tracker's assertion that no lookup issues with no free
       entry (``miss_tracker.sv`` line 514 with the patch)
   * - ``confirm_stale_entry_state``
     - ``run/test=fills``
     - both backpressure runs, resets, fills, control, tap
     - ``fill offset: 3 packets still inside after 3000 cycles``

Some lines from the logs::

  head_read_any_phase, workload:
    [1132000] %Error: talc_fcap.sv:780: Assertion failed in talc_fcap_tb.dut: 'assert' failed.
  registered_hdr_out_ready, backpressure seed 1:
    BENCH FAIL:              3331147: hdr_out: payload changed before the handshake
    BENCH FAIL:              3332090: hdr_out: lone last beat
  lookup_without_free_entry, misses:
    [2200000] %Error: miss_tracker.sv:514: Assertion failed in talc_fcap_tb.dut.u_miss_tracker: 'assert' failed.
  confirm_stale_entry_state, fills:
    BENCH FAIL: cycle 5956: fill offset: 3 packets still inside after 3000 cycles (input queue 0, fills queued 0)
  confirm_stale_entry_state, backpressure seed 1:
    BENCH FAIL: cycle 4353: packet 167 (flow 40, pointer 88) beat 0: tuser 3d38b2bc7300202a5c, expected 3d38b2bc7300202a2b

The row 6 fault shows both outcomes of the review's case. In the fills run
packets join their entry after the fill's broadcast and are never
resolved. In the backpressure, resets and tap runs packets leave with a
wrong action, which fits the other outcome, the action of the tag's next
user. We did not trace those packets.

Every failure is an assertion or a ``BENCH FAIL`` line. No run crashed and
every patch compiled.

Netlist checks
--------------

The two release faults were run by hand, with the exact build and command
lines of the configuration, in a copy of commit 665741f whose
``build/flow`` held ``8_route.v`` and ``scan_chains.tsv`` of run r15's
routed layout:

.. list-table::
   :header-rows: 1

   * - Command
     - Clean netlist
     - Damaged netlist
   * - ``make scan-shift``
     - 16 passed, 0 failed (exit 0)
     - 15 passed, 1 failed (exit 2)
   * - ``make mbist-gate``
     - 45 passed, 0 failed (exit 0)
     - 44 passed, 1 failed (exit 2)

::

  chain 5: u_egress.g_slot[1].u_slot.window[746]$_DFF_P_ now shifts from u_egress.g_slot[1].u_slot.window[810]$_DFF_P_
  FAIL chain 5: 2090 flops, 318 of 512 bits wrong, the first at stream bit 0
  u_ks_w1_m1.fail_q now loads net15244
  FAIL macro 4: fail bit 0, expected 1

Neither clean output contains ``FAIL chain 5`` or ``FAIL macro 4``.

The same two faults were also run against the checks of branch
``testdesc`` (commit 2296e6e), whose ``make scan-shift`` plays
``build/handoff/talc_fcap.stil`` and whose ``make mbist-gate`` plays
``build/handoff/talc_fcap_mbist.svf`` and gives each macro of its fail map
a stuck bit in turn. The copy took those files as that branch had made
them from run r15's routed layout:

.. list-table::
   :header-rows: 1

   * - Command (branch ``testdesc``)
     - Clean netlist
     - Damaged netlist
   * - ``make scan-shift``
     - 17 passed, 0 failed (exit 0)
     - 16 passed, 1 failed (exit 2)
   * - ``make mbist-gate``
     - 240 passed, 0 failed (exit 0)
     - 239 passed, 1 failed (exit 2)

::

  FAIL chain 5: 2090 cells, 1076 of 2090 scan_out strobes wrong (first in vector 2115), 1635 of 4180 cell values wrong (first at cell 1001)
  FAIL macro 4 u_ks_w1_m1.u_ram: fail bit 0, expected 1

Both still print the text that the configuration expects. For that form
of the check the scan fault also lists the STIL file under ``needs``
(commit 35f8f1d), because a project copy over 3 GB leaves out larger built
files that the run does not name.

Sign-off faults check
---------------------

``signoff run signoff/talc_fcap.toml --only faults -j 4 --out
build/so_faults`` on commit 4a8633e::

  PASS  faults       4 of 4 items passed, 997 s
          note: 2 faults are planted only at a release

  head_read_any_phase        caught by bench:run/test=workload: %Error: talc_fcap.sv:780: Assertion failed in talc_fcap_tb.dut: 'assert' failed.
  confirm_stale_entry_state  caught by bench:run/test=fills: BENCH FAIL: cycle 5956: fill offset: 3 packets still inside after 3000 cycles (input queue 0, fills queued 0)
  lookup_without_free_entry  caught by bench:run/test=misses: %Error: miss_tracker.sv:514: Assertion failed in talc_fcap_tb.dut.u_miss_tracker: 'assert' failed.
  registered_hdr_out_ready   caught by bench:run/test=backpressure,seed=1: BENCH FAIL:              3331147: hdr_out: payload changed before the handshake

Assertions in the RTL
---------------------

The faults of rows 1, 3 and 7 are first caught by assertions in the RTL.
To see what the bench's own checks do without them, each was run once
more with those assertions also taken out (build folders
``build/so_xhead_noassert`` and ``build/so_xlookup_noassert``). These
patches were not committed.

* ``lookup_without_free_entry`` without the miss tracker's free-entry
  assertion: the bench's miss-request check fails the workload, misses
  and rewrite runs, for example ``BENCH FAIL: cycle 2337: miss request for
  flow 17 with tag 0, which flow 0 holds unanswered`` in the misses run.
* ``head_read_any_phase`` without the top's three header-buffer
  assertions: every run still stops at another assertion in the RTL, that
  the egress capture stage is never overrun (``egress_path.sv`` line
  128), so the bench's own checks were not reached.

What was not run
----------------

* The sign-off ``faults`` check with ``--release``, so the two netlist
  faults have not been planted by the command itself. Their commands were
  run by hand as above, on run r15's netlist.
* Row 2 names four ready inputs. Only ``hdr_out_tready`` has a fault;
  ``miss_req_ready``, ``s_axil_bready`` and ``s_axil_rready`` have none.
* Whether the bench's own checks would see the row 1 fault with every
  RTL assertion removed, since the run stops at the first one.
* The row 1 fault does not reach the ``mpps`` figure, because the
  workload run stops at the first collision.
* No other sign-off check was run for this record.
