r28: port registers on the clock tree, whole sign-off run with the record
========================================================================

Run r28 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 79c36d3 with an empty build folder: the flow from synthesis to the
GDS and the hand-off views, the whole sign-off command at nine jobs, and
the own checks on the same final netlist and layout. It follows the
release run r27, which failed on port skew and on the record.

Cause and fix
-------------

In r27 the port skew of ``clk`` at SS was 49.8 ps against the
specification's 47.15 ps. Four header-in registers (``u_hdr_rx.ready_q``,
``write_index``, ``entry_valid[0]`` and ``[1]``) hang on
``clkbuf_leaf_237_clk``, and that leaf ends about 50 ps after the mean
arrival of the 3,819 port registers. The tree builder balances the whole
tree of 33,487 registers, whose arrivals spread over 120 ps, and does not
know which registers face a port.

The clock tree stage now finds the port registers of ``clk`` with the
timer (the end registers of the ``hdr_in``, ``hdr_out``, ``miss_req`` and
``fill`` inputs and the start registers of their outputs, 3,819 as in
sign-off), and moves any whose clock arrives more than 25 ps after their
mean to the nearest net of the ungated tree that arrives within 20 ps of
the mean. Repair then runs as before. The stage's log:

.. code-block:: text

   port register u_egress.u_tx.buffer_valid$_SDFF_PP0_/CLK at 465.6 ps, mean 440.6 ps, moves to clknet_leaf_107_clk
   port register u_hdr_rx.entry_valid[0]$_SDFFE_PP0P_/CLK at 489.6 ps, mean 440.6 ps, moves to clknet_8_18__f_clk
   port register u_hdr_rx.entry_valid[1]$_SDFFE_PP0P_/CLK at 495.9 ps, mean 440.6 ps, moves to clknet_8_18__f_clk
   port register u_hdr_rx.ready_q$_SDFF_PP0_/CLK at 494.6 ps, mean 440.6 ps, moves to clknet_8_18__f_clk
   port register u_hdr_rx.write_index$_SDFFE_PP0P_/CLK at 497.4 ps, mean 440.6 ps, moves to clknet_8_18__f_clk
   5 port registers moved; 3819 port registers, mean 440.6 ps, latest 469.2 ps

The figures are the stage's placement estimate with the 5% derate. The
record's figure of excepted endpoints needs no change in the design: the
``tdo`` flop cleared by ``trst_n`` adds one endpoint under each of the two
``trst_n`` exceptions in each mode (run r27), and this run's ``--record``
writes the new count into ``runs/signoff.csv``.

Flow
----

The change reaches the layout from the clock tree on. The ECO stage found
nothing to repair:

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       26.3        0.0      25.6        0.0      0      0
   shift  slow      733.8        0.0      25.6        0.0      0      0
   mbist  slow       26.3        0.0      25.6        0.0      0      0
   func   fast      196.2        0.0       6.1        0.0      0      0
   shift  fast      840.2        0.0       6.1        0.0      0      0
   mbist  fast      196.2        0.0       6.1        0.0      0      0
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted

``make census`` on the final layout:

.. code-block:: text

   logic                   79715
   registers               33487
   register_inverters      14165
   clock_gates               181
   hold_cells               2850
   port_buffers             2474
   clock_tree               2642
   taps                     7776
   macros                     14
   fill                   220098
   placed_cells           143290

Sign-off
--------

The command started at 01:58 and ended at 04:09. Its summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  crossings    12 of 12 items passed, 336 s
   PASS  bench        17 of 17 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 790 s
   PASS  coverage     3 of 3 items passed, 930 s
   PASS  macros       11 of 11 items passed, 1243 s
   PASS  electrical   19 of 19 items passed, 1406 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   PASS  slack        63 of 63 items passed, 1428 s
   PASS  corners      14 of 14 items passed, 1428 s
   PASS  gatesim      24 of 24 items passed, 1494 s
   PASS  rtl          7 of 7 items passed, 1647 s
   PASS  power        5 of 5 items passed, 1909 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  mutants      2 of 2 items passed, 2628 s
   PASS  ir           2 of 2 items passed, 2636 s
   PASS  routing      6 of 6 items passed, 3364 s
   PASS  exceptions   3 of 3 items passed, 7138 s
   PASS  constrained  26 of 26 items passed, 7140 s
   PASS  clocks       33 of 33 items passed, 7141 s
   PASS  sdc          31 of 31 items passed, 7144 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 440 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS talc_fcap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

The port skew of ``clk`` at SS is now 26.2 ps against the specification's
47.15 ps, and no port register is over. The latest is
``u_miss_tracker.miss_req_data[90]`` at 428.8 ps against a mean of
402.6 ps. The clock slew at TT rose from 26.1 to 32.6 ps (limit 60 ps) at
``u_hdr_rx.ready_q``, one of the moved registers, now on a net one level
above the leaves. The record check does not apply to a ``--record`` run.
It wrote the run's 15 figures into ``runs/signoff.csv``, committed as
written, with 198 excepted endpoints. The faults check caught its four
design review faults. The two faults that need a layout (the skipped
chain flop and the blind BIST compare) are planted only in a release run,
and were caught in r27.

Own checks
----------

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

The layout check gives 54.0% of 81,500 um2, 2.3% of 143,290 cells on
SLVT, no cell in the macro halos, 2,416 ports, signals on M1 to M7, and 16
chains of 2,089 to 2,090 flops.

``make handoff-check`` on this build's views passed
(``HAND-OFF CHECK PASSED``). OpenSTA agrees with the layout tool within
0.4 ps in every mode, corner and group. The timing models agree with the
block within 3.8 ps at every interface but the resets, whose 363 ps (SS)
and 197 ps (FF) are the known recovery difference of the Integration
notes. The picture is ``images/r28_final.png``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (r24's layout)
     - r28
   * - Port skew of ``clk``, SS
     - 49.8 ps, 4 registers over
     - 26.2 ps, none over
   * - Port skew of ``clk``, TT and FF
     - 34.4 and 25.2 ps
     - 17.1 and 16.0 ps
   * - Setup WNS, SS (func and mbist)
     - +33.9 ps
     - +26.3 ps
   * - Hold WNS, FF (every mode)
     - +5.2 ps
     - +6.2 ps (6.15)
   * - Clock slew, TT
     - 26.1 ps
     - 32.6 ps
   * - Placed cells
     - 143,404 (2,821 hold cells)
     - 143,290 (2,850 hold cells)
   * - SLVT share
     - 1.9%
     - 2.3%
   * - Static IR drop, VDD and VSS
     - 1.89% and 1.63%
     - 2.07% and 1.76%
   * - Power at TT
     - 79.12 mW
     - 79.08 mW
   * - Stock-rule DRC markers
     - 88,094
     - 86,794
   * - Verdict
     - SIGNOFF FAIL (clocks, record)
     - SIGNOFF PASS

The setup WNS fell by 7.6 ps with the new routes. The worst path was not
read stage by stage in this run.

Not done
--------

- This is a ``--record`` run, not the release run: the command refuses
  ``--release`` together with ``--record``. Release 1.0 still needs
  ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of main.
- The cause of the lower setup WNS was not traced.
