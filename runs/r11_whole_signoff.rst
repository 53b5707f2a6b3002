r11: whole sign-off run on the layout of r10
============================================

Run r11 is the whole sign-off command, ``signoff run
signoff/talc_fcap.toml -j 6 --record``, on the layout of r10 (flow of
commit f83d9b1, unchanged at commits a403940 and ce96fc7). It was started
first, on its own. Later, layout run r12 and its partial sign-off run
shared the machine with it in build folders of their own, and memory in
use stayed under 38 GB of 47.

When this record was last written the run had gone for five and a half
hours and reported 23 checks, and three as not applicable. Its checks
clocks, sdc, constrained, exceptions, levels and record were still
running in the port audits of the timing sessions. The functional and
shift audits at the slow corner started about one hour in and took about
three hours each. The MBIST audit could start only when one of them had
ended, four hours in, and was in the second of its two passes over the
2,224 ports, at about 14 ports a minute, so the run could not end before
the session did.

Result
------

The summary lines (times left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  bench        17 of 17 items passed
  PASS  macros       11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  FAIL  ir           0 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed

Static IR drop
--------------

The power check passed. The workload run's instances sum to 53.8 mW of
standard cells, and with 26.0 mW of macros at the specification's figures
the IR check fed 79.8 mW into each rail. The IR check failed on both
rails::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.746 % (at most 2.4), 19.2 mV at port_buffer_309 (82.62, 534.33)
          fail drop/VSS: 2.6053 % (at most 2.4), 18.2 mV at port_buffer_309 (82.62, 534.06)

r09 had passed on the same grid at 2.36% (VDD), with 0.3 mV to spare at
the same place. r10 added the route stage's own restore of port buffers
(223 more on this layout), and both procedures placed each buffer at its
pin, clamped into the top row, so the legalizer packed them into the five
rows under the ``hdr_in_`` pins. The sign-off reports show how dense that
band became:

.. list-table::
   :header-rows: 1

   * - Area (x 50 to 110 um)
     - Power of the cells
     - Main contents
   * - top five rows (y 531 to 536 um)
     - 1.28 mW
     - 287 placement-stage and 214 route-stage port buffers, 160 input
       buffers
   * - the 11 um below (y 520 to 531 um)
     - 0.13 mW
     - 467 hold cells, 14 clock leaves, 2,043 fill cells

The drop at x = 75 to 90 um reads 5.6 mV up to y = 530 um, 11 mV at
533 um and 19 mV in the top two rows. Away from that band no 20 um strip
of the core reads above 11.5 mV. The rise within a few rows points at the
cell rails and their via stacks up to the M5 straps (10.8 um apart), not
at the mesh above, so the cure is less current per row: run r12 spreads
the input port buffers over 16 rows.

Routing, DRC and LVS
--------------------

These ran on the new M7 to M9 grid for the first time. The routing check
passed all six of its rules (its note: nets with a non-default rule were
held to the LEF's spacing). DRC passed: the deck ran on 173 of the die's
864 windows, and 89,657 markers lie in the 15 rules that stock blocks
break too, which are not judged (r07 had 81,650 in 16 such rules, on the
old grid). LVS passed: the GDS's metal and vias were traced to the cells'
pins, and no device was extracted, since the kit has no LVS deck.

Timing
------

Worst slack in the reports of the run (extracted, 5% derates), the same
as r10's partial run on this layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - func and mbist setup
     - shift setup
     - hold, every mode
   * - SS
     - +36.8 ps
     - +685.9 ps
     - +5.9 ps
   * - TT
     - +157.8 ps
     - +771.5 ps
     - +8.2 ps
   * - FF
     - +206.7 ps
     - +818.8 ps
     - +5.3 ps

What failed or went unchecked
-----------------------------

- Failed: ir, at 2.75% (VDD) and 2.61% (VSS). Fixed in run r12, whose
  IR check passes at 1.94% and 1.73%.
- Mutants passed with the two survivors known since r04, both in the BIST
  controller's RUN arm (``rtl/mbist_ctrl.sv`` line 109). The tap run now
  gives one key-store macro a stuck bit in a reserved field and expects
  that macro's fail bit alone (commit 2c0b092). Sign-off's mutants check
  with that bench catches both, and the draw has no survivor left.
- Not reported at this record: clocks, sdc, constrained, exceptions,
  levels and record. Faults and goals have no entries in the
  configuration.
- DRC ran on 173 of the 864 windows that the command draws, and 89,657
  markers lie in the 15 rules that stock blocks break too.
