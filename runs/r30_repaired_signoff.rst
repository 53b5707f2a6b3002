r30: whole sign-off of the repaired layout, second try
======================================================

Run r30 tries again for the verdict that run r29 did not reach. It is
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 4689f8d
with an empty build folder.
Commit 4689f8d has the RTL, constraints, flow and settings of run r29's
commit 622bb30 and adds only documents and records. The run found a fault
in the project's own reset-paths check, which was fixed in commit 67f0f4f
(below). It had no verdict when this record was written.

Same layout as r29
------------------

The flow repeats exactly at its fixed thread counts. Synthesis gives the
same 119,099 cells, the ECO stage prints the same table as in r29, and
the final DEF and netlist carry the same SHA-256 as r29's in
``9_eco.log`` (``47edec7b...`` and ``9d78a0d8...``). The GDS differs only
by its time stamp. The census is unchanged (144,811 placed, 3,115 hold
delay cells, 34,402 registers).

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       28.0        0.0      23.1        0.0      0      0
   shift  slow      763.4        0.0      20.9        0.0      0      0
   mbist  slow       28.0        0.0      23.1        0.0      0      0
   func   fast      194.0        0.0       1.6        0.0      0      0
   shift  fast      857.8        0.0       1.6        0.0      0      0
   mbist  fast      194.0        0.0       1.6        0.0      0      0
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted

Sign-off
--------

The command's summary lines 3 h 35 min after its start. Every check that
had finished passed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 137 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  crossings    12 of 12 items passed, 884 s
   PASS  bench        17 of 17 items passed, 1112 s
   PASS  coverage     3 of 3 items passed, 1194 s
   PASS  lvs          7 of 7 items passed, 1588 s
   PASS  equiv        6 of 6 items passed, 2018 s
   PASS  rtl          7 of 7 items passed, 2873 s
   PASS  macros       11 of 11 items passed, 3093 s
   PASS  gatesim      24 of 24 items passed, 3449 s
   PASS  power        5 of 5 items passed, 3517 s
   PASS  parasitics   3 of 3 items passed, 3794 s
   PASS  electrical   19 of 19 items passed, 3794 s
   PASS  slack        63 of 63 items passed, 3811 s
   PASS  corners      14 of 14 items passed, 3811 s
   PASS  ir           2 of 2 items passed, 4133 s
   PASS  routing      6 of 6 items passed, 5158 s
   PASS  drc          3 of 3 items passed, 5482 s
   PASS  mutants      2 of 2 items passed, 5565 s

Still running were the port audits at SS, one for each mode, on which the
clocks, sdc, constrained and exceptions checks wait, and after them the
record. Each audit times every port twice, once before the path
exceptions are applied and once after. The first pass took about 1 h 30
min in each mode. The second pass is slower: 2 h 28 min after the audits
started it had reached 591, 425 and 557 of 2,318 ports in ``func``,
``shift`` and ``mbist``, at about 14 ports a minute in each. At that rate
the audits end some 2 h 10 min later, and the whole command takes about
6 h 30 min, against two hours for run r28's layout. Why the pass after
the exceptions costs so much more on this layout was not traced. This
record was written with the run still going, so it has no verdict.

The faults check ran alone, with ``signoff run --only faults`` in a
separate clone of the same commit, and passed: 4 of 4 items, with the
note that the two netlist faults are planted only at a release.

Own checks
----------

An early run of ``make own-checks`` on this build printed::

   PASS  reset-paths  0 passed, 2 failed

On placed and routed netlists the tie cells on the first synchronizer
stage's D and on the stages' set pins carry that stage's name, so the
check found four stages in each synchronizer and failed both. The script
set no exit status, and the summary took a result line with status 0 as a
pass. The check had therefore failed unseen in CI (``make checks``, on the
placed netlist) since it was added; it had been seen to pass only on a
synthesized netlist, which has no tie cells. Commit 67f0f4f counts the
flops alone, exits 1 on any failure, and makes the summary pass a check
only on a result line with no failure. The fixed check passes on this
run's placed and final netlists (17 and 8 endpoints, all listed) and
fails with exit status 1 on the synthesized netlist of commit cf7500a
(2,468 of 2,475 and 727 of 733 endpoints outside the list).

The own checks of commit 67f0f4f on this build's final netlist and
layout:

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed
   PASS  reset-paths  2 passed, 0 failed

   PASS utilization: 54.4% of 81500 um2
   PASS slvt_share: 1.9% of 144811 cells on SLVT (LVT 7205, RVT 134849)
   PASS scan_chains: 16 chains of 2146 to 2147 flops

Hand-off check
--------------

``make handoff-check`` on this build's views fails as on r29's, 0.2 ps
over its own 1.0 ps bound on the ``tck`` group at FF:

.. code-block:: text

   func fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   shift fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   mbist fast tck max: hand-off 9747.3, project 9747.3 and 9747.3, sta 9748.5
   HAND-OFF CHECK FAILED: 3 faults

Every other group agrees within the bound, and the models agree with the
block outside the resets (346.0 ps at SS and 194.9 ps at FF, the known
recovery difference). The cause is in run r29's record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - Layout
     - final DEF ``47edec7b...``
     - the same
   * - Sign-off checks when recorded
     - 23 passed, 3 not applicable, none failed
     - the same 26; faults passed in a run of its own
   * - Own checks
     - not run
     - 5 of 5 with the fixed reset-paths check
   * - Reset-paths check on the placed netlist
     - failed unseen (four stages found)
     - passes, 17 and 8 endpoints
   * - Verdict
     - none
     - none (port audits running)

Not done
--------

- No verdict: the port audits, the four checks that wait on them and the
  record had not finished. ``runs/signoff.csv`` still holds r28's
  figures.
- No release run.
- The hand-off check fails by 0.2 ps on the ``tck`` group at FF.
- The cost of the audits' second pass on this layout was not traced.
- The mutant ``u_csr.main_up_q`` stuck at 1 survives; by our reading it is
  equivalent, which was reasoned, not proved.
