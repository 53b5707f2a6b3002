r20: the hand-off SDC and the timing models against the block
=============================================================

Run r20 is ``make handoff-check`` on the hand-off views of the final
layout, as the flow of commit 673e409 built them from a clean clone (the
same layout as r15 and r23). It answers two questions. Does each mode's
hand-off SDC, read alone, time the block as the project's constraints do?
And do the Liberty models give the chip the port slacks that the routed
block has? The check ends in ``HAND-OFF CHECK FAILED: 11 faults``. Every
fault is a difference of the SDC or of the second timer, none is a
difference of the models, and all are listed below.

How it is checked
-----------------

Every session is one mode at one corner, as in sign-off. The netlist and
SPEF are the hand-off files.

- ``project``: the project's constraints at one corner, and at both
  corners in one session (``both``), since the hand-off SDC was written
  with both corners loaded and its reference registers were chosen there.
- ``handoff``: the mode's hand-off SDC alone, in the layout tool and in
  OpenSTA 3.1.0 (``sta``).
- ``numbers`` and ``model``: in the functional mode, the block's netlist
  and the Liberty model each get the same port context, the limits'
  drivers and loads and the port budgets as plain numbers against the
  clock ports. The block's ``numbers`` figure is then what the model must
  give.

The bad-view case (``make handoff-check-bad``) plants known faults in
copies of the views: a changed header budget, a pin that the netlist
lacks, a dollar sign and a source line in the functional SDC, and the slow
model given as the fast one. On this layout's views
(``build/handoff_bad``) the check reported each of them: with the lower budget the block's
header-in setup at FF read 361.7 ps where the model gave 348.0, the missing
pin and the dollar sign's port came out as reading warnings
(``STA-0363``, ``STA-0366``), the SDC was found to hold ``source`` and a
dollar sign, and every port of the fast model differed from the block.
It ended with 36 faults, where the good views gave 11.

Hand-off SDC against the project's constraints
----------------------------------------------

Worst slack per path group (ps) where a bound is broken; every other
group of the 48 agrees within 0.1 ps with the project's constraints
loaded at both corners and within 0.9 ps at one corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner, group
     - Project, one corner
     - Project, both corners
     - Hand-off SDC
     - Hand-off SDC in ``sta``
   * - func, shift and mbist, SS, ``clk_lite`` hold
     - 38.2
     - 37.3
     - 37.3
     - 40.1
   * - func, shift and mbist, SS, ``tck`` setup
     - 9,610.8
     - 9,610.8
     - 9,610.8
     - 9,626.3
   * - func, shift and mbist, FF, ``tck`` setup
     - 9,796.3
     - 9,796.3
     - 9,796.3
     - 9,803.7
   * - shift, FF, ``clk`` hold
     - 8.6
     - 10.0
     - 8.6
     - 10.0

The check bounds the second timer's difference from the layout tool at
1 ps, and the hand-off SDC's difference from the project's constraints at
both corners at 0.1 ps.

- OpenSTA 3.1.0 reads the TAP's input paths 15.5 ps (SS) and 7.4 ps (FF)
  later than the layout tool does from the same netlist, SPEF and SDC,
  and ``clk_lite`` hold 2.8 ps better. The figures are 9.6 ns and 40 ps
  of slack, so the chip is not at risk from them, but we have not found
  why the two timers differ.
- In shift mode at FF the hand-off SDC gives the project's one-corner
  figure (8.6 ps), which is also how sign-off times it, one corner a
  session. The project's constraints with both corners loaded give
  10.0 ps, since their reference register for ``clk`` then takes its
  latency from both corners. The hold of 8.6 ps on the router's SPEF is
  9.8 ps on sign-off's extraction.

Timing models against the block
-------------------------------

Worst slack per interface (ps), block and model in the same port context:

.. list-table::
   :header-rows: 1

   * - Interface, side, check
     - SS block
     - SS model
     - FF block
     - FF model
   * - header in, input, setup
     - 64.5
     - 61.4
     - 281.7
     - 278.6
   * - header in, input, hold
     - 46.5
     - 46.1
     - 21.3
     - 22.1
   * - header out, output, setup
     - 92.9
     - 92.1
     - 291.9
     - 291.0
   * - header out, output, hold
     - 58.1
     - 58.3
     - 22.2
     - 22.6
   * - miss and fill, input, setup
     - 45.0
     - 44.9
     - 211.3
     - 211.2
   * - miss and fill, input, hold
     - 33.7
     - 33.5
     - 10.0
     - 9.7
   * - miss and fill, output, setup
     - 69.3
     - 68.2
     - 244.5
     - 243.8
   * - miss and fill, output, hold
     - 75.8
     - 75.8
     - 27.7
     - 28.0
   * - AXI4-Lite, input, setup
     - 483.3
     - 483.1
     - 683.7
     - 683.4
   * - AXI4-Lite, input, hold
     - 37.3
     - 37.4
     - 13.2
     - 12.9
   * - AXI4-Lite, output, setup
     - 521.6
     - 520.4
     - 728.2
     - 727.0
   * - AXI4-Lite, output, hold
     - 89.7
     - 90.5
     - 31.4
     - 32.1
   * - TAP, input, setup
     - 9,610.8
     - 9,613.3
     - 9,796.3
     - 9,798.6
   * - TAP, input, hold
     - 40.2
     - 38.0
     - 17.3
     - 15.3
   * - TAP, output, setup
     - 9,734.3
     - 9,730.5
     - 9,862.9
     - 9,859.5
   * - TAP, output, hold
     - 142.9
     - 145.9
     - 64.5
     - 67.4
   * - resets, input, max delay
     - 720.3
     - 1,081.6
     - 830.7
     - 1,026.0

Outside the resets, model and block agree within 3.8 ps. Where the model
is the optimistic side, it is by at most 0.8 ps at the header, miss and
fill and AXI4-Lite ports (header-in hold at FF, AXI4-Lite output hold at
SS), and by up to 3.0 ps on the TAP, whose budgets are 10 ns.

The resets differ by 361 ps (SS) and 195 ps (FF). In the block, the
reset inputs are bounded by a max delay to their synchronizers that
ignores clock latency. The model can only express them as recovery
checks against the clock pin, with the block's clock latency folded in,
so it gives the chip 361 ps more than the block's bound. The Integration
notes tell the chip to keep the block's bound on the reset inputs. We did
not change the model's generation for this.

Not done
--------

- The check fails on the 11 differences above, and they stay listed as
  its result. Its bounds were not changed.
- No outside reader of the Liberty models besides the two timers here.
- The shift and MBIST modes have no Liberty model. Their port timing is
  in the hand-off SDC only.
