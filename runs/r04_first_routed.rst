r04: outline at RTL freeze, first routed layout and first whole sign-off
========================================================================

Commit ba7e92a sets the outline from the measured area and takes the
layout through the clock trees, routing and the GDS merge. The RTL is the
one of r03 (8af9560), now frozen. The sign-off command then ran whole on
the routed DEF and GDS, in every mode.

.. image:: images/r04_routed.png
   :width: 240

Outline
-------

The placed design of the r03 netlist on a trial core measured 132,661
cells with 22,775 um2, 5,900 taps with 172 um2 and 20,269 um2 of macros,
43,217 um2 in all. At 53% that asks for 81,540 um2 of core. We set 2,826
sites by 1,978 rows, 152.604 by 534.06 um (3.50 to 1). Detailed placement
of the new outline then met the clock with ideal clocks (+12.5 ps, flow
mode) where r03 had missed it by 33 ps.

Clock trees
-----------

A first try of the tree stage, not kept, showed two faults::

  Clock net "clk"       Latency 409.0 - 433.8 ps, skew 24.8 ps
  Clock net "clk_lite"  Latency 219.5 - 225.0 ps, skew 5.4 ps
  hold repair:  Found 5161 endpoints with hold violations
                -204.9 ps  u_as_m0.u_ram/wd_in[55]

The two trees are built apart, so the clk_lite tree came out about 200 ps
ahead of the clk tree, although the two clocks are timed together. And
each macro, hung on the input net of its nearest leaf buffer, was clocked
15 to 60 ps late instead of early, because the wire to that net is long.
The hold repair then needed 12,557 cells.

The kept flow delays the clk_lite root with BUFx4 cells until it is within
one cell of clk (five cells, 234 to 400 ps against 404 ps), and gives each
macro a buffer of its own beside its clock pin, fed from a net of the
ungated clk tree picked for an arrival about 40 ps ahead of the registers.
The pick is repeated against the measured arrival. After four passes the
macro clocks stood at 336 to 447 ps against a register mean of 404 ps, so
the loop does not yet settle every macro inside its 20 ps window. No hold
cell sits in front of a macro input in the routed layout.

Hold repair, with the kit's HB delay cells allowed for it alone, put in
11,230 cells after the tree and 5,400 at global route. Most of them
(11,706) end on SI pins: a scan hop from QN to the next flop's SI has
almost no delay, so every hop between two leaves of the tree misses hold
at the fast corner.

Routing
-------

