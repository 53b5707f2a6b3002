r15: main with the scan order by clock gate
===========================================

Run r15 is the flow of main at commit 665741f, the first build of main
with the scan order of r14 and the ``tdo`` flop cleared by ``trst_n``. It
went from synthesis to the routed layout and the GDS, then through the
project's own checks and the new cell census (``make census``). The
sign-off command's port audits were started on it but did not finish,
because the machine was shut down during them, so this run has no
sign-off timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - Source
   * - Setup WNS, slow corner
     - +28.2 ps
     - the flow's own timing after the route, on its extraction
   * - Hold WNS, fast corner
     - +14.9 ps
     - the same
   * - Router markers
     - 0
     - detailed route
   * - Placed cells, without macros and fill
     - 147,772
     - ``make census``

The census splits the placed cells by kind, each cell in the first class
that takes it:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - logic
     - 79,522
   * - registers (scan flops and lockup latches)
     - 33,487
   * - inverters on a register's output
     - 14,115
   * - clock gates
     - 181
   * - hold delay cells
     - 7,791
   * - port buffers
     - 2,258
   * - clock tree
     - 2,642
   * - tap cells
     - 7,776

The hold delay cells are 7,791, against 8,458 in r14 with the same scan
order. The flow of r15 also has the ``tdo`` change, and we did not trace
the difference cell by cell.

Own checks
----------

``make own-checks`` on the routed netlist and layout:

.. code-block:: text

   PASS  scan-shift  16 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  45 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

The scan shift and BIST checks of this run drove the chains and the TAP
from their own stimulus. From run r21 on they play the STIL and SVF that
are handed off.

Not done
--------

No sign-off figure comes from this run, and its build folder was lost with
the machine, so its logs are not kept beyond the lines above. The layout
that is signed off is the one of the release run, which also has the ECO
stage.
