r05: hold and slew margins, decap fill before the route
=======================================================

Commit fc6f1ef answers the timing misses of r04's sign-off run. The flow's
own estimate read hold up to 15 ps better than the sign-off extraction, so
repair now keeps 15 ps of hold in hand (5 ps before) and 15% of slew. The
fill takes the kit's decap cells as well and goes in ahead of the detailed
route. Only the sign-off groups ``routing`` and ``timing`` were started on
this layout (``signoff run ... --only routing,timing``). The timing group
finished; the router check was stopped after three of its strips to free
the machine, and the whole command was not run.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing, extracted)
     - r04
     - r05
   * - Setup WNS, func SS
     - +28.7 ps
     - +28.4 ps
   * - Hold WNS, func FF
     - -10.5 ps
     - +8.4 ps
   * - Hold WNS, func TT
     - -7.1 ps
     - +14.6 ps
   * - Hold WNS, shift FF
     - -13.6 ps
     - -8.9 ps
   * - Hold WNS, shift TT
     - -13.9 ps
     - -4.6 ps
   * - Pins over the slew limit, SS
     - 19
     - 25
   * - Hold cells
     - 16,630
     - 22,687
   * - Fill and decap cells
     - 1,177,443
     - 225,734
   * - Router markers (the flow's router)
     - 0
     - 0

Functional hold now closes at every corner. Two misses remain.

- Shift hold at FF and TT, by up to 9 ps. The flow times scan shift in its
  own flow mode at the functional clock, and its estimate is still short of
  sign-off's here.
- Slew at SS on 25 pins. The worst are the ``test_mode`` net of the scan-out
  gates (``scan_test_mode_inv/Y``, 362 ps against 320) and the buffers that
  repair put on it (``load_slew32459/A``, 371 ps). That net is held constant
  by case analysis in the flow's constraints, so repair leaves it alone,
  while sign-off still judges its slew. It needs a buffer tree of its own
  in the scan stitch.

The sign-off router check finds markers that the flow's router does not
count (see r04). The three strips that it wrote on r05 held 28, 163 and 93,
about as many as r04's.
