r16: tdo from power-up, the lease across AXI4-Lite resets, the pipeline model
=============================================================================

Run r16 checks three things on the RTL of commit 665741f, in which
``trst_n`` clears the ``tdo`` flop asynchronously: the four-state reset
check now watches ``tdo`` from power-up, the testbench covers design
review row 18 with expired flows across AXI4-Lite resets, and the miss
pipeline model is compared with the RTL where a fill's cancel flag starts.
The changes are on the branch ``bench`` (commits 93aa790, b5e933f and
ee531d7). No RTL was changed.

Four-state reset check
----------------------

The check sampled ``tdo`` only from the first ``tck`` edge after
``trst_n`` fell, and only printed its value before that edge. A ``tdo``
flop that clears only at a ``tck`` edge in Test-Logic-Reset, as in the TAP
of commit 0270489, therefore passed, although ``tdo`` is unknown from
power-up until ``tck`` runs. The check now holds ``tck`` low for 64
``clk`` cycles after ``trst_n`` falls and samples ``tdo`` on every falling
edge of ``clk`` in that time, then on the falling edges of ``tck``. The
result line is the same as for the other outputs.

.. list-table::
   :header-rows: 1

   * - Input (``make xreset``)
     - Check before
     - Check after
   * - RTL of 665741f
     - not run
     - 11 of 11 pass, ``tdo`` known in all 83 samples
   * - RTL with the TAP of 0270489
     - 11 of 11 pass (``note tdo before the first tck edge: x``), ``tdo``
       known in all 21 samples
     - ``FAIL tdo: unknown in 63 of 83 samples, first at 0.944 ns``
   * - synthesized netlist of 665741f
     - not run
     - 11 of 11 pass (22 of 22 with the RTL run)
   * - routed netlist of 665741f (``8_route.v``)
     - not run
     - 11 of 11 pass (22 of 22 with the RTL run)
   * - both netlists, with the ``tdo`` flop's clear tied off by
       ``tests/cases/xreset_tdo_without_trst.tcl``
     - not run
     - ``FAIL tdo: unknown in 63 of 83 samples, first at 0.944 ns``
       (21 passed, 1 failed)

The netlists are those of the main flow at commit 665741f's RTL, read
from another build folder. In both the ``tdo`` flop is a
``DFFASRHQNx1`` with ``RESETN`` on ``trst_n``. The simulation copy that
``checks/checks.mk`` makes renames LVT and SLVT cells only on instance
lines indented by one space, as the layout writes them. Synthesis indents
by two, so the synthesized netlist was given to the check with its
instance lines indented by one space (117,419 cell lines, the 14 macros
aside). Given as written, it fails with unknown modules such as
``INVx1_ASAP7_75t_L``.

Expired flows across AXI4-Lite resets
-------------------------------------

Row 18 of the design review is a lite reset that cleared the lease, after
which expired flows hit again with their old pointer. The resets run
already read ``LEASE`` after each AXI4-Lite reset, but it had no flow that
was expired at the time. It now ends its AXI4-Lite part with this
sequence, beside the background traffic of the run:

- four flows on sets of their own are cached with record 0x20, the epoch
  is advanced and ``LEASE`` is set to the new epoch, so all four are
  expired. They are then moved to record 0x50, and their fills carry no
  install, so the expired lines stay as they are;
- their packets are mixed into the traffic while ``lite_rst_n`` is held
  for 40 ``clk_lite`` edges, four times. Packets must be taken and sent
  during each reset (42 packets of the expired flows were queued during
  the resets);
- a ``LEASE`` read, a ``LEASE`` write of the same value and a
  ``CNT_EXPIRED`` read are offered in the first ``clk_lite`` cycle after
  the release, and an ``EPOCH`` read in the first cycle after the domain
  leaves reset. The ready outputs must be low at the two ``clk_lite``
  edges after the release, and each access must answer OKAY with the
  value kept in the main domain (the Interface document, sections Clocks
  and resets and First access after a reset);
- with the traffic stopped, one more packet of each flow must miss, add
  one to ``CNT_EXPIRED`` and none to ``CNT_HIT``. Every packet of these
  flows must leave with record 0x50.

