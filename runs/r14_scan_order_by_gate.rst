r14: scan chains ordered by clock gate
======================================

Run r14 is the flow of commit b07bbc3, on the branch
``scan-order-by-gate``. Its one change is the order of the flops within
each scan chain, made in the scan stitch. Chain membership, bands, ports
and lockup latches stay as they were in r12. The change stays off main
until a whole sign-off run has passed on its layout: main keeps the
layout of r12, on which the whole run r13 gave SIGNOFF PASS.

Cause
-----

Run r12 put 23,866 hold delay cells into the layout, 17,072 of them on
scan hops (see r12). We read the clock arrival of every scan flop at the
fast corner in a session of the layout tool, with the parasitics that
sign-off had extracted from r12, and followed each chain hop by hop
through the routed netlist and the chain file. What decides whether a hop takes a delay cell is whether its two
flops hang on the same clock gate:

.. list-table::
   :header-rows: 1

   * - Hops of r12
     - Count
     - SI driven by a delay cell
     - Skew, 1st to 99th percentile
   * - both flops behind one clock gate
     - 13,396
     - 328 (2.4%)
     - -6.8 to +6.8 ps
   * - flops behind different gates
     - 20,012
     - 13,179 (66%)
     - -19.8 to +19.9 ps

A hop between two gates' branches shares no clock path below the gates,
so the 5% derate applies to the whole of both branches and no
reconvergence credit comes back for them. In the hop that we read in full
(``u_egress.u_shifter.capture_window[494]`` to
``u_hdr_rx.held_data[409]``), the branches below the gates were 66 ps
and 109 ps long, which costs about 9 ps of hold on top of the real skew.
The flow's 15 ps repair margin then covers such a hop with a delay cell.
The old order ran each band east and west by position alone, and most
bands hold the flops of several gates mixed, so 60% of the hops crossed
gates.

Fix
---

The scan stitch now keeps the flops of each clock gate together. Within a
band and a clock tree, the gate groups follow one another from the
northmost group's centroid south, and each group runs east through its
upper half and back west through its lower half, as the whole stretch did
before. The chains are still ordered by placement within each group, the
bands and their lengths are unchanged, and the lockup latches stay where
the chain passes from the ``clk`` tree to the ``clk_lite`` tree.

The project's layout check traced r14's chain 3 only to its 778th flop:
repair had put a clock inverter (``CKINVDCx20``) into one hop, and the
tracer followed buffers, delay cells and plain inverters only. The shift
simulation through that chain passed. The tracer now follows clock
inverters as well.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Hops between gates
     - 20,012
     - 575
   * - Hops with a delay cell on SI (within a gate, between gates)
     - 13,507 (328, 13,179)
     - 669 (432, 237)
   * - Hold delay cells inserted (clock tree stage, route stage)
     - 24,432 (14,796, 9,636)
     - 8,662 (3,996, 4,666)
   * - Hold delay cells in the routed netlist
     - 23,866
     - 8,458
   * - Routed cells (layout check)
     - 164,242
     - 148,206
   * - Utilization
     - 55.5%
     - 54.3%
   * - Total wire length (the router)
     - 1,697,873 um
     - 1,697,976 um
   * - Setup WNS, func SS (sign-off)
     - +24.2 ps
     - +18.3 ps
   * - Hold WNS, every mode, FF (sign-off)
     - +9.5 ps
     - +9.2 ps
   * - Hold WNS, every mode, SS (sign-off)
     - +17.7 ps
     - +20.7 ps
   * - Delay cells by the first other pin they reach (SI, D, logic, macro)
     - 18,019, 5,038, 1,410, 611
     - 886, 6,549, 442, 819

The last row follows each delay cell through further delay cells and
buffers in the routed netlist. A cell that reaches several kinds of pin
counts once for each, so the figures add up to a little more than the cell
counts. The cells on ``D`` pins rose by 1,500, with a new clock tree
built over the new chains. We have not yet traced those paths; the
functional paths between flops behind different gates are open to the
same derate as the scan hops were.

Sign-off on r14's layout (``signoff run ... --only slack,electrical``,
``--only structure,crossings`` and ``--only power,ir``)::

  PASS  structure    7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD: 2.0079 % (at most 2.4), 14.1 mV at macro_clock_2 (118.125, 186.03)
          drop/VSS: 1.901 % (at most 2.4), 13.3 mV at macro_clock_5 (36.639, 231.12)

The worst setup path is the same as r12's, ``fill_valid`` to a clock
gate's enable in the miss tracker, now on ``u_compare_gate``. The worst
hold path at FF is a scan hop within one gate
(``u_hdr_rx.held_meta[3]`` to ``held_meta[44]``, SI), +9.2 ps.

The workload's power fell from 79.63 mW to 79.09 mW (27.36 mW of it the
macros at the specification's figures). The IR peak moved from the header
input buffers at the north edge (1.94% and 1.73% in r12) to two of the
macro clock buffers at the early taps of the register tree, at 2.01%
(VDD) and 1.90% (VSS), which leaves 0.39 and 0.50 points to the limit.

The stages from the scan stitch to the route ran with four threads. Run
again with make's default of eight, they wrote identical DEF files.

A first run of the timing checks on this layout was stopped by the
machine's memory limit in one of its nine sessions (``shift`` at SS),
while the whole run r13 shared the machine. It reported nothing, and the
second run above passed.

The project's own checks on r14's routed netlist and layout: layout 7 of
7 (utilization 54.3%, SLVT 2.3% of 148,206 cells, chains of 2,089 to
2,090 flops), scan shift 16 of 16 chains, four-state reset 22 of 22,
March C- 45 of 45 with the injected faults failing their own macros.

What was not run
----------------

Not run on r14's layout: the sign-off checks bench, coverage and mutants
(which do not read the layout), the port audits behind clocks, sdc,
constrained and exceptions, and the whole command in one run. A further
partial run (``--only routing,drc,lvs,gatesim,equiv,rtl,grid,placement,
macros,parasitics,corners,size,design``) had passed size, placement,
design, grid, LVS, macros, equiv, parasitics, corners, rtl, routing (6 of
6) and gatesim (24 of 24) when this record was written; DRC was still
running. The flow's other stages and the hold margin are unchanged.
The next whole run is on this layout, and the change lands on main when it
passes.

.. image:: images/r14_routed.png
   :width: 160
