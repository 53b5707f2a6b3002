r07: the first whole sign-off run
=================================

Run r07 is the whole sign-off command, ``signoff run
signoff/talc_fcap.toml -j 4 --record``, on the layout of r06 (flow of
commit 04cc2dd, rebuilt unchanged at commit 3dfe421). The routing ECO trial
described below, and later the layout runs and partial sign-off runs of
r08 to r10 and a CI run, shared the machine with it in build folders of
their own. Memory in use peaked at 42.7 GB of 47. When this record was
written the run had gone for four hours and reported 23 checks, and three as not applicable; its
checks clocks, sdc, constrained, exceptions, levels and record were still
running in the port audits of the timing sessions (func SS about half
through its 2,320 ports after three hours).

Result
------

The summary lines so far (times left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    12 of 12 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        17 of 17 items passed
  PASS  power        5 of 5 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  FAIL  ir           0 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  routing      6 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed

Power and IR drop
-----------------

The power check passed. The instance table of the workload run sums to
52.9 mW of standard cells, and the macros add 26.0 mW at the figures of
the specification (2.0 mW for each 256x128, 1.5 mW for each 64x256), so
the IR check fed 78.8 mW into each rail.

The IR check failed on both rails::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.9219 % (at most 2.4), 41.5 mV at u_ks_w0_m0.u_ram (9.44, 492)
          fail drop/VSS: 8.7271 % (at most 2.4), 61.1 mV at u_as_m0.u_ram (9.44, 141.408)

Sign-off extracts M8 and M9 at 0.4 ohm a square. The grid had one 1.6 um
strap pair under each bump row (M8) and column (M9), so a bump's current
ran up to 50 um along a strap of about 12.5 ohm before it spread. A map of
the drop in 25 um squares read 13 to 30 mV over most of the core and up to
47 mV along the south edge, 40 um beyond the last bump row. The cure is in
run r08.

Routing
-------

The routing check passed all its rules. Its only failure was the pending
row of r04, which no longer matched anything::

  FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row talc_fcap:routing: remove the row

The row is removed. The check ran the router's rule check in six strips
at each of two grid sizes and wrote markers in each strip (389 and 87 in
all), but none of them made a rule fail.

Before the run had reached its routing check, a routing ECO was tried on
the r06 layout, to clear the markers that r04's strips had shown. The
layout's own router reports the kit's end-of-line and corner rules as held
and counts no marker, so OpenROAD's detailed router was given the routed
DEF and the layout's own global-route guides. Its pin access took 36
minutes at eight threads. It then assigned tracks to all 1.7 million
guide segments, as for a new route, and had reached 15.7 GB in its first
pass when the trial was stopped. Its log ended with DRT-1231 (no access
point on a scan flop's ``SE`` pin). The trial is not part of the flow.

Timing
------

The timing group repeated r06's figures (same layout). Worst slack in the
reports of the run:

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift hold
     - mbist setup
   * - SS
     - +54.3 ps
     - +13.1 ps
     - +13.1 ps
     - +54.3 ps
   * - TT
     - +160.4 ps
     - +13.6 ps
     - +13.6 ps
     - +160.4 ps
   * - FF
     - +214.0 ps
     - +7.1 ps
     - +7.1 ps
     - +214.0 ps

What failed or went unchecked
-----------------------------

- Failed: ir (fixed by the new grid of runs r08 and r09), and routing,
  on its stale pending row only (row removed).
- Mutants passed with the two survivors known since r04, both in
  ``rtl/mbist_ctrl.sv`` line 109, the RUN arm (one inverts the value given
  to ``clear_q``, the other never takes the arm in the logic of
  ``check_q``). No bench run yet tells them apart: they need a test that
  checks the BIST result after a run whose RUN state was entered.
- Not reported at this record: clocks, sdc, constrained, exceptions,
  levels and record. Faults and goals have no entries in the
  configuration.
- DRC ran on 173 of the 864 windows that the command draws, and 81,650
  markers lie in the 16 rules that stock blocks break too.
- Coverage and bench passed. Their figures are those of r04 (same RTL and
  bench).