From the run::

  LEASE read after lite_rst_n: 00, response taken 15 clk cycles after the release
  LEASE write after lite_rst_n: 00, response taken 15 clk cycles after the release
  CNT_EXPIRED read after lite_rst_n: 00, response taken 15 clk cycles after the release
  EPOCH read after lite_rst_n: 00, response taken 15 clk cycles after the release
  expired flows: 42 packets queued during lite_rst_n, CNT_EXPIRED 85
  BENCH PASS

The first version of the sequence failed on ``CNT_EXPIRED``, 3 for 4
lookups. One flow's fill had been taken a few cycles before the
EPOCH_ADVANCE write, which withdrew it, so that flow was never cached.
The bench now waits 64 cycles after the last fill, as its model does for
a withdrawal, before it expires the flows. The expired flows' packets
were also starved by the background loop, which refilled the input queue
first at every edge, so they are now queued at a fixed pace.

To see that the sequence catches the fault of row 18, we built the bench
once with a copy of ``csr_axil`` whose lease is also cleared by the
AXI4-Lite reset (in the build folder, not committed). The run then
fails::

  BENCH FAIL: cycle 6479: packet 1408 (flow 21, pointer 80) beat 0: window byte 0 is 02, expected 05
  BENCH FAIL: cycle 6506: LEASE reads 00000000 after lite_rst_n, expected 00000003
  BENCH FAIL: cycle 7324: expired, after AXI4-Lite resets: flow 18 sent 0 miss requests, expected 1

The older part of the run also fails there, on its ``LEASE`` reads.

Sign-off on the sources
-----------------------

``signoff run signoff/talc_fcap.toml --only lock,design,bench -j 4 --out
build/so_bench1``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 15 s
  PASS  bench        17 of 17 items passed, 429 s
  figures: bench_mpps=530.2 bench_hit_latency_cycles=20

``--only lock,design,bench,mutants,coverage -j 4 --out build/so_bench2``::

  PASS  bench        17 of 17 items passed, 828 s
  PASS  coverage     3 of 3 items passed, 854 s
  PASS  mutants      2 of 2 items passed, 1638 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (main, 665741f)
     - After (ee531d7)
   * - Resets run, ``clk`` cycles
     - 9,186
     - 10,748
   * - All bench runs in the sign-off bench (``rtl_simulation_s``)
     - 17.5 s
     - 18.0 s
   * - Coverage, lines
     - not run
     - 99.1% (1,040 of 1,049)
   * - Coverage, branches
     - not run
     - 95.7% (450 of 470)
   * - Mutants, all
     - not run
     - 30 of 30 caught (29 by a failed run, 1 by a hang), 2 proved
       equivalent
   * - Mutants, control
     - not run
     - 20 of 20 caught

No mutant survived. The resets run caught three of them, among them the
value that the ``tdo`` flop takes in Test-Logic-Reset. The before figure of
``rtl_simulation_s`` comes from a sign-off bench run on main at 665741f in
another build folder. The bench also passes all twelve runs in the
four-state simulator, which prints one warning at start-up in each run
(``mbist_ctrl`` line 98, a unique case with no matching item).

Miss pipeline model
-------------------

The model already starts a fill's cancel flag at its handshake on the fill
port, since commit 07e62b1. We compared it with the RTL cycle by cycle. In
``miss_tracker`` each fill boundary register loads its flag with the
withdrawal of the handshake cycle and ORs in every later one, and
``flow_lookup`` reads the flag in X+1 and gates the write on a withdrawal
in X+1 or W. The model's flag covers the same cycles, H to W, so the model
was not changed. ``make model`` and ``make model-hazards``:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (four threads)
     - Result
   * - ``miss_messages``
     - 489,222
     - 2,179,180
     - 5 s
     - no error
   * - ``miss_pipeline``
     - 332,587
     - 2,623,171
     - 67 s
     - no error

All eight hazard runs found their failures, among them
``CANCEL_FROM_HANDSHAKE=0 finds: installed by a fill taken before a flush
or lease step is live``. Both models were built with ``-O2 -mcx16``.

What was not run
----------------

The gate-level bench runs (sign-off check ``gatesim``) and the rest of the
sign-off command were not run. The new sequence ran with seed 1 only, as
the resets run is listed. The four-state check ran on the netlists of
main's flow at 665741f. No layout of this branch was built, and the bench
and check changes do not touch the RTL.
