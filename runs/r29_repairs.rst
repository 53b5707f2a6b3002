r29: reset assertion, register port, TAP update, drain and input rate repairs, whole sign-off
===========================================================================================

Run r29 lays out and signs off the repair of seven faults in the RTL that
were found after the signed-off layout of run r28 (Design review, rows 23
to 29). It is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 8b96cf8 with an empty build folder, fast-forwarded to commit
622bb30 after a first try of the command (below). Between those commits
only the sign-off configuration, one fault patch and documents changed,
so make kept the flow's checkpoints, which depend on neither.

Causes and fixes
----------------

- Reset assertion (row 23). Each reset synchronizer's output fell
  asynchronously and drove the synchronous reset of every flop, so the
  flops of one bundle could take the reset at different edges. The
  synchronizer now gives its domain's reset from a two-flop chain behind
  the asynchronously cleared stages, so the assertion is a timed path to
  every flop and arrives at one edge. A fast copy, the AND of the second
  cleared stage and the chain, falls at once and reaches only the ready
  outputs and single-bit flops. The domain leaves reset at the fourth edge
  after the release instead of the second.
- Register port (row 24). Each buffered AW and AR entry and the request in
  flight carry an error bit set by the fast copy of ``rst_n``. A flagged
  entry sends no request and answers SLVERR, and a response answers SLVERR
  when the fast copy is low at its edge. The AXI4-Lite readies and
  ``s_axil_bvalid``/``s_axil_rvalid`` take the fast copy of
  ``lite_rst_n``, and a stop flag blocks new starts from the first edge of
  a lite reset.
- Header-out valid (row 25). ``hdr_out_tvalid`` and ``miss_req_valid`` are
  cleared through their D input by the fast copy, and come from their
  flops alone.
- TAP (row 26). The instruction, ``test_mode`` and ``bist_enable`` load on
  the falling edge of ``tck`` in Update-IR.
- Drain (row 27). ``hdr_rx`` counts the complete packets that wait in the
  input stage, and the drain snapshot adds them.
- Input rate (row 28). The input stage has a third boundary register.
- Scan (row 29). The first placed netlist with the new synchronizer failed
  the scan-shift check on every chain: the chains' flops had joined the
  scan chains, and shifted values reset the ``test_mode`` synchronizer,
  which gates ``scan_out``. They now stay out of the chains.

The new reset-paths check lists what each reset's asynchronous assertion
reaches without passing a flop. On the synthesized netlist of commit
cf7500a it fails (the main reset reached 2,468 endpoints outside its list,
the AXI4-Lite reset 729 of 733); on this run's synthesized netlist it passes.

Flow
----

The reset change alone was laid out first, from commit ea893c9 (a trial,
not committed as a run). Its ECO table gave +40.0 ps setup at SS and
+5.5 ps hold at FF, and the reset-paths, structure and crossings checks
passed on it. The whole repair, laid out in this run, gives:

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       28.0        0.0      23.1        0.0      0      0
   shift  slow      763.4        0.0      20.9        0.0      0      0
   mbist  slow       28.0        0.0      23.1        0.0      0      0
   func   fast      194.0        0.0       1.6        0.0      0      0
   shift  fast      857.8        0.0       1.6        0.0      0      0
   mbist  fast      194.0        0.0       1.6        0.0      0      0
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted

The worst hold path at FF is a scan hop, from
``u_cpl_tracker.g_slot[54].meta_q[32]`` to the ``SI`` pin of
``u_hdr_rx.held_meta[5]``, between two clock gates' branches. Synthesis
gives 119,099 cells, 34,397 of them registers. ``make census`` on the
final layout:

.. code-block:: text

   logic                   80626
   registers               34402
   register_inverters      13794
   clock_gates               182
   hold_cells               3115
   port_buffers             2319
   clock_tree               2597
   taps                     7776
   macros                     14
   fill                   224191
   placed_cells           144811

