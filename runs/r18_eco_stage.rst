r18: the ECO stage after the route
==================================

The flow now ends in an ECO stage (``flow/eco.tcl``, checkpoint
``9_eco``), which starts from the routed database. It extracts the
parasitics from the routed DEF and times every mode at both corners in
sessions of their own, one mode and corner each, with the same open
extraction and timer that sign-off runs. A mode and corner fails on
negative setup or hold slack, or on a slew or capacitance violation. If
any fails, the stage repairs by sizing and buffering, places only the new
and resized cells while the others are locked, takes the wires off every
net of a changed cell, and routes those nets again. Its database, DEF and
netlist are the final layout, from which the GDS, the hand-off views, the
STIL and SVF and the project's own checks are made.

We time the stage on its own extraction because the router's extraction
and its copy of the port budget procedure differ from sign-off's. In run r15
the route stage reported +14.9 ps of hold, and sign-off later reads
+9.8 ps on the same layout. The stage's figures equal sign-off's.

Release layout
--------------

Run r18 is the ECO stage in the flow of commit 673e409, the release
commit, built from a clean clone (the release run's build, r23). The
routed layout has the timing and the cell census of r15, and a second
clean clone at the release commit 2116ff8 built the same DEF to the byte.

.. code-block:: text

   timing before the ECO (ps), margins setup 0 hold 0
   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       27.5        0.0      31.0        0.0      0      0
   shift  slow      725.2        0.0      31.0        0.0      0      0
   mbist  slow       27.5        0.0      31.0        0.0      0      0
   func   fast      209.4        0.0      10.0        0.0      0      0
   shift  fast      832.3        0.0       9.8        0.0      0      0
   mbist  fast      209.4        0.0      10.0        0.0      0      0
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted
   nothing fails, so the ECO changed nothing: 9_eco is the routed layout as it was

Nothing failed, so the stage changed nothing, and the final layout is the
routed one. The table compares its figures with the route stage's and
with sign-off's slack check on the same layout (``--only`` run of the
record, ``timing/MODE/CORNER``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Route stage, router's extraction
     - ECO stage
     - Sign-off
   * - Setup, func at SS
     - +28.2
     - +27.5
     - +27.5
   * - Setup, shift at SS
     - not reported apart
     - +725.2
     - +725.2
   * - Hold, func at FF
     - +14.9 (all modes)
     - +10.0
     - +10.0
   * - Hold, shift at FF
     - not reported apart
     - +9.8
     - +9.8
   * - Hold, func at SS
     - not reported
     - +31.0
     - +31.0

Sign-off also times the TT corner (setup +153.3 ps, hold +19.3 ps in
func), which the stage does not.

Hold margin ahead of the route
------------------------------

With a stage that repairs on extracted parasitics, the flow's hold margin
before the route could in principle come down. We tried it once, on the
branch ``hold`` (commit 5ffef50): no margin in the hold repair after the
clock tree, and 12 ps in the repair after global routing, against 15 ps at
both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margins 15 and 15 (release)
     - Margins 0 and 12
   * - Hold delay cells (``make census``)
     - 7,791
     - 8,081
   * - Setup, func at SS, ECO stage (ps)
     - +27.5
     - +16.9
   * - Hold, worst at FF, ECO stage (ps)
     - +9.8
     - +8.7
   * - Cells the ECO stage changed
     - 0
     - 0

The lower margins gave more delay cells, not fewer, and 10.6 ps less setup
slack, so the margins stay at 15 ps. The repair logs count fewer
insertions with the lower margins (RSZ-0032: 1,340 after the tree and
2,950 after global routing, against 3,265 and 4,172), which does not agree
with the census, and we have not found why. The trace of the delay cells
by cause is in run r19.

Not done
--------

- On the release layout the repair branch of the stage had nothing to do,
  so this run does not show it at work. It has not been run on a layout
  with a failing mode.
- The stage does not time the TT corner, which sign-off also times.
