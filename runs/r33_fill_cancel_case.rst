r33: a bench case for the fill port's cancel flags, and the release run again
=============================================================================

Commit 63715d1 adds a case to the bench's fills run, and commit 8b95a11
plants the fault that the case catches in the sign-off command's faults
check. Neither changes the RTL, the constraints, the flow or the settings.
Run r33 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit 8b95a11 with an empty build folder, at 8 synthesis and 8 layout
threads, on the machine of this record's probes. It gave SIGNOFF PASS
with the release bars, and the own checks passed on its build.

The fault
---------

In ``miss_tracker`` each of the two fill boundary registers keeps a cancel
flag: it loads the withdrawal of its fill's handshake cycle and ORs in each
later one, and the key-store write of a flagged fill is suppressed. With
the flag's load condition written ``fill_take || fill_write_index == i``
instead of ``&&``, a fill taken behind a waiting one, or the entry that the
next fill will take, reloads the waiting fill's flag with that cycle's
withdrawal, and a withdrawal seen while the fill waits is lost. Every CI
test passed with it at commit db7d0fa: the fills run's cases released a
fill alone or one cycle behind another fill and checked only the later
fill's flow.

The new case
------------

Three fills of three sets are released one cycle apart, the first from 12
cycles before the start of a FLUSH or EPOCH_ADVANCE write to 8 after, in
both ``clk_lite`` phases. The second fill is taken while the first waits,
and the third when the first has left, so a fill taken up to the write's
handshake can still wait, with another taken behind it, when the
withdrawal reaches the block. The next packet of each of the three flows
is judged by the Interface's withdrawal rule: a fill taken up to the
handshake leaves no line of the new epoch, so the flow is requested again;
one taken after the B response installs. The run fails unless, in each
phase and for each write kind, the second fill is taken in the handshake's
cycle and the third after it.

Runs of the bench outside the sign-off command, built with Verilator as
the command's bench check builds it (its cell and macro models copied from
that check's build folder), ``+verilator+seed+1 +test=fills
+period_ns=0.943``:

.. code-block:: text

   RTL of 63715d1:             BENCH PASS
     FLUSH, three fills in a row: 67 fills taken up to the handshake, 36 before the response, 23 after it
     FLUSH, three fills in a row: the second taken in the handshake's cycle and the third after it, 1 and 1 times
     EPOCH_ADVANCE, three fills in a row: 67 fills taken up to the handshake, 36 before the response, 23 after it
     EPOCH_ADVANCE, three fills in a row: the second taken in the handshake's cycle and the third after it, 1 and 1 times
   the fault planted:          BENCH FAIL: 8 errors in test fills
     BENCH FAIL: cycle 24539: fill 2 of three taken 0 cycles before the handshake of FLUSH: flow 360 sent 1 miss requests, expected 2
     (the same for flow 426 after FLUSH and flows 486 and 552 after EPOCH_ADVANCE, each with "no miss request for flow N, which was neither cached nor pending")
   the bench of db7d0fa, fault planted: BENCH PASS
   offsets cut to -12..-8:     BENCH FAIL: 6 errors in test fills
     BENCH FAIL: cycle 24239: FLUSH, three fills in a row: the second fill was never taken in the handshake's cycle, the third after it, in phase 0

Only the offset at which the second fill is taken in the handshake's own
cycle catches the fault; when the second is taken earlier, the withdrawal
reaches the block after it has been written or after the third has been
taken. The coverage line keeps that offset in the run.

Sign-off checks on the tree before the release run
--------------------------------------------------

``signoff run signoff/talc_fcap.toml --only lock,design,bench,mutants,coverage``
on commit 63715d1's tree (the CI step):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 762 s
           note: survivor 107 (control): rtl/csr_axil.sv:477: u_csr.main_up_q stuck at 1
   mutants all     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught

``signoff run signoff/talc_fcap.toml --only faults`` on commit 8b95a11's
tree:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 611 s
           note: 2 faults are planted only at a release
   take_overwrites_held_cancel: caught by bench:run/test=fills: BENCH FAIL: cycle 24534: no miss request for flow 360, which was neither cached nor pending

The four-state simulator
------------------------

The new case was also tried in the four-state simulator with the same
files. The bench does not pass there, at commit db7d0fa either: ``rst_n``,
``lite_rst_n`` and ``trst_n`` start at 0 with no falling edge, and
``trst_n`` rises about 8 ns later, before the first edge of ``tck``, so
the TAP's flops, which clear on a falling edge of ``trst_n``, stay unknown.
A monitor on the latency run showed ``test_mode`` unknown through the
reset, the CSR block's ``test_active`` unknown from the fifth edge after
the main reset's release, and its tested flag unknown from then on, which
holds the ready outputs unknown. This is listed as open; the bench was
not changed for it.

The release run
---------------

The make target ran from 11:00 to 13:47 (2 h 47 min), the sign-off
command from about 11:19, its three port audits at SS being the longest
part (the last ended after 8,262 s). The ECO stage wrote the same final
DEF and netlist as runs r29 to r32 and found nothing to repair:

.. code-block:: text

   wrote build/flow/9_eco.def sha256=47edec7b44f7fcba738d9dc5442585289bfb0e786f07b704221c0ec7836ad859
   wrote build/flow/9_eco.v sha256=9d78a0d8b863068595d3d835b85675bb62d143dad2bbd2ab5a4cc024ee80b4ea

Since the layout is the same, the picture is r30's,
``images/r30_final.png``. Lines of the command's summary and report:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 1859 s
   PASS  slack        63 of 63 items passed, 2171 s
   PASS  mutants      2 of 2 items passed, 3201 s
   PASS  sdc          31 of 31 items passed, 8262 s
   PASS  faults       7 of 7 items passed, 572 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talc_fcap: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   take_overwrites_held_cancel: caught by bench:run/test=fills: BENCH FAIL: cycle 24534: no miss request for flow 360, which was neither cached nor pending
   mutants all     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught
   record setup_slack_ns 0.028031, recorded as 0.028031; hold_slack_ns 0.001617, recorded as 0.001617; power_mw 77.236, recorded as 77.236

Every recorded figure equals run r31's, so ``runs/signoff.csv`` is
unchanged. The faults check ran seven faults: the four design review
faults, the new one, and the two release faults of the own checks. The
own checks passed on the same build:

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed
   PASS  reset-paths  2 passed, 0 failed

What was not run
----------------

``make census`` and ``make handoff-check`` were not run on this build;
the hand-off views come from the same layout as run r32's. The new case
ran with seed 1 only, as the sign-off command runs it.