Sign-off
--------

The first try of the command, on commit 8b96cf8, failed the structure
check: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are now tied to 0,
because the register port keeps one error flop a response. It was stopped
after 12 checks. The two bits are listed as constant outputs with their
reason, and the registered-ready fault patch, which no longer applied to
``hdr_tx``, was brought up to date and seen to fail the bench's
backpressure run on its own. The second try's summary lines, as they stood when this record was
written, 2 h 50 min after its start, with the four port audits at SS still
running:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  bench        17 of 17 items passed, 498 s
   PASS  crossings    12 of 12 items passed, 782 s
   PASS  lvs          7 of 7 items passed, 947 s
   PASS  coverage     3 of 3 items passed, 1439 s
   PASS  equiv        6 of 6 items passed, 1669 s
   PASS  macros       11 of 11 items passed, 1929 s
   PASS  gatesim      24 of 24 items passed, 2814 s
   PASS  rtl          7 of 7 items passed, 3342 s
   PASS  parasitics   3 of 3 items passed, 3589 s
   PASS  electrical   19 of 19 items passed, 3591 s
   PASS  power        5 of 5 items passed, 3603 s
   PASS  slack        63 of 63 items passed, 3615 s
   PASS  corners      14 of 14 items passed, 3616 s
   PASS  ir           2 of 2 items passed, 4977 s
   PASS  drc          3 of 3 items passed, 5244 s
   PASS  mutants      2 of 2 items passed, 5312 s
   PASS  routing      6 of 6 items passed, 5881 s

Own checks
----------

The own checks run after the command, so they had not run when this
record was written. The reset-paths check passed on this run's
synthesized netlist (17 endpoints of the main reset and 8 of the
AXI4-Lite reset, all on its list).

``make handoff-check`` on this build's views fails with three faults, one
figure in each mode: the ``tck`` group at FF, where OpenSTA gives 9,748.5 ps
of setup slack and the layout tool 9,747.3 ps, 0.2 ps over the check's
1.0 ps bound. The path runs from ``u_tap.instruction[0]``, launched on the
falling edge of ``tck``, to ``u_tap.dr_shift[1]`` on the rising edge. Both
timers give the same arrival, 10,282.0 and 10,282.1 ps, and credit
different clock reconvergence pessimism, 3.9 ps (OpenSTA) and 2.8 ps (the
layout tool), on the common clock path taken by a falling and a rising
edge. The layout tool has no setting for this. Every other group and
interface agrees within 1.0 ps, and the models agree with the block
outside the resets (346.0 ps at SS and 194.9 ps at FF, the known recovery
difference). The check stays failing and is listed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - Setup WNS, SS (ECO stage)
     - +26.3 ps
     - +28.0 ps
   * - Hold WNS, FF (ECO stage)
     - +6.1 ps
     - +1.6 ps
   * - Placed cells
     - 143,290 (2,850 hold cells)
     - 144,811 (3,115 hold cells)
   * - Synthesized cells
     - 117,433
     - 119,099
   * - Static IR drop, VDD and VSS
     - 2.07% and 1.76%
     - 1.86% and 1.73%
   * - Scan flops, chain length
     - 33,427, 2,089 to 2,090
     - 34,338, 2,146 to 2,147
   * - Verdict
     - SIGNOFF PASS
     - none yet (26 checks passed, none failed, audits running)

Not done
--------

- The run had no verdict when this record was written: the four port
  audits at SS (clocks, sdc, constrained, exceptions), faults and record
  were still running, and the own checks had not run. The run was
  stopped there.
- This is a ``--record`` run, not a release run, and ``runs/signoff.csv``
  still holds r28's figures.
- The hand-off check fails by 0.2 ps on the ``tck`` group at FF (above).
- The mutant ``u_csr.main_up_q`` stuck at 1 survives; by our reading it is
  equivalent, which was reasoned, not proved.

