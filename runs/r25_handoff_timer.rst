r25: the second timer in the hand-off check
===========================================

Run r25 is ``make handoff-check`` on main's hand-off views of run r24
(flow of 6c03b7c, build of r24), once more with the timer hook of commit
4ae4e24. On r24 the check had failed with 9 faults, all of them between
the two timers. OpenSTA 3.1.0 read the TAP's input paths 15.5 ps (SS) and
7.4 ps (FF) later than the layout tool, and ``clk_lite`` hold 1.8 ps
better, from the same netlist, SPEF and SDC. The check bounds that
difference at 1 ps. With the hook the check passes.

Cause
-----

We reported the worst ``tms`` path in both timers and compared them stage
by stage. The clock paths and the wires agreed within 0.1 ps. Two gates
did not:

.. code-block:: text

   gate                         layout tool   OpenSTA 3.1.0
   _158491_ OA332x1  A1 -> Y      85.63 ps      79.50 ps
   _158492_ OA33x2   A1 -> Y      81.63 ps      72.53 ps
   data arrival at u_tap.tdo_q  10478.40 ps   10462.97 ps

Both timers' ``report_dcalc`` give the same table value for the first arc
(75.70 and 75.71 ps before the 5% derate), so the libraries, slews and
loads are read alike. The difference lies in the path. ``_158491_`` takes
``tms`` (through ``input1308``) on A1 and B1, and ``_158492_`` takes the
output of ``_158491_`` on A1, A2 and A3. The layout tool times inputs of
one gate that carry one signal as switching together, which is its
default, and OpenSTA times them one by one. With that setting turned off in
the layout tool (the tools notes name it), its figures for the functional
mode equal OpenSTA's:

.. code-block:: text

   group          layout tool   layout tool,     OpenSTA
                  default       one by one       3.1.0
   SS tck max      9608.8        9624.3           9624.3
   SS clk_lite min   30.5          32.3             32.3
   FF tck max      9795.4        9802.7           9802.8
   FF clk min         6.6           7.1              7.2
   FF clk_lite min   11.4          11.6             11.6

Fix
---

The check's sessions of the project's constraints and of the hand-off SDC
now source a timer hook that times such inputs one by one, so the
comparison with OpenSTA is one of SDC reading alone. The flow stages, the
timing models and the check's model sessions keep the default, which is
the pessimistic side. The models are still compared with the block in one
timer setting, the one in which they were written.

Result
------

``make handoff-check``: ``HAND-OFF CHECK PASSED``. Over the 48 path
groups of three modes at two corners, OpenSTA is within 0.3 ps of the
layout tool, and the hand-off SDC equals the project's constraints loaded
at both corners (0.0 ps) and is within 0.9 ps of them at one corner.

.. code-block:: text

   mode   corner group         check   project      both   handoff       sta -project   -both    sta-
   func   slow  clk_lite      min       32.0      32.3      32.3      32.3     0.3     0.0     0.0
   func   slow  tck           max     9624.7    9624.3    9624.3    9624.3    -0.4     0.0     0.0
   func   fast  clk           min        7.5       7.1       7.1       7.2    -0.4     0.0     0.1
   shift  fast  clk           max     4523.5    4522.6    4522.6    4522.9    -0.9     0.0     0.3
   mbist  fast  tck           max     9802.9    9802.7    9802.7    9802.8    -0.2     0.0     0.1

The model comparison is unchanged from r24: outside the resets, model and
block agree within 3.7 ps (header-in hold at SS, where the model is
3.7 ps better). The resets differ by 361.9 ps (SS) and 195.9 ps (FF), as
the Integration notes explain.

``make handoff-check-bad`` on the same views still fails, as it must:
``HAND-OFF CHECK FAILED: 36 faults``, the same count as on r20's and r24's
views, with every planted fault reported (the fast model given as the
slow one differs at every port, for example ``fast TAP input max: model
9680.3, block 9795.4``). On r24's views without the hook, the good views
had given 9 faults, so the sta comparison itself was seen to fail.

The check's pending row is closed (commit ab4207a).

What was not run
----------------

Only the functional mode's worst TAP path was traced gate by gate. The
other modes' differences were taken to have the same cause because the
hook removed them too.
