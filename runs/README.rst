Runs
====

One row for each run that decided something. Timing is at the SS corner
with 5% derates and 28 ps setup uncertainty; before the clock tree it uses
ideal clocks and placement parasitics. Area is standard cells without the
macros (20,269 um2). Each row's record gives the cause, the fix and the
figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - 1e07051
     - detailed placement
     - -52.0
     - -3,379 (func)
     - +26.4
     - 0
     - not routed
     - 18,250
     - 112,869 synthesized
     - `r01_first_full_rtl.rst <r01_first_full_rtl.rst>`_
   * - r02
     - a4745a9
     - detailed placement
     - -98.0
     - -1,276 (flow)
     - not measured
     - 0
     - not routed
     - 18,400
     - 114,566 synthesized
     - `r02_front_end_timing.rst <r02_front_end_timing.rst>`_
   * - r03
     - 8af9560
     - detailed placement
     - -33.0
     - -40.5 (flow)
     - not measured
     - 0
     - not routed
     - 19,170
     - 117,341 synthesized
     - `r03_back_end_pipeline.rst <r03_back_end_pipeline.rst>`_