The first detailed route left 56 markers: 8 M4 spacing markers at the
pins next to the shared edge of two stacked macros, and 48 V6 cut-spacing
markers where the power grid put two thin V6 arrays inside a full one. The
macros in a column now stand 1 um apart. In the kept route both kinds are
gone::

  global route: 52 gcell edges exceed the adjusted capacity by 52 tracks;
                all have free tracks
  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 22.6   (router's extraction, both corners)
  worst slack min 6.4

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (old outline, placed)
     - r04 (routed)
   * - Core
     - 134.0 x 469.8 um
     - 152.6 x 534.1 um
   * - Utilization (cells, taps, macros)
     - 68.6%
     - 55.1%
   * - Standard cells, fill aside
     - about 137,000
     - 156,139
   * - SLVT share
     - 3.5%
     - 1.9%
   * - Setup WNS
     - -33.0 ps (ideal clocks)
     - +22.6 ps (router's extraction)
   * - Hold WNS
     - not measured
     - +6.4 ps (router's extraction)
   * - Router markers
     - not routed
     - 0
   * - Wire
     - not routed
     - 1,689 mm on M2 to M7

Project checks on the routed netlist and layout
-----------------------------------------------

``make scan-shift xreset mbist-gate`` on ``build/flow/8_route.v`` (tap,
fill and decap cells left out of the simulation copy)::

  chain lengths: 2089 to 2090 flops, longest 0.05% above shortest
  16 passed, 0 failed            (scan shift)
  22 passed, 0 failed            (four-state reset, RTL and netlist)
  45 passed, 0 failed            (March C- through the TAP, clean and two
                                  injected faults, each failing its own macro)

The layout check on ``build/flow/8_route.odb``::

  PASS utilization: 55.1% of 81500 um2
  PASS slvt_share: 1.9% of 156139 cells on SLVT (LVT 6349, RVT 146790)
  PASS macros: 14 macros
  PASS keep_outs: 0 cells in the macro halos
  PASS pins: 2416 ports, supply pins aside
  PASS routing_layers: signals M1 to M7, 157307 nets routed up to M7
  PASS scan_chains: 16 chains of 2089 to 2090 flops

The first reading of the chains failed, because setup repair splits some
scan hops with inverter pairs and the chain's last QN net also feeds
functional AND gates. The trace now follows inverters and takes only the
gate that reaches ``scan_out``.

Sign-off
--------

The whole command (``signoff run signoff/talc_fcap.toml -j 4``) ran on the
routed DEF and GDS of ba7e92a for 3 hours 28 minutes and was then killed by
the kernel for lack of memory, while the timing sessions of the mbist mode,
the IR run and the router check were still going. Timing, sign-off runs of
later layouts and a CI run shared the machine at the time, so the run had
less than the 36 GB that a design of this size needs. The checks that had
reported by then::

  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  rtl          5 of 6 items passed
          fail registers: 1044 of 33555 registers' next states differ from
          the RTL: u_egress.g_slot[0].u_slot.window[0], ...
  PASS  lvs          7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  macros       11 of 11 items passed
  PASS  drc          3 of 3 items passed
          note: 87527 markers lie in 16 rules that stock blocks break too
  PASS  mutants      2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  power        5 of 5 items passed

Not reported, so not judged on this layout: ``routing``, ``ir``, ``slack``,
``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``,
``corners``, ``parasitics``, ``levels``, ``goals``, ``faults`` and
``record``. The timing sessions of the func and shift modes had finished
and written their reports, which give these worst slacks (extracted, 5%
derates)::

  func/SS   setup +28.7 ps   hold  +2.5 ps   19 pins over the slew limit
  func/TT   setup +142 ps    hold  -7.1 ps
  func/FF   setup +200 ps    hold -10.5 ps   hdr_in_tuser[341] to u_hdr_rx.g_entry[1].user_q[341]
  shift/SS  setup +671 ps    hold  -4.5 ps   19 pins over the slew limit
  shift/TT  setup +760 ps    hold -13.9 ps
  shift/FF  setup +809 ps    hold -13.6 ps

The router check had written three of its strips, with 13, 174 and 89
markers (end-of-line keep-out on M3 above all, then metal spacing, corner
spacing and end-of-line spacing). The flow's router counts none of them,
also when it is asked to check the finished route alone, so the rule set
that it applies differs from the checker's.

The power run's instance table sums to 52.7 mW of standard-cell power at
the typical corner (28.3 mW internal, 24.3 mW switching, 0.07 mW leakage);
the configuration adds the macros' 26 mW.

Causes and what followed
------------------------

- The register check: synthesis re-encodes the shifter's four copies of
  the registered shift amount (bit 6 of each copy has no partner), so those
  registers and slot 0's window, which they select, have no one-to-one
  partner. The equivalence check proves the netlist equal at the outputs.
  Commit 88e9d4e lists them under ``[[retimed]]``; ``signoff run --only
  rtl`` then passed, 7 of 7 items.
- Hold at the fast and typical corners: the flow kept 5 ps of hold in
  hand, and sign-off's extraction reads up to 15 ps worse on input ports
  behind clock gates and on scan hops. Run r05 raises the margin.
- Slew: the pins over the limit lie on the test_mode nets, which case
  analysis holds constant in every mode. Run r06 lets repair see them.
- Router markers and the IR drop stay open.
