r12: input port buffers spread over 16 rows
===========================================

Run r11's IR check failed at 2.75% (VDD) and 2.61% (VSS) on the layout of
r10, both at ``port_buffer_309`` in the top row of the north edge (see
r11's record). About 500 port buffers of the header-in inputs stood in the
five rows under the pins, at ten times the power of the rows below, because
the restore procedure placed every buffer at its pin, clamped into the top
row, and the legalizer then packed them downward.

Fix
---

The restore procedure in ``flow/common.tcl`` now moves each buffer of a
north or south input port inward by its count modulo 16 rows
(``port_buffer_rows`` in ``flow/settings.tcl``), before the legalizer
places it. Output port buffers stay at their pins.

A first form moved the output buffers too. Its route stage ended at
-11.1 ps of setup in the flow's own extracted timing, on
``hdr_out_tuser[9]``, whose register now drove a longer way to its
buffer. That layout was not taken further. The committed form (commit
b66607e, the same flow as the layout built here) keeps outputs in place.
Its flow timing after the route: setup +1.3 ps (on a clock gate's enable
in the miss tracker), hold +14.9 ps.

After the route the port buffers of the north edge fill eight rail pairs
(y = 531.1 to 534.9 um) with about 60 buffers each, where r10 had 118 to
222 in each of four.

Sign-off
--------

The flow was run from the floorplan in a build folder of its own, then
the sign-off command with ``--only power,ir,slack,electrical``::

  PASS  power        5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 105 points of power.sources
  figures: power_mw=79.63 period_ns=0.943 setup_slack_ns=0.024167 hold_slack_ns=0.00951

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (r11's run)
     - r12
   * - IR drop VDD
     - 2.75%, 19.2 mV
     - 1.94%, 13.6 mV
   * - IR drop VSS
     - 2.61%, 18.2 mV
     - 1.73%, 12.1 mV
   * - Worst drop away from the north edge's top rows
     - 11.5 mV
     - 10.9 mV
   * - Setup, func SS
     - +36.8 ps
     - +24.2 ps
   * - Hold, worst (FF)
     - +5.3 ps
     - +9.5 ps
   * - Standard-cell power, workload run
     - 53.8 mW
     - 53.6 mW
   * - Cells after routing
     - 161,520
     - 164,242
   * - Hold delay cells (HB)
     - 21,515
     - 23,866

The peak is still in the top rows under the header-in pins, now with
0.46 points (VDD) and 0.67 points (VSS) to spare. The new placement
changed the hold repair as well, which added 2,351 delay cells. Nothing
in this change asks for them, and the count varies from one placement
to the next.

Following each delay cell of r12 through any further delay cells and
buffers to the first other pin it drives gives where the hold repair
spent them:

.. list-table::
   :header-rows: 1

   * - First pin driven
     - Delay cells
   * - ``SI`` of a scan flop (scan hops)
     - 17,072
   * - ``D`` of a flop
     - 4,780
   * - macro inputs
     - 611
   * - inputs of logic gates
     - 1,403

Scan hops take 72% of them. The flow repairs hold on global-route
estimates with 15 ps in hand (run r05), because sign-off's extraction read
hold up to 15 ps worse, so every direct hop within that margin gets a
cell. A hold repair on the routed and extracted layout, with a smaller
margin, is the next step towards the planned cell count.

The project's own checks on the routed netlist and layout pass: layout
7 of 7 (utilization 55.5%, SLVT 2.0% of 164,242 cells, chains of 2,089
to 2,090 flops), scan shift 16 of 16 chains, four-state reset 22 of 22,
March C- 45 of 45 with the injected faults failing their own macros.

A second partial run on this layout, at commit 34dfaf8 (the same flow,
with the tap run's injected macro fault in the bench), ran the checks that
do not rest on the port audits (``--only size,design,structure,placement,
grid,crossings,equiv,rtl,gatesim,macros,parasitics,corners,routing,drc,lvs``).
When this record was last written it had reported::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      14 of 14 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed

What was not run
----------------

DRC was still running on this layout at that time. The checks behind the
port audits (clocks, sdc, constrained, exceptions, levels) and record have
not run on it. Neither has the whole command in one run: the next whole
run is on this layout.

.. image:: images/r12_routed.png
   :width: 160
