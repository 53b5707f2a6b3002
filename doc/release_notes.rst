Release notes
=============

Release 1.0 of ``talc_fcap`` is the block at four rewrite slots, laid out
in ASAP7 to a merged GDS, with its hand-off views and its scan and BIST
descriptions. These notes give what the release holds, where it stands
against sign-off, and what is known to be missing or weak.

Status
------

Release 1.0 is made. After the signed-off layout of run r28, seven
faults of the RTL were repaired (Design review, rows 23 to 29) and the
block was laid out again. Run r31, a whole sign-off with ``--record``
from a clean clone of commit 08c6555, gave SIGNOFF PASS on the repaired
layout. Run r32, the release run (``make signoff
SIGNOFF_ARGS=--release``) from a clean clone of commit 7e61fdc with an
empty build folder, rebuilt the same final layout, gave SIGNOFF PASS with
the release bars (30 checks passed, 4 not applicable, every recorded
figure within its bound of run r31's), and the own checks passed on its
build. ``signoff/pending`` is empty. The project's hand-off check fails
on the views of both runs by 0.2 ps over its own 1.0 ps bound on the
``tck`` group at FF. Run r33 repeated the release run on commit 8b95a11,
which adds a bench case (three fills in a row around a FLUSH or
EPOCH_ADVANCE write) and a fault for it to the sign-off faults check, with
the RTL, constraints and flow unchanged: SIGNOFF PASS with the release
bars, the same final layout and the own checks passed.

What the release holds
----------------------

The release is built from main at or after commit 622bb30, whose RTL,
constraints, flow and settings the later commits leave unchanged. Its RTL
is the RTL frozen at commit 8af9560 with the ``tdo`` flop cleared by
``trst_n`` (commit 665741f) and the repairs of the Design review's rows 23
to 29: the reset synchronizers' two-flop chains and fast copies, the
register port's error bits, the valid outputs' reset, the TAP's
falling-edge update, the drain snapshot of the input stage and the third
input register. The flow has the scan order by clock gate (run r14), the
ECO stage (run r18), the hold repair of run r19 and the port register
move of the clock tree (run r28). On the repaired layout (runs r29 to
r32) the ECO stage found nothing to repair. Release 1.0 is the build of
run r32, from commit 7e61fdc.

``make handoff`` writes, into ``build/handoff``:

- the merged GDS and the LEF abstract,
- Liberty models at SS 0.63 V 100 C and at FF, for the functional mode,
- the final netlist and its SPEF,
- one stand-alone SDC for each mode (``func``, ``shift``, ``mbist``),
- the scan chain order, the STIL description of the scan test and the
  SVF sequence of the memory BIST with its fail-bit map.

The Integration notes list each file with its corner, mode and the check
that it has passed, and the Test notes describe the STIL and SVF.

Figures
-------

Each figure comes from run r31 on the repaired layout. Run r32, the
release run, gave the same figures in its report and own checks; the
placed count is r31's census.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, SS
     - +28.0 ps (func and mbist)
     - sign-off slack check
   * - Hold WNS, FF
     - +1.6 ps (every mode)
     - sign-off slack check
   * - Placed cells, fill and decap aside
     - 144,811, with 3,115 hold delay cells
     - ``make census``
   * - Synthesized cells
     - 119,085
     - sign-off size check
   * - Scan
     - 16 chains of 2,146 to 2,147 flops, 17 of 17 from the STIL
     - own checks
   * - March C-
     - 240 of 240 from the SVF
     - own checks
   * - Static IR drop at the workload's power
     - 1.86% VDD, 1.73% VSS (limit 2.4%)
     - sign-off ir check
   * - Power at the workload
     - 77.24 mW at TT (estimate)
     - sign-off power check
   * - Throughput, hit latency
     - 530.2 Mpps, 20 cycles
     - sign-off bench
   * - Port budgets and clock skew
     - every port within its budget, port skew of ``clk`` 31.6 ps at SS
       (limit 47.15 ps)
     - sign-off clocks, sdc, constrained and exceptions checks

Known limitations
-----------------

- The SRAM macros have typical-only timing views and no power model.
  Paths that touch them, the power figure and the IR drop are estimates,
  and the GDS holds the macros as empty cells.
- No ATPG pattern set was generated and there is no fault coverage
  figure. Capture is described at the 10 ns shift clock only, and the
  capture procedure of the STIL was not simulated.
- The STIL and SVF were read only by the project's own simulations, not by
  a tester's tools or an outside parser.
- The BIST runs one data background and gives one pass or fail bit a
  macro, with no failing address, repair or retention test.
- The timing models give the reset inputs 346 ps (SS) and 195 ps (FF)
  more slack than the block's own max-delay bound, since they can
  express those paths only as recovery checks. Elsewhere they are at most
  1.3 ps optimistic (run r31's views; header-in hold was 3.7 and 1.9 ps
  optimistic on r24's).
- The LEF abstract is not checked by a tool of its own.
- The placed count is 144,811 cells. The requirements' 50,000 was an
  estimate made before trial synthesis, and the Specification plans about
  140,000 from it (section Budgets).

Listed weaknesses
-----------------

- The hand-off check compares OpenSTA with the layout tool only with the
  layout tool's joint timing of gate inputs that carry one signal turned
  off. With its default, which the flow and the timing models use, the
  layout tool reads the TAP's inputs up to 15.5 ps and ``clk_lite`` hold
  1.8 ps more pessimistically than OpenSTA (runs r24 and r25).
- Of the 2,850 hold delay cells of run r28 (2,821 in r24), the input-port
  class is needed by the port budgets, and the cells between two clock
  gates' branches and on scan hops are nearly all placed for the route
  stage's 12 ps margin. A hand-placed earlier clock for the header entry
  gates takes 118 more cells out but lowers shift hold at FF to +3.9 ps,
  and stays on its branch (run r19).
- The ECO stage's repair branch has not run on a layout with a failing
  mode, since the release layout has none.
- The design review's row 2 names four ready inputs, and only
  ``hdr_out_tready`` has a sign-off fault. The row 1 fault is caught by
  the RTL assertions and stops the workload run at the first collision,
  so it does not show in the throughput figure (run r22).
- The inverters behind the registers (14,115 placed) stay. Folding them
  into their readers in synthesis cost 16 ps of setup and more routed
  cells (run r17).
- The port register move of run r28 took the setup WNS from +33.9 to
  +26.3 ps and the clock slew at TT from 26.1 to 32.6 ps. The worst setup
  path after the move was not traced.
