r06: AXI4-Lite port on clk_lite in shift, repair of the test_mode nets
======================================================================

Commit 04cc2dd answers the two timing misses that r05 left.

- Shift hold missed on the AXI4-Lite inputs (``s_axil_wdata[1]`` to
  ``u_csr.w_tail_data[1]``, -8.9 ps at FF), because the shift constraints
  timed that port against the clk tree's mean arrival while its registers
  are on clk_lite. The port now keeps clk_lite in shift, as in the other
  modes, and the flow, which times it the same way, repairs it.
- The pins over the slew limit lay on the test_mode nets, which case
  analysis holds constant in every mode, so repair never judged them. The
  route stage's electrical repair now lifts that case analysis.

The layout was built again from synthesis in a second build folder, and
only the timing group of the sign-off command was run on it (``signoff
run ... --only timing``), not the whole command.

Result
------

Worst slack in the reports that the timing sessions of the sign-off run
wrote (extracted, 5% derates). The group then reported::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed

Its checks clocks, sdc, constrained and exceptions had not reported when
this record was written.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS r05
     - Setup WNS r06
     - Hold WNS r05
     - Hold WNS r06
     - Pins over the slew limit r06
   * - func SS
     - +28.4 ps
     - +54.3 ps
     - +14.8 ps
     - +13.1 ps
     - 0 (24 in r05)
   * - func TT
     - +149 ps
     - +160 ps
     - +14.6 ps
     - +13.6 ps
     - 0
   * - func FF
     - +202 ps
     - +214 ps
     - +8.4 ps
     - +7.1 ps
     - 0
   * - shift SS
     - +669 ps
     - +678 ps
     - +2.2 ps
     - +13.1 ps
     - 0 (24 in r05)
   * - shift TT
     - +759 ps
     - +762 ps
     - -4.6 ps
     - +13.6 ps
     - 0
   * - shift FF
     - +808 ps
     - +810 ps
     - -8.9 ps
     - +7.1 ps
     - 0
   * - mbist SS
     - not read
     - +54.3 ps
     - not read
     - +13.1 ps
     - 0
   * - mbist TT
     - not read
     - +160 ps
     - not read
     - +13.6 ps
     - 0

The flow itself::

  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 25.3   (router's extraction, both corners)
  worst slack min 14.9

The project's checks on this layout and its routed netlist::

  PASS utilization: 55.5% of 81500 um2
  PASS slvt_share: 1.6% of 161805 cells on SLVT (LVT 6122, RVT 153147), 225620 fill and decap cells aside
  PASS macros, keep_outs, pins, routing_layers
  PASS scan_chains: 16 chains of 2089 to 2090 flops
  scan shift 16 passed, four-state reset 22 passed, MBIST 45 passed

Not run on this layout, or not awaited: the timing group's checks clocks,
sdc, constrained and exceptions, the router check, IR drop, DRC, LVS, power and the
other groups of the whole command.
