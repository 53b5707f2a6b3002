r19: hold delay cells by cause
==============================

The routed layout of main's release (commit 673e409, with the ECO stage)
holds 7,791 hold cells by ``make census``, about one for every four
registers. Run r19 traces them to the ends that they serve, finds why each
large class has a short early path against its capture clock, and tries
fixes at those causes on the branch ``hold``. Tries 1 and 2 were merged
onto main after the release candidate's run r23 had started, so r23 judges
the layout before them. The last section says what was taken.

Every try rebuilds from the changed stage with ``make eco PNR_THREADS=4``.
Its figures are the ECO stage's own table (extraction and timing with
sign-off's open timer, one session a mode and corner, margins 0), the cell
census, and the trace ``make hold_classes`` on the ECO stage's checkpoint
and SPEF. The trace times the func mode at the fast corner only.

How the trace counts
--------------------

Each delay cell is followed through further delay cells and buffers to the
pins that it feeds, and counts once, for the pin whose early path has the
least slack. The class comes from that path's start and end, and from the
first clock gate above each register. "Without" is the pin's slack less
the delay of the delay cells on its path, and a pin is "missed" where that
is below 0. A port buffer that repair sized to a delay cell (346 of them in
the baseline) counts as a delay cell, both in the census and in the trace,
and its whole delay counts as padding, so the missed pins of the input
port class are an upper bound. The stage that placed a cell is found by its
name in the clock tree stage's checkpoint.

The trace now also writes each cell's class (``func_cells.tsv``) and the
split by stage (``func_stages.txt``). ``make hold_paths`` times a list of
ends in one layout, with a SPEF or with a stage's own estimate, with one
corner loaded or both, and gives the slack, the padding, the launch and
capture clock latencies, the common path credit, the hold time and the
data path. With a stage's estimate it reads the repair hook as the stages
do. The stage figures below come from it, on one in four of the
baseline's traced ends (1,412 ends), in these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Layout
     - Wires
     - Corners
   * - sign-off
     - release ``9_eco.odb``
     - the ECO stage's SPEF
     - fast, and both
   * - clock tree stage
     - release ``7_cts.odb``
     - placement estimate
     - both, and fast
   * - route stage before its repair
     - release ``7_cts.odb``
     - global routes and their estimate
     - both

Causes in the baseline
----------------------

