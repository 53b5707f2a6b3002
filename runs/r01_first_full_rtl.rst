r01: first synthesis and placement of the full RTL
==================================================

The whole block at ``REWRITE_SLOTS`` = 4, synthesized at the slow corner and
placed on the plan's outline (core 134.0 x 469.8 um), with scan flops
swapped in after the floorplan and 16 chains stitched by location after
global placement. Commit 1e07051; the flow's own logs are not committed.

.. image:: images/r01_placed.png
   :width: 240

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 112,869 (30,084 registers)
   * - Standard-cell area
     - 18,250 um2 (plan 13,000)
   * - Placed cells by kind
     - logic 63,544, flops 30,084, inverters 26,446, buffers 7,042,
       ties 269, clock gates 178, lockup latches 6, taps 5,900
   * - Utilization
     - 66.7% of the core (plan 53%)
   * - Setup WNS / TNS, func
     - -52.0 ps / -3,379 ps
   * - Hold WNS
     - +26.4 ps (no tree yet)
   * - Global route
     - 0 overflow, 31.6% of tracks, 12.3% of the die above what detailed
       routing can fill (tightest 122%)
   * - Scan
     - 16 chains of 1,876 to 1,877 flops, 6 lockup latches
   * - SLVT share
     - 3.5%
   * - Equivalence, placed netlist against the RTL
     - equivalent (scan_en held at 0)

From the synthesis log::

  Note: [FLOW-040] 112869 cells, 30084 of them registers, area 38082.9; the clock of 943 ps is missed by 26 ps, by an estimate of the layout
  Note: [FLOW-046] the latest path runs from u_rst_main.stages[1]$_DFF_PN0_/QN to fill_ready

From the placement's timing report (SS, ideal clocks)::

  u_egress.g_slot[1].u_slot.partial[6]$_DFF_P_/D   863.0  915.1  -52.0 (VIOLATED)
  u_egress.u_csum.fold_base[1][20]$_DFF_P_/D       864.6  915.3  -50.7 (VIOLATED)
  u_miss_tracker.fill_match$_SDFFE_PP0P_/D         886.8  927.4  -40.6 (VIOLATED)
  u_flow_lookup.ev_expired$_SDFF_PP0_/D            885.5  922.5  -37.0 (VIOLATED)

Diagnosis
---------

- Size. The block is about twice the planned size. Per unit: miss tracker
  19,000 cells, completion ring 10,000, shifter 10,000, each rewrite slot
  about 8,000, checksum fold 7,000, egress 6,400, the 14 wrappers with
  their BIST compare and test registers about 10,000. A quarter of the
  cells are inverters: ASAP7's scan flops have only a QN output, and
  synthesis keeps every register at the RTL's polarity so that equivalence
  is checked register by register. The window sums of the rewrite slots
  take about 5,500 full adders.
- Slot count. At three slots the block would still have about 105,000
  cells, far from 50,000, and the peak workload of the requirements is
  defined with four-slot actions. ``REWRITE_SLOTS`` stays at 4, and the
  planned size is corrected to the measured one.
- Utilization. With 18,250 um2 of cells the plan's outline is 66.7% full.
  At 53% the core is about 82,000 um2 (about 153 x 536 um at 3.5:1). The
  outline is set again at RTL freeze; until then the miss stands in
  signoff/pending.
- Timing. The failing endpoints are the whole-window sum trees of the
  slots (nine or ten chained full adders in one stage), the checksum
  target select, and the key compares after the key-store read, where
  synthesis built the age-against-lease compare as a ripple chain. The
  reset that gates the ready outputs also drives every synchronous reset,
  so its path to ``fill_ready`` crosses the whole reset tree.

Fix
---

- Re-pipeline the sum trees and pre-decode the checksum target.
- Shorten the age compare and the fill key compare.
- Give the port gates their own reset synchronizer.

Not checked in this run: clock tree, routing, hold repair, power and IR
drop, and every sign-off check that needs a routed layout.
