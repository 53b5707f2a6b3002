r23: release candidate run from a clean clone
=============================================

Run r23 is the release procedure on the layout of r15 with the ECO stage:
a clean clone of main, an empty build folder, ``make signoff`` with the
sign-off command's ``--release`` option, then ``make handoff``. It did
not reach a verdict. The command was stopped 1 hour 6 minutes in, with 13
checks passed and none failed, because its four port audits (3 h 16 min
to 3 h 37 min each in run r13) could not end within the session, and
because main's flow had by then taken the hold repair of run r19, so that
the release layout would change.

First attempt, commit 673e409
-----------------------------

The first clone was of commit 673e409, with ``SIGNOFF_ARGS="--release
--record"``. The flow built synthesis, the layout, the ECO stage and the
GDS in 25 minutes, and the command stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, within 2%, and
``--record`` writes that file, so the two cannot go together. The record
then held the figures of run r13. On the new layout only the cell area
had moved by more than 2% (23,786.1 against 24,737.8 um2): setup slack had
moved by 3.3 ps (the bound is 2% of the period, 18.9 ps) and hold by
0.3 ps, in a ``--only placement,size,slack,power,routing`` run whose
placement, size, slack and power checks passed. Its routing check was
stopped after 50 minutes, so the run wrote no report and no record, and
its power figure was not compared with the record's. The
cell area was then recorded with ``--only placement --record`` and
committed (2116ff8).

The own checks of ``make signoff`` ran after the command's error, on the
final netlist and layout of this build:

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

``make handoff`` then built every hand-off view, the STIL and the SVF
(run r20 checks them).

Second attempt, commit 2116ff8
------------------------------

A clean clone of 2116ff8 with ``SIGNOFF_ARGS=--release`` rebuilt the same
layout: its ``9_eco.def`` equals the first attempt's to the byte. The
command started at 15:12 and was stopped at 16:18. Its summary lines up to
then:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 97 s
   PASS  size         2 of 2 items passed, 121 s
   PASS  structure    7 of 7 items passed, 183 s
   PASS  placement    4 of 4 items passed, 312 s
   PASS  bench        17 of 17 items passed, 475 s
   PASS  coverage     3 of 3 items passed, 553 s
   PASS  grid         7 of 7 items passed, 597 s
   PASS  crossings    12 of 12 items passed, 811 s
   PASS  equiv        6 of 6 items passed, 1498 s
   PASS  macros       11 of 11 items passed, 2822 s
   PASS  lvs          7 of 7 items passed, 3302 s
   PASS  gatesim      24 of 24 items passed, 3525 s

For 24 minutes of it, a ``--only clocks,sdc,constrained,exceptions`` run
on a copy of the same build shared the machine. It was stopped before its
audits began, when free memory fell to 8 GB.

Not reached
-----------

The checks slack, electrical, corners, parasitics, power, ir, drc,
routing, rtl, mutants, faults (with the release faults), goals, record,
levels and the four port audits did not report. No verdict was given, so
this layout is not signed off as a release. The release run must start
first in a session, since the port audits alone take most of four hours
after the command's first hour.
