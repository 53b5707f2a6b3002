r32: release run of the repaired layout, SIGNOFF PASS
=====================================================

Run r32 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit 7e61fdc with an empty build folder, at 8 synthesis and 8 layout
threads, on a machine other than the one of run r31. Commit 7e61fdc has
the RTL, constraints, flow and settings of run r31's commit 08c6555, and
documents and records. The make target ran from 11:12 to 13:25 (2 h 13
min). The sign-off command gave SIGNOFF PASS with the release bars, and
the own checks passed on the same build. This run makes release 1.0.

Same layout as r29 to r31
-------------------------

Synthesis, the flow, the GDS and the hand-off views took 14 minutes. The
ECO stage wrote the same final DEF and netlist as runs r29 to r31
(``9_eco.log``), and found nothing to repair:

.. code-block:: text

   wrote build/flow/9_eco.def sha256=47edec7b44f7fcba738d9dc5442585289bfb0e786f07b704221c0ec7836ad859
   wrote build/flow/9_eco.v sha256=9d78a0d8b863068595d3d835b85675bb62d143dad2bbd2ab5a4cc024ee80b4ea

Since the layout is the same, the picture is r30's,
``images/r30_final.png``, and the placed count is r31's census, 144,811
cells (``make census`` was not run again on this build).

Sign-off
--------

The command started at 11:26 and printed its verdict at 13:25, about
2 h later. Its summary lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  crossings    12 of 12 items passed, 233 s
   PASS  bench        17 of 17 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  equiv        6 of 6 items passed, 789 s
   PASS  macros       11 of 11 items passed, 1357 s
   PASS  parasitics   3 of 3 items passed, 1385 s
   PASS  rtl          7 of 7 items passed, 1385 s
   PASS  electrical   19 of 19 items passed, 1386 s
   PASS  slack        63 of 63 items passed, 1391 s
   PASS  corners      14 of 14 items passed, 1391 s
   PASS  gatesim      24 of 24 items passed, 1487 s
   PASS  power        5 of 5 items passed, 1502 s
   PASS  ir           2 of 2 items passed, 1993 s
   PASS  routing      6 of 6 items passed, 2420 s
   PASS  drc          3 of 3 items passed, 2449 s
   PASS  mutants      2 of 2 items passed, 2548 s
   PASS  exceptions   3 of 3 items passed, 6568 s
   PASS  constrained  26 of 26 items passed, 6569 s
   PASS  clocks       33 of 33 items passed, 6569 s
   PASS  sdc          31 of 31 items passed, 6571 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 522 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talc_fcap: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines from the report:

.. code-block:: text

   setup/func/SS   0.028031 ns (at least 0), fill_valid to u_miss_tracker.g_fill_entry[1].u_entry_gate.u_icg/ENA
   hold/func/FF    0.001617 ns (at least 0), u_cpl_tracker.g_slot[54].meta_q[32]$_DFF_P_/QN to u_hdr_rx.held_meta[5]$_DFF_P_/SI
   port_skew/func/SS/clk       0.031574 ns (at most 0.04715), 0 of 4722 port registers over
   port_skew/func/SS/clk_lite  0.0041367 ns (at most 0.0943), 0 of 179 port registers over
   slew/func/TT    27.624 ps (at most 60), 0 of 34402 pins over
   drop/VDD        1.8579 % (at most 2.4)
   drop/VSS        1.7274 % (at most 2.4)
   mutants all     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught
   power total     77.24 mW on the run test=workload, mode func, corner TT
   record          17 of 17 figures within their bounds of runs/signoff.csv (run r31's)

With ``--release`` the faults check ran six faults, the four design
review faults of run r31 and the two release faults of the own checks
(a netlist whose chain 5 skips a flop, caught by the scan-shift check as
'FAIL chain 5', and one whose BIST fail flop of macro 4 is tied clear,
caught by the mbist-gate check as 'FAIL macro 4'). The record check found
every figure equal to run r31's, so ``runs/signoff.csv`` is unchanged.

The three port audits at SS ran from about 11:50 to 13:16, about 1 h 26
min, where run r31's took about 1 h 54 min on its machine.

Own checks
----------

The own checks ran after the command, on the same build:

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed
   PASS  reset-paths  2 passed, 0 failed

Hand-off check
--------------

``make handoff-check`` on a copy of this build fails as on the views of
runs r29 to r31, 0.2 ps over its own 1.0 ps bound on the ``tck`` group
at FF:

.. code-block:: text

   func fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   shift fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   mbist fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   HAND-OFF CHECK FAILED: 3 faults

The interface table is the same as run r31's: the models agree with the
block within 1.8 ps outside the resets, whose recovery difference is
346.0 ps at SS and 194.9 ps at FF.

The repair cases against the RTL before the repairs
---------------------------------------------------

After the release run, the bench of commit 7e61fdc was built in
Verilator with the sign-off command's cell models of this run, once with
the RTL of commit 7e61fdc and once with the RTL of commit cf7500a, the
last commit before the repairs, and its runs ``resets``, ``control``,
``tap`` and ``workload`` were run at seed 1. On 7e61fdc's RTL each
printed ``BENCH PASS``. On cf7500a's RTL they printed 59, 4, 1 and 6
errors, among them (lines shortened):

.. code-block:: text

   resets:   1 ps after rst_n fell: hdr_out_tvalid 0 miss_req_valid 1, both must hold to the next edge
   resets:   LEASE write, AW 2 cycles before the domain leaves reset, W 0 cycles after it leaves answered 00, SLVERR due
   resets:   LEASE reads 00000330 after LEASE write, AW 2 cycles before the domain leaves reset, W 0 cycles after it leaves, which must have no effect
   resets:   LEASE write behind a held STAGE15 write in rst_n answered 00, SLVERR due
   resets:   LEASE write, one-cycle rst_n between AW and W 12 cycles later answered 00, SLVERR due
   resets:   EPOCH read behind a held ID read, one-cycle rst_n answered 00, SLVERR due
   resets:   LEASE write, rst_n a quarter cycle after edge 3 of 4 answered 00, SLVERR due
   control:  drain with 64 slots full: drain done reads 1 while packet L waits for its fill
   control:  drain with every miss entry live: drain done reads 1 while packet L waits for its fill
   tap:      MBIST_RUN with tck stopped in Update-IR: STATUS 00000005, expected 0000000a under mask 0000000b
   workload: bursts of 2 with 1 idle cycles: hdr_in_tready low in 5 cycles with a beat offered, 34 cycles for 29

Four of the ``resets`` errors on cf7500a's RTL come from the reset's
later exit (the ready outputs high at the fourth ``clk_lite`` edge after
``lite_rst_n`` is released), which the repaired reset synchronizer
changed on purpose. One case does not fail on cf7500a's RTL: "CTRL write,
AW just before rst_n, W in its last cycle" answers SLVERR there too; by our reading
of that RTL, ``rst_n`` falls before the ``clk`` edge ahead of the W edge and the old
``main_up_q`` is already clear when the write starts. A trial variant
with ``rst_n`` falling a quarter cycle after that ``clk`` edge, for one
cycle, also answered SLVERR on both RTLs, and was not kept. So the bench
has no case that shows the old RTL's fault with a CTRL write whose W
comes inside the reset; the fault's mechanism, an access that waits in
the AW buffer through a reset, is shown by the LEASE-write cases above.
