Runs
====

One row for each run that decided something. Timing is at the SS corner
with 5% derates and 28 ps setup uncertainty; before the clock tree it uses
ideal clocks and placement parasitics. Area is standard cells without the
macros (20,269 um2). From r04 on, timing is the sign-off command's, with
extracted parasitics, where the row says so. Each row's record gives the
cause, the fix and the figures before and after. The pictures are made by
``make picture`` and scaled down. ``signoff.csv`` holds the headline
figures that the sign-off command's ``--record`` option wrote, committed
as written: those of the whole run r31.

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
   * - r04
     - ba7e92a
     - GDS; whole sign-off run ended out of memory after 3.5 h
     - +28.7 (sign-off, func SS)
     - 0
     - -13.9 (sign-off, shift TT)
     - 0
     - 0 (router); 276 in three strips (sign-off check)
     - about 24,640
     - 156,139 routed
     - `r04_first_routed.rst <r04_first_routed.rst>`_
   * - r05
     - fc6f1ef
     - routed; sign-off timing group
     - +28.4 (sign-off, func SS)
     - 0
     - -8.9 (sign-off, shift FF)
     - 0
     - 0 (router); 284 in three strips (sign-off check)
     - not measured
     - not counted
     - `r05_hold_margin.rst <r05_hold_margin.rst>`_
   * - r06
     - 04cc2dd
     - routed; sign-off slack and electrical pass
     - +54.3 (sign-off, func SS)
     - 0
     - +7.1 (sign-off, func and shift FF)
     - 0
     - 0 (router); sign-off check not run
     - not measured
     - 161,805 routed
     - `r06_shift_and_slew.rst <r06_shift_and_slew.rst>`_
   * - r07
     - 3dfe421
     - GDS of r06; whole sign-off run, 22 checks reported at this record
     - +54.3 (sign-off, func SS)
     - 0
     - +7.1 (sign-off, func and shift FF)
     - 0
     - 0 (router); routing check passes its rules; DRC passes
     - not measured
     - 161,805 routed
     - `r07_whole_signoff.rst <r07_whole_signoff.rst>`_
   * - r08
     - b7f565b
     - GDS; sign-off IR check only
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
     - not counted
     - `r08_power_mesh.rst <r08_power_mesh.rst>`_
   * - r09
     - d96d235
     - GDS; sign-off ir, slack and electrical (routing and DRC stopped)
     - +34.1 (sign-off, func SS)
     - 0
     - +1.9 (sign-off, func and shift FF)
     - 0
     - 0 (router)
     - not measured
     - 161,297 routed
     - `r08_power_mesh.rst <r08_power_mesh.rst>`_
   * - r10
     - f83d9b1
     - GDS; sign-off slack and electrical pass (ir, routing not reported)
     - +36.8 (sign-off, func SS)
     - 0
     - +5.3 (sign-off, func and shift FF)
     - 0
     - 0 (router)
     - not measured
     - 161,520 routed
     - `r08_power_mesh.rst <r08_power_mesh.rst>`_
   * - r11
     - ce96fc7
     - GDS of r10; whole sign-off run, ir failed, timing audits running at
       this record
     - +36.8 (sign-off, func SS)
     - 0
     - +5.3 (sign-off, every mode, FF)
     - 0
     - 0 (router); routing check passes; DRC passes (89,657 markers in
       stock-block rules, 173 windows)
     - not measured
     - 161,520 routed
     - `r11_whole_signoff.rst <r11_whole_signoff.rst>`_
   * - r12
     - b66607e
     - GDS; sign-off power, ir, slack, electrical, routing, LVS and twelve
       more pass; DRC and the port audits not reported
     - +24.2 (sign-off, func SS)
     - 0
     - +9.5 (sign-off, every mode, FF)
     - 0
     - 0 (router)
     - not measured
     - 164,242 routed
     - `r12_port_buffer_rows.rst <r12_port_buffer_rows.rst>`_
   * - r13
     - 841e3a8
     - GDS of r12; whole sign-off run, SIGNOFF PASS (28 checks pass, six
       not applicable)
     - +24.2 (sign-off, func SS)
     - 0
     - +9.5 (sign-off, every mode, FF)
     - 0
     - 0 (router); routing check passes; DRC passes (82,529 markers in
       stock-block rules, 173 windows)
     - 24,738
     - 164,242 routed
     - `r13_whole_signoff.rst <r13_whole_signoff.rst>`_
   * - r14
     - b07bbc3 (branch ``scan-order-by-gate``)
     - GDS; sign-off slack, electrical, power, ir, routing, LVS, gatesim
       and eleven more pass; DRC and the port audits not reported
     - +18.3 (sign-off, func SS)
     - 0
     - +9.2 (sign-off, every mode, FF)
     - 0
     - 0 (router)
     - not measured
     - 148,206 routed
     - `r14_scan_order_by_gate.rst <r14_scan_order_by_gate.rst>`_
   * - r15
     - 665741f
     - GDS; own checks pass; sign-off port audits started, not finished
       (machine shut down)
     - +28.2 (flow, func SS)
     - not measured
     - +14.9 (flow, FF)
     - 0
     - 0 (router)
     - 23,786
     - 147,772 placed (census)
     - `r15_main_scan_by_gate.rst <r15_main_scan_by_gate.rst>`_
   * - r16
     - 665741f (branch ``bench``: 93aa790, b5e933f, ee531d7)
     - RTL only: bench 17 of 17 with the resets run for review row 18,
       four-state reset check 22 of 22 with ``tdo`` from power-up,
       pipeline model
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `r16_reset_and_model.rst <r16_reset_and_model.rst>`_
   * - r17
     - 665741f with inverting narrow cells allowed in synthesis
       (uncommitted, records on branch ``synth``)
     - routed; setting not taken, since setup fell by 16 ps and the
       routed cells rose by 3,324
     - +12.0 (flow, func SS)
     - not measured
     - +15.0 (flow, FF)
     - 21 edges over the adjusted capacity, with free tracks
     - 0 (router)
     - 22,688
     - 143,334 routed, taps and fill aside
     - `r17_register_inverters.rst <r17_register_inverters.rst>`_
   * - r21
     - 909d50a, on the routed database of r15
     - STIL and SVF written; scan shift 17 of 17 and March C- 240 of 240
       played from them; eight bad cases fail
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `r21_test_descriptions.rst <r21_test_descriptions.rst>`_
   * - r22
     - 4a8633e
     - RTL faults for review rows 1, 2, 3 and 7, and 6: sign-off faults
       check 4 of 4 in 997 s; the two netlist faults fail their checks on
       the netlist of r15
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `r22_faults.rst <r22_faults.rst>`_
   * - r18
     - 673e409
     - ECO stage on the routed layout of a clean clone: nothing fails in
       any mode or corner, nothing changed
     - +27.5 (ECO stage, func SS; sign-off's equal)
     - 0
     - +9.8 (ECO stage, shift FF; sign-off's equal)
     - 0
     - 0 (router)
     - 23,786 (sign-off placement)
     - 147,772 placed (census)
     - `r18_eco_stage.rst <r18_eco_stage.rst>`_
   * - r20
     - 673e409
     - hand-off check: models within 3.8 ps of the block outside the
       resets; check fails on 11 listed SDC and timer differences; bad
       views fail with 36
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `r20_handoff_models.rst <r20_handoff_models.rst>`_
   * - r19
     - 7259cc6 (branch ``hold``; 99ef5f9 adds the early gate taps)
     - routed, ECO stage timing; no sign-off run
     - +33.9 (ECO stage, func SS); +42.5 with the taps
     - 0
     - +5.2 (ECO stage, every mode, FF); +3.9 with the taps
     - 27 edges over the adjusted capacity, with free tracks
     - 0 (router)
     - 23,464 (before fill)
     - 143,404 routed (census); 2,821 hold cells
     - `r19_hold_classes.rst <r19_hold_classes.rst>`_
   * - r23
     - 2116ff8 (first attempt 673e409)
     - release candidate from clean clones: 13 sign-off checks passed and
       none failed; stopped 1 h 6 min in, ahead of the port audits; own
       checks pass (first attempt)
     - +27.5 (sign-off slack, func SS, ``--only`` record run)
     - 0
     - +9.8 (sign-off slack, shift FF, ``--only`` record run)
     - 0
     - 0 (router)
     - 23,786
     - 147,772 placed (census)
     - `r23_release_candidate.rst <r23_release_candidate.rst>`_
   * - r24
     - 6c03b7c
     - GDS and hand-off views; sign-off without the four port audits:
       25 checks pass, none fail, five not
       applicable (SIGNOFF PARTIAL); own checks pass
     - +33.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, every mode, FF)
     - 0
     - 0 (router); routing check passes; DRC passes (88,094 markers in
       stock-block rules, 173 windows)
     - 23,464
     - 143,404 placed (census)
     - `r24_main_hold_repair.rst <r24_main_hold_repair.rst>`_
   * - r25
     - 4ae4e24
     - hand-off check on r24's views, with the timer hook: passes
       (OpenSTA within 0.3 ps of the layout tool); bad views fail
       with 36 faults
     - +35.8 (hand-off SDC, func SS)
     - 0
     - +7.1 (hand-off SDC, func FF)
     - not run
     - not run
     - 23,464 (r24's layout)
     - 143,404 placed (r24's layout)
     - `r25_handoff_timer.rst <r25_handoff_timer.rst>`_
   * - r26
     - ab4207a
     - release try from a clean clone: flow repeats r24, 23 sign-off
       checks pass and none fail; port audits and faults cut off by the
       session's end, no verdict
     - +33.9 (ECO stage, SS)
     - 0
     - +5.2 (ECO stage, FF)
     - 0
     - 0 (drc check passed)
     - 23,464 (r24's layout)
     - 143,404 placed
     - `r26_release_try.rst <r26_release_try.rst>`_
   * - r27
     - cddf458
     - release run from a clean clone: SIGNOFF FAIL, 28 checks pass,
       clocks fail (port skew of ``clk`` 49.8 ps against 47.15 ps, four
       header-in registers) and record fails (198 excepted endpoints
       against r13's 192); own checks pass
     - +33.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, every mode, FF)
     - 0
     - 0 (router); DRC passes
     - 23,464
     - 143,404 placed (r24's layout)
     - `r27_release_run.rst <r27_release_run.rst>`_
   * - r28
     - 79c36d3
     - whole sign-off with ``--record`` from a clean clone, port registers
       moved on the clock tree: SIGNOFF PASS, 29 checks pass, five not
       applicable; port skew 26.2 ps; own checks and hand-off check pass
     - +26.3 (sign-off, func SS)
     - 0
     - +6.2 (sign-off, every mode, FF)
     - 0
     - 0 (router); DRC passes (86,794 markers in stock-block rules)
     - 23,486
     - 143,290 placed (census)
     - `r28_port_skew.rst <r28_port_skew.rst>`_
   * - r29
     - 622bb30
     - whole sign-off with ``--record`` in a clean clone, after the RTL
       repairs of Design review rows 23 to 29: 23 checks pass, 3 not
       applicable, none fail,
       port audits, faults and record still running when recorded,
       no verdict; hand-off check misses 1.0 ps by 0.2 ps on ``tck`` at FF
     - +28.0 (ECO stage, func SS)
     - 0
     - +1.6 (ECO stage, every mode, FF)
     - 0
     - 0 (router); sign-off DRC passes
     - not read
     - 144,811 placed (census)
     - `r29_repairs.rst <r29_repairs.rst>`_
   * - r30
     - 4689f8d
     - whole sign-off with ``--record`` in a clean clone, r29's final
       DEF and netlist rebuilt exactly: 23 checks pass, 3 not applicable, none fail,
       port audits still running when recorded, no verdict; faults pass
       alone; own checks pass once the reset-paths check's false pass is
       fixed (67f0f4f); hand-off check as r29
     - +28.0 (ECO stage, func SS)
     - 0
     - +1.6 (ECO stage, every mode, FF)
     - 0
     - 0 (router); sign-off DRC passes
     - not read
     - 144,811 placed (census)
     - `r30_repaired_signoff.rst <r30_repaired_signoff.rst>`_
   * - r31
     - 08c6555
     - whole sign-off with ``--record`` in a clean clone, r29's final
       DEF and netlist rebuilt exactly: SIGNOFF PASS, 29 checks pass, five
       not applicable; own checks pass; port skew of ``clk`` 31.6 ps;
       whole target 3 h 10 min
     - +28.0 (sign-off, func SS)
     - 0
     - +1.6 (sign-off, every mode, FF)
     - 0
     - 0 (router); DRC passes (92,585 markers in stock-block rules)
     - 23,826
     - 144,811 placed (census)
     - `r31_repaired_signoff_pass.rst <r31_repaired_signoff_pass.rst>`_
   * - r32
     - 7e61fdc
     - release run (``--release``) in a clean clone, r29's final DEF and
       netlist rebuilt exactly: SIGNOFF PASS, 30 checks pass, four not
       applicable, record within bounds of r31; own checks pass; whole
       target 2 h 13 min; release 1.0
     - +28.0 (sign-off, func SS)
     - 0
     - +1.6 (sign-off, every mode, FF)
     - 0
     - 0 (router); DRC passes (92,585 markers in stock-block rules)
     - 23,826
     - 144,811 placed (census of r31)
     - `r32_release.rst <r32_release.rst>`_
   * - r33
     - 8b95a11
     - release run (``--release``) in a clean clone after a new bench case
       (three fills in a row around a withdrawal) and its fault; r29's
       final DEF and netlist rebuilt exactly: SIGNOFF PASS, 30 checks pass,
       four not applicable, faults 7 of 7, record within bounds of r31;
       own checks pass; whole target 2 h 47 min
     - +28.0 (sign-off, func SS)
     - 0
     - +1.6 (sign-off, every mode, FF)
     - 0
     - 0 (router); DRC passes
     - 23,826
     - 144,811 placed (census of r31)
     - `r33_fill_cancel_case.rst <r33_fill_cancel_case.rst>`_