The baseline's classes, with the cells split by the stage that placed them
(medians in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Clock tree stage
     - Route stage
     - Pins
     - Slack
     - Padding
     - Without
     - Missed
   * - D pin, two clock gates
     - 3,525
     - 1,027
     - 2,498
     - 2,478
     - 32.4
     - 15.6
     - 13.6
     - 47
   * - D pin, from an input port
     - 2,130
     - 1,036
     - 1,094
     - 1,915
     - 33.4
     - 42.0
     - -11.0
     - 1,561
   * - macro input
     - 612
     - 476
     - 136
     - 588
     - 47.3
     - 46.9
     - 0.9
     - 281
   * - scan hops (one gate, two gates, ungated)
     - 904
     - 555
     - 349
     - 718
     - 26 to 30
     - 17 to 23
     - 4 to 10
     - 64
   * - D pin, clk_lite to clk
     - 86
     - 25
     - 61
     - 60
     - 82.1
     - 87.0
     - -6.5
     - 32
   * - all classes
     - 7,344
     - 3,160
     - 4,184
     -
     -
     -
     -
     -

D pins between two gates' branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of these cells come from the route stage's repair, and the ends that
it padded met its 15 ps margin before it started:

.. list-table::
   :header-rows: 1

   * - Two-gate D pins padded at the route stage (534 in the sample)
     - p10
     - Median
     - p90
   * - Slack on the global routes, before the route stage's repair
     - 12.4
     - 18.8
     - 22.3
   * - Slack at sign-off without the route stage's cells
     - 13.6
     - 18.7
     - 24.5
   * - Slack at sign-off with them
     - 27.9
     - 33.5
     - 40.8

The global-route estimate was right for these paths. It read both clocks
late (launch +22.4 ps, capture +27.5 ps against sign-off), but the two
nearly cancel, and the slack without the cells came out 1.0 ps worse than
sign-off's in the median (p10 -5.0, p90 +4.1). The several-corner session
changes nothing here: with the sign-off SPEF, both corners loaded read
every end exactly as the fast corner alone, and so did the placement
estimate for register-to-register ends. What remains at sign-off is real:

.. code-block:: text

   u_egress.u_fetch.u_meta_gate.u_icg/GCLK     179.9   launch branch, one buffer below the gate
   u_egress.u_fetch.fetch_meta[43]/CLK         199.3
   u_egress.u_shifter.u_capture_gate.u_icg/GCLK 177.1  capture branch, two buffers below the gate
   u_egress.u_shifter.capture_meta[43]/CLK     250.8
                  8.0  258.8   clock uncertainty
                 -6.5  252.3   clock reconvergence pessimism
                  4.7  257.0   library hold time
                       278.3   data arrival time (14.8 ps of it in hold18684)
                        21.3   slack (MET)

In the median of the sample the launch clock comes at 206.6 ps and the
capture clock at 245.1 ps. The 5% derates on about 225 ps of latency cost
22 ps, of which the common path credit gives back 14.9 ps, so the branches
below the gates cost about 8 ps and the capture branch is 16 ps later than
the launch branch at the fast corner. With 4.3 ps of hold time and 8 ps of
uncertainty the ends still meet by 13.9 ps without their cells. The cause
of the class is the repair itself. It padded ends that stood above its
margin, kept a reserve of its own, and aimed past the margin, so each end
took one cell of about 15 ps and ended near 33 ps.

Input ports
~~~~~~~~~~~

Two ports make up the class: ``fill_data`` (1,052 pins) and
``hdr_in_tuser`` (705). Their registers sit behind five gates: the two
header entry gates ``u_hdr_rx.g_entry[*].u_entry_gate`` (694 pins), the
two fill entry gates ``u_miss_tracker.g_fill_entry[*].u_entry_gate`` (666)
and ``u_compare_gate`` (345, which meets without cells in the median). The
port budget counts the minimum input delay of 0 from the reference
register's early clock, and no common path credit comes back between that
clock and the capture register's late one:

.. code-block:: text

   u_egress.g_slot[0].u_slot.g_later.later_ops[20]/CLK   206.6   reference register
                  0.0  206.6 v input external delay
   hdr_in_tuser[0] (in)                                   207.4
   hold19029/Y (HB3xp67)  29.6, hold19030/Y (HB2xp67)  21.8, input848/Y (HB2xp67)  29.3
                       288.8   data arrival time
   u_hdr_rx.g_entry[0].user_q[0]/CLK                      243.8   capture register
                  8.0  251.8   clock uncertainty
                  0.0  251.8   clock reconvergence pessimism
                       36.6   slack (MET)

The capture register's clock comes 37 ps after the reference's, 22 ps of
it the derates over the whole tree and the rest the header gates' branches,
which are three buffers deep below the gate. The wire from the port adds
only a few ps, so placing the registers nearer the ports cannot remove the
need, and the tree balances them to the same latency wherever they stand.
Only an earlier clock for their gates can, which was try 3. The flow also
judged these ends worse than sign-off in two ways: with both corners
loaded, the placement estimate read them 8.7 ps worse than with the fast
corner alone (the port budget takes its reference register from both
corners), and the global routes read them 2.9 ps worse in the median but
up to 14 ps worse at p10. Both stages then aimed past their margin, so the
class ended with 33.4 ps of slack in the median.

Macro inputs
~~~~~~~~~~~~

Nearly all of these ends (400 of 428 in try 1) are the write data of the
macros ``u_as_m*`` from the ``u_csr`` stage registers on ``clk_lite``. They
carry the 28 ps of hold uncertainty between the two clocks and the macros'
50 ps hold time. The global-route estimate read them 11.2 ps worse than
sign-off, since it put the macro clock pins 25 ps late against 11 ps at the
launch registers. The delay cells drive the long wires to the macros' pins
on their west edge, and there a single ``HB1xp67`` took 34 to 52 ps:

.. code-block:: text

   u_csr.g_stage[13].stage_q[6]/CLK                 208.9   clk_lite
   rebuffer15743/Y (HB1xp67)   34.1
   hold22047/Y (HB1xp67)       51.5
   u_as_m3.u_ram/wd_in[38]                         369.0   data arrival time
   u_as_m3.u_ram/clk                               214.8   clk
                 28.0  242.8   inter-clock uncertainty
                 50.0  292.8   library hold time
                       76.2   slack (MET)

Scan hops and clk_lite to clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hops within one gate and between two gates follow the two-gate D pins: the
estimate was right within 2 ps in the median, and the ends met without
their cells (18 missed of 534 hops). Ungated hops and the ``clk_lite`` to
``clk`` D pins need part of their padding, for the clocks' uncertainty.

The estimates against extraction
--------------------------------

Without extraction rules, the router estimates wires by the platform's
values, and on the global routes that reads the clock tree 22 to 31 ps
later than extraction at the fast corner. With the kit's extraction rules
read for the estimates, the same layout came within 3 ps:

.. list-table::
   :header-rows: 1

   * - Estimate minus sign-off, median (ps)
     - Launch clock
     - Capture clock
     - Slack without cells
   * - Global routes, two-gate D pins
     - +22.4
     - +27.5
     - -1.0
   * - Global routes with the rules, two-gate D pins
     - -2.9
     - -3.0
     - +1.4
   * - Global routes, macro inputs
     - +11.1
     - +25.2
     - -11.2
   * - Global routes with the rules, macro inputs
     - -1.2
     - -3.8
     - +5.0
   * - Global routes, input ports (launch at the reference register)
     - +27.5
     - +32.1
     - -2.9
   * - Global routes with the rules, input ports
     - -1.2
     - -0.9
     - +0.9

On the ends that the route stage did not pad, the estimate with the rules
read slack at most 11.0 ps better than sign-off (7.1 ps at 1% of them),
against 10.7 ps without them, so the route stage keeps its margin of 12 ps.

Tries
-----

Try 1, repair's own over-fixing
  The repair hook (``tools/repair.tcl``) gives the hold repair of both
  stages the options that pad an end under the margin up to it and no
  further, and leave ends that meet the margin as they are. The margins
  stay those of the branch, 0 ps behind the clock tree and 12 ps on the
  global routes. In its first run the route stage's hold repair sized the
  ``hdr_in_tvalid`` port buffer to a delay cell on the path to a clock
  gate's enable and took setup to +3.1 ps on the global routes, because
  hold repair kept setup only above 0, and the ECO stage read +14.7 ps.
  Hold repair now keeps the setup margin of 10 ps at both stages (run 1b).
  Setup then stood at +16.3 ps on a path from ``miss_req_ready`` through a
  delay cell that the route stage had put in for the port's hold
  (``hold20437``, HB3xp67, 91.1 ps at the slow corner), which the global
  routes had read at +11.5 ps.

Try 2, estimates that follow extraction
  The hook also has the stages' estimates go by the kit's extraction rules.
  In its first run the route stage read the constraints again after its
  slew repair, which reads the platform's wire values and ends the rules,
  so its repairs ran on a mix of both estimates and the route stage closed
  on hold at -15.3 ps on its own estimate. That run was stopped before the
  ECO stage ended. Both stages now read the hook behind the constraints,
  and the route stage estimates its nets anew behind it.

Try 3, an earlier clock for the header entry gates
  The two header entry gates hang on a net of the ungated tree about
  ``early_gate_lead`` (30 ps at the slow corner) ahead of their own clock,
  picked like the macros' early taps. In try 2 their enables had 81.7 and
  83.4 ps of setup at the slow corner, the registers behind them 143.8 ps
  in and 135.7 ps out, while the fill entry gates' enables stood at 33.7
  and 42.8 ps and stay where they are.

Results
-------

All tries met the limits: setup stayed above +10 ps at the slow corner and
hold above 0 in every mode at both corners, with no total negative slack
and no slew or load over its limit. The router left no markers after
detailed routing in any try, and its global routes had 25 to 47 edges over
the adjusted capacity, all with free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells (census)
     - Delay cells (trace)
     - Placed cells (census)
     - Cell area before fill (um2)
   * - Baseline (673e409)
     - 7,791
     - 7,344
     - not measured here
     - 23,786.1
   * - Attempt 1 (5ffef50)
     - 8,081
     - 7,820
     - 148,116
     - 23,766.5
   * - Try 1a
     - 3,575
     - 3,252
     - 143,760
     - 23,520.7
   * - Try 1b
     - 3,575
     - 3,252
     - 143,761
     - 23,520.7
   * - Try 2
     - 2,821
     - 2,771
     - 143,404
     - 23,463.8
   * - Try 3
     - 2,703
     - 2,605
     - 143,617
     - 23,532.3

The census counts the delay cells and the buffers that repair named for
hold, and the port buffers sized to delay cells. The baseline's census is
that of the release build; its trace was made again for this record, with
the stage split. The cell area is the route stage's, after its repair and
before the fill.

Cells by class (cells, and missed pins in brackets):

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline
     - Attempt 1
     - Try 1b
     - Try 2
     - Try 3
   * - D pin, two clock gates
     - 3,525 (47)
     - 3,598 (41)
     - 1,008 (29)
     - 814 (37)
     - 892 (73)
   * - D pin, from an input port
     - 2,130 (1,561)
     - 2,577 (1,708)
     - 1,346 (1,428)
     - 1,294 (1,624)
     - 1,047 (1,400)
   * - macro input
     - 612 (281)
     - 670 (243)
     - 424 (276)
     - 251 (238)
     - 259 (233)
   * - scan hop, one clock gate
     - 388 (3)
     - 289 (2)
     - 179 (3)
     - 152 (5)
     - 148 (3)
   * - scan hop, two clock gates
     - 222 (15)
     - 219 (17)
     - 77 (14)
     - 73 (16)
     - 74 (21)
   * - scan hop, ungated
     - 294 (46)
     - 285 (59)
     - 143 (54)
     - 133 (56)
     - 132 (58)
   * - D pin, clk_lite to clk
     - 86 (32)
     - 80 (31)
     - 50 (23)
     - 28 (21)
     - 27 (21)
   * - other
     - 87
     - 102
     - 25
     - 26
     - 26
   * - total
     - 7,344
     - 7,820
     - 3,252
     - 2,771
     - 2,605

Cells by the stage that placed them:

.. list-table::
   :header-rows: 1

   * - Class (clock tree stage, route stage)
     - Baseline
     - Try 2
     - Try 3
   * - D pin, two clock gates
     - 1,027, 2,498
     - 9, 805
     - 66, 826
   * - D pin, from an input port
     - 1,036, 1,094
     - 1,131, 163
     - 850, 197
   * - macro input
     - 476, 136
     - 83, 168
     - 79, 180
   * - scan hop, one clock gate
     - 281, 107
     - 2, 150
     - 1, 147
   * - scan hop, two clock gates
     - 104, 118
     - 9, 64
     - 9, 65
   * - scan hop, ungated
     - 170, 124
     - 46, 87
     - 56, 76
   * - D pin, clk_lite to clk
     - 25, 61
     - 26, 2
     - 25, 2
   * - all classes
     - 3,160, 4,184
     - 1,322, 1,449
     - 1,102, 1,503

The ECO stage's timing before its repair (ps), setup and hold worst slack
by mode and corner. No try failed a mode, so the ECO stage changed nothing
in any of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func and mbist SS
     - Setup, shift SS
     - Hold SS (func, shift, mbist)
     - Setup, func and mbist FF
     - Hold FF (func, shift, mbist)
   * - Baseline (673e409)
     - +27.5
     - +725.2
     - +31.0, +31.0, +31.0
     - +209.4
     - +10.0, +9.8, +10.0
   * - Attempt 1 (5ffef50)
     - +16.9
     - +694.6
     - +27.1, +27.1, +27.1
     - +198.5
     - +8.7, +8.7, +8.7
   * - Try 1a
     - +14.7
     - +727.8
     - +14.5, +10.5, +14.5
     - +198.4
     - +5.2, +5.2, +5.2
   * - Try 1b
     - +16.3
     - +720.5
     - +14.9, +13.0, +14.9
     - +198.0
     - +5.8, +5.8, +5.8
   * - Try 2
     - +33.9
     - +743.8
     - +23.8, +23.8, +23.8
     - +207.8
     - +5.2, +5.2, +5.2
   * - Try 3
     - +42.5
     - +579.4
     - +17.5, +16.6, +17.5
     - +208.2
     - +4.8, +3.9, +4.8

What main takes
---------------

The hook and the stage order of tries 1 and 2 are on main (commits
004017e, 5ea1bfc, 79373ba and 7259cc6). Together they take the
routed hold cells from 7,791 to 2,821 and setup at the slow corner from
+27.5 to +33.9 ps, while hold at the fast corner falls from +10.0 to
+5.2 ps, since the ends are now padded to the margin and no further. The
worst hold end of try 2 is a two-gate D pin that had no delay cell
(``u_egress.u_fetch.fetch_meta[58]`` to ``u_shifter.capture_meta[58]``,
+5.2 ps), which the global routes read at least 6.8 ps better than
sign-off. The route stage's margin of 12 ps therefore stays.

Try 3 gives 118 cells fewer and more setup slack, but it moves part of the
clock tree by hand and takes shift hold at the fast corner to +3.9 ps. It
should come only with a whole sign-off run and the project's own checks.
Its lead shifted the header registers' hold by 8 ps at the fast corner,
half of what the slow corner's 30 ps suggested, and 439 of their pins still
miss without cells. The fill entries' registers, with 666 missing pins,
cannot take the same step while their gates' enables stand at +33.7 ps,
the layout's worst setup.

Cells that remain by cause (try 3): input ports 1,047, which the port
budget needs; D pins between two gates 892 and scan hops 359, nearly all
placed by the route stage for its 12 ps margin; macro write data from
``clk_lite`` 259, which the crossing's uncertainty and the macros' hold
need.

Not done
--------

- No sign-off run was made on any of these layouts. The figures are the
  ECO stage's timing, which uses sign-off's timer and extraction, and the
  router's own checks (no markers after detailed routing in any try).
- Only the func mode at the fast corner was traced. Shift and MBIST hold
  stand only in the ECO stage's table.
- The equivalence check, the project's own checks and the hand-off views
  were not run on these layouts.
- The route stage's timing report after its extraction still shows the
  global-route estimate: the router's extraction reaches its timer only
  through a SPEF, which the stage does not read back. This holds for every
  run so far and was left as it is.
- The stage split counts a cell as placed by the clock tree stage if a
  delay cell of that name stands in its checkpoint. In try 1 the split
  counted only cells named by the repair, so it is not given for try 1.
- The input port class truly needs most of its cells. Try 3 covers the
  header entries alone; the fill entries would need their enables' setup
  first.
