r03: back-end re-pipelining, CI run from a clean clone
=====================================================

Commit 8af9560 re-pipelines the back end, the cause found in r01 and r02.
Every stage of the slots' window-sum trees now has at most three
full-adder levels (about 170 ps each once placed in this kit), the 16-bit
adds are written as prefix networks, the checksum fold's target word is a
registered one-hot, and the fold takes two two-cycle stages with a window
register of its own. This is the run that ``bash .ci/run`` made from a
fresh clone with an empty HOME.

.. image:: images/r03_placed.png
   :width: 240

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells
     - 114,566
     - 117,341
   * - Registers
     - 30,464
     - 33,484
   * - Setup WNS, flow mode
     - -98.0 ps
     - -33.0 ps
   * - Setup TNS, flow mode
     - -1,276 ps
     - -40.5 ps
   * - Hit latency
     - 18 cycles
     - 20 cycles
   * - Scan chains
     - 1,900 to 1,901 flops
     - 2,089 to 2,090 flops
   * - Equivalence, placed netlist against the RTL
     - equivalent
     - equivalent

From the placement's timing report (SS, ideal clocks)::

  u_hb_m3.u_ram/wd_in[246] (fakeram7_64x256)  865.00  898.02  -33.02 (VIOLATED)
  u_hb_m2.u_ram/wd_in[102] (fakeram7_64x256)  865.00  871.78   -6.78 (VIOLATED)
  u_hb_m2.u_ram/wd_in[63] (fakeram7_64x256)   865.00  865.72   -0.72 (VIOLATED)

Diagnosis
---------

The placed trial netlist is now within 5% of the period (-33 ps against
-47 ps). The three failing endpoints are header-buffer write data, which
crosses from the ingress registers in the key-store band to the buffer
macros' pins at the strip's edges. The back-end stages have between +5
and +33 ps in the helper runs of this change, and placement slack moves
by up to 100 ps between netlists, because the flow does no timing repair
before the clock tree. Those stages are the first candidates for repair
after the tree.

The checksum fold now ends four cycles after the last slot, so the hit
path grew by two cycles, still within the limit of 24. The second fold
stage holds its own 1,024-bit window, which is most of the 3,020 new
registers, because a register may hold a packet for at most two cycles at
the full rate.

Not checked in this run: clock tree, hold, routing and the sign-off checks
that need a routed layout.
