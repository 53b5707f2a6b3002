r31: whole sign-off of the repaired layout, SIGNOFF PASS
=========================================================

Run r31 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 08c6555 with an empty build folder, at 8 synthesis and 8 layout
threads. Commit 08c6555 has the RTL, constraints, flow and settings of run
r29's commit 622bb30, the reset-paths check of commit 67f0f4f, and
documents. The make target ran from 06:16 to 09:26 (3 h 10 min). The
sign-off command gave SIGNOFF PASS, and the own checks passed on the same
build. This is the verdict that runs r29 and r30 did not reach.

Same layout as r29 and r30
--------------------------

The flow, the GDS and the hand-off views took 26 minutes. The ECO stage prints the
same table as in r29 and r30 and writes the same final DEF and netlist
(``9_eco.log``):

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       28.0        0.0      23.1        0.0      0      0
   shift  slow      763.4        0.0      20.9        0.0      0      0
   mbist  slow       28.0        0.0      23.1        0.0      0      0
   func   fast      194.0        0.0       1.6        0.0      0      0
   shift  fast      857.8        0.0       1.6        0.0      0      0
   mbist  fast      194.0        0.0       1.6        0.0      0      0
   wrote build/flow/9_eco.def sha256=47edec7b44f7fcba738d9dc5442585289bfb0e786f07b704221c0ec7836ad859
   wrote build/flow/9_eco.v sha256=9d78a0d8b863068595d3d835b85675bb62d143dad2bbd2ab5a4cc024ee80b4ea
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted

``make census`` on a copy of this build gives the same 144,811 placed
cells as r30 (3,115 hold delay cells, 34,402 registers). Since the layout
is the same, the picture is r30's, ``images/r30_final.png``.

Sign-off
--------

The command started at 06:42 and printed its verdict 2 h 33 min later.
Its summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  crossings    12 of 12 items passed, 626 s
   PASS  bench        17 of 17 items passed, 940 s
   PASS  equiv        6 of 6 items passed, 1352 s
   PASS  coverage     3 of 3 items passed, 1377 s
   PASS  macros       11 of 11 items passed, 1866 s
   PASS  lvs          7 of 7 items passed, 1876 s
   PASS  rtl          7 of 7 items passed, 2078 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  parasitics   3 of 3 items passed, 2258 s
   PASS  electrical   19 of 19 items passed, 2258 s
   PASS  slack        63 of 63 items passed, 2271 s
   PASS  corners      14 of 14 items passed, 2271 s
   PASS  power        5 of 5 items passed, 2430 s
   PASS  ir           2 of 2 items passed, 3017 s
   PASS  drc          3 of 3 items passed, 3606 s
   PASS  mutants      2 of 2 items passed, 3763 s
   PASS  routing      6 of 6 items passed, 3765 s
   PASS  exceptions   3 of 3 items passed, 9202 s
   PASS  clocks       33 of 33 items passed, 9204 s
   PASS  constrained  26 of 26 items passed, 9204 s
   PASS  sdc          31 of 31 items passed, 9207 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 586 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS talc_fcap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Lines from the report:

.. code-block:: text

   setup/func/SS   0.028031 ns, fill_valid to u_miss_tracker.g_fill_entry[1].u_entry_gate.u_icg/ENA
   hold/func/FF    0.001617 ns, u_cpl_tracker.g_slot[54].meta_q[32]$_DFF_P_/QN to u_hdr_rx.held_meta[5]$_DFF_P_/SI
   port_skew/func/SS/clk   0.031574 ns (at most 0.04715), 0 of 4722 port registers over
   port_skew/func/SS/clk_lite   0.0041367 ns (at most 0.0943), 0 of 179 port registers over
   slew/func/TT    27.624 ps (at most 60), 0 of 34402 pins over
   drop/VDD        1.8579 % (at most 2.4)
   drop/VSS        1.7274 % (at most 2.4)
   mutants all     30 of 30 caught (2 others proved equivalent)
   mutants control 19 of 20 caught; survivor u_csr.main_up_q stuck at 1
   drc             0 violations, 92585 markers in 16 stock-block rules, 173 of 864 windows
   power           77.24 mW at TT, 27.28 mW of it in the macros (estimate)

