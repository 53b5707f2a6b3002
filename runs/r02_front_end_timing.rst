r02: front-end timing fixes, CI run from a clean clone
=====================================================

The same flow as r01 on commit a4745a9, which carries the front end's
timing fixes (a registered compare key in the miss tracker, shallow
age-against-lease compare, valid and MRU bits sampled a cycle ahead, and
a reset synchronizer of its own for the port gates), the fill-install
cancel on a flush or epoch advance, and the new checksum and miss tests.
This is the run that ``bash .ci/run`` made from a fresh clone with an
empty HOME: 17 minutes, "5 passed, 0 failed".

.. image:: images/r02_placed.png
   :width: 240

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Synthesized cells
     - 112,869
     - 114,566
   * - Registers
     - 30,084
     - 30,464
   * - Setup WNS, flow mode
     - -52.0 ps
     - -98.0 ps
   * - Setup TNS, flow mode
     - -1,292 ps
     - -1,276 ps
   * - Front-end endpoints of r01 (fill_match, ev_expired, done_hit,
       fill_way, match)
     - -41 to -29 ps
     - all met
   * - Scan chains
     - 1,876 to 1,877 flops
     - 1,900 to 1,901 flops
   * - Utilization
     - 66.7%
     - 66.8%
   * - Mutants (all / control)
     - 26 of 30 / 17 of 20 (bench before the new tests)
     - 28 of 30 / 18 of 20

From the placement's timing report::

  u_egress.u_csum.fold_partial[7]$_DFF_P_/D   876.71  974.71  -98.01 (VIOLATED)
  u_egress.u_csum.fold_partial[15]$_DFF_P_/D  862.21  952.67  -90.46 (VIOLATED)
  u_egress.g_slot[3].u_slot.partial[42]$_DFF_P_/D  862.71  906.89  -44.18 (VIOLATED)

From the sign-off command's run in CI::

  PASS  bench        17 of 17 items passed, 417 s
  PASS  mutants      2 of 2 items passed, 842 s

Diagnosis
---------

The front-end paths of r01 are met. The worst paths are now all in the
back end: the checksum fold's target select and the window-sum trees of
the slots, which r01 already showed. Synthesis now estimates the clock as
met with 4 ps to spare, but placement adds about 100 ps on the fold's
64-to-1 word select, whose select nets fan out across the egress band.

The surviving mutants are the BIST compare's RUN arm in ``mbist_ctrl``
(two control mutants), which a port-level test with fault-free macro
models cannot see, a constant in the egress buffer's target select, and
the SENT term of the miss tracker's pending flag.

Fix
---

The back end's sum trees and fold select are being re-pipelined (one more
register level in the sum tree, a pre-decoded target). Until that lands the
trial netlist misses the 5% target (-47 ps) by 51 ps.
