Release notes
=============

Release 1.0 of ``talc_fcap`` is the block at four rewrite slots, laid out
in ASAP7 to a merged GDS, with its hand-off views and its scan and BIST
descriptions. These notes give what the release holds, where it stands
against sign-off, and what is known to be missing or weak.

Status
------

@RELEASE_STATUS@

What the release holds
----------------------

The release commit is 2116ff8. Its RTL is the RTL frozen at commit
8af9560 with one later change, the ``tdo`` flop cleared by ``trst_n``
(commit 665741f). Since the layout of run r13, the flow has changed in
two ways: the scan stitch keeps the flops of each clock gate together
(run r14), and an ECO stage after the route times every mode at both
corners on sign-off's extraction and repairs what fails (run r18). On the
release layout the ECO stage found nothing to repair.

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

Each figure comes from the release layout, which the flow of commit
673e409 and of the release commit built to the byte from clean clones
(runs r18, r20 and r23).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup WNS, SS
     - +27.5 ps (func and mbist)
     - sign-off slack check, record run on the release layout; ECO
       stage of r23
   * - Hold WNS, FF
     - +9.8 ps (shift)
     - the same
   * - Placed cells, fill and decap aside
     - 147,772, with 7,791 hold delay cells
     - ``make census``, r23's build
   * - Synthesized cells
     - 117,433, 33,484 of them registers
     - synthesis of r23
   * - Cell area
     - 23,786.1 um2 on a core of 81,499.7 um2
     - sign-off placement check (``runs/signoff.csv``)
   * - Scan
     - 16 chains of 2,089 to 2,090 flops, 17 of 17 from the STIL
     - own checks of r23
   * - March C-
     - 240 of 240 from the SVF
     - own checks of r23
@RELEASE_FIGURES@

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
- The timing models give the reset inputs 361 ps (SS) and 195 ps (FF)
  more slack than the block's own max-delay bound, since they can
  express those paths only as recovery checks (run r20).
- The LEF abstract is not checked by a tool of its own.
- The placed count is 147,772 cells. The requirements' 50,000 was an
  estimate made before trial synthesis, and the Specification plans about
  140,000 from it (section Budgets).

Listed weaknesses
-----------------

- The hand-off check fails on 11 differences: OpenSTA 3.1.0 times the
  TAP's inputs up to 15.5 ps later and ``clk_lite`` hold 2.8 ps better
  than the layout tool with the same files, for a cause not found, and in
  shift mode at FF the hand-off SDC gives the one-corner figure of 8.6 ps
  where the project's constraints with both corners loaded give 10.0 ps
  (run r20).
- Of the 7,791 hold delay cells, those on D pins between two clock
  gates' branches (3,525 of 7,344 traced) mostly sit on pins that would
  meet hold without them at sign-off's parasitics. One attempt with lower
  repair margins gave more cells, not fewer (runs r18, r19).
- The ECO stage's repair branch has not run on a layout with a failing
  mode, since the release layout has none.
- The design review's row 2 names four ready inputs, and only
  ``hdr_out_tready`` has a sign-off fault. The row 1 fault is caught by
  the RTL assertions and stops the workload run at the first collision,
  so it does not show in the throughput figure (run r22).
- The inverters behind the registers (14,115 placed) stay. Folding them
  into their readers in synthesis cost 16 ps of setup and more routed
  cells (run r17).