The record check does not apply to a ``--record`` run. It wrote the 15
figures into ``runs/signoff.csv``, committed as written: 186 excepted
endpoints (r28 had 198), 251,442 timed endpoints, +28.0 ps setup and
+1.6 ps hold. The port skew of ``clk`` at SS rose from r28's 26.2 ps to
31.6 ps with the third input register, whose 4,722 port registers
include the new entry. The faults check caught its four design review
faults. The DRC deck ran on 173 of the 864 windows, as in r28, where the
stock-rule markers were 86,794 in 15 rules (16 rules here).

Own checks
----------

The own checks ran after the command, on the same build:

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed
   PASS  reset-paths  2 passed, 0 failed

   PASS utilization: 54.4% of 81500 um2
   PASS slvt_share: 1.9% of 144811 cells on SLVT (LVT 7205, RVT 134849), 224191 fill and decap cells aside
   PASS scan_chains: 16 chains of 2146 to 2147 flops

Hand-off check
--------------

``make handoff-check`` on a copy of this build fails as on the views of
runs r29 and r30, 0.2 ps over its own 1.0 ps bound on the ``tck`` group at
FF, where OpenSTA and the layout tool credit different clock
reconvergence pessimism to a path launched on the falling edge of
``tck`` (run r29's record):

.. code-block:: text

   func fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   shift fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   mbist fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   HAND-OFF CHECK FAILED: 3 faults

The timing models agree with the block within 1.8 ps at every interface
but the resets (346.0 ps at SS and 194.9 ps at FF, the known recovery
difference), and are at most 1.3 ps on the optimistic side.

The port audits
---------------

The three port audits at SS (one for each mode) ran from 07:21 to about
09:15, where run r30's rate had set them at about five hours. Their first
pass went at about 24 ports a minute and the second at about 20, so on
this machine the second pass was not much slower than the first. We
timed the audits' query, the worst path of each kind from one input
port, in a one-thread timing session of our own on the flow's routed
layout and extraction (20 input ports, func mode, SS): about 1.85 s a
port on a layout of run r28's commit and about 2.25 s on this one. A CPU
profile of that session shows the time going to the visit of every
endpoint that each query makes, so the cost grows with the design's
endpoints and not with the port's fan-out. The repaired layout is about
20% slower in that query. The rest of the difference between runs r28,
r30 and r31 lies in the machines that ran them and was not measured.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (before the repairs)
     - r31
   * - Setup WNS, SS
     - +26.3 ps
     - +28.0 ps
   * - Hold WNS, FF
     - +6.2 ps
     - +1.6 ps
   * - Port skew of ``clk``, SS
     - 26.2 ps
     - 31.6 ps (limit 47.15 ps)
   * - Clock slew, TT
     - 32.6 ps
     - 27.6 ps
   * - Placed cells
     - 143,290 (2,850 hold cells)
     - 144,811 (3,115 hold cells)
   * - Static IR drop, VDD and VSS
     - 2.07% and 1.76%
     - 1.86% and 1.73%
   * - Power at TT
     - 79.08 mW
     - 77.24 mW
   * - Stock-rule DRC markers
     - 86,794
     - 92,585
   * - Excepted endpoints
     - 198
     - 186
   * - Sign-off command
     - 2 h 11 min
     - 2 h 33 min
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Not done
--------

- This is a ``--record`` run, not a release run. Release 1.0 needs
  ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of a commit
  that holds this run's ``runs/signoff.csv``.
- The hand-off check fails by 0.2 ps on the ``tck`` group at FF (above).
- The mutant ``u_csr.main_up_q`` stuck at 1 survives; by our reading it is
  equivalent, which was reasoned, not proved.
- The rise in stock-rule DRC markers and in port skew was not traced to
  single cells.
