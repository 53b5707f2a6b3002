r13: whole sign-off run on the layout of r12
============================================

Run r13 is the whole sign-off command, ``signoff run
signoff/talc_fcap.toml -j 9 --record``, on the layout of r12 (flow of
commit b66607e, unchanged at commits 34dfaf8 and 841e3a8, which the run
was started from). It was the first job of its session. With nine cores
the three port audits at the slow corner (``func``, ``shift`` and
``mbist``) started together, 52 to 55 minutes in, where r11 with six
cores could run only two at a time. The run ended after 4 hours 30
minutes, the first whole run on this design to finish. Layout run r14 and
its partial sign-off runs shared the machine with it, in a build folder of
their own.

Result
------

The summary lines (times left out)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  power        5 of 5 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       33 of 33 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          31 of 31 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS talc_fcap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed, and the verdict is SIGNOFF PASS. The six
checks that do not apply give their reasons above: the configuration
freezes nothing and lists no rebuilt view or fault, the kit has no antenna
rules, and no macro is a hardened block. The record check wrote the
run's 15 headline figures to ``runs/signoff.csv``, which is committed as
the command wrote it.

Timing
------

Worst slack in the reports of the run (extracted, 5% derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - func and mbist setup
     - shift setup
     - hold, every mode
   * - SS
     - +24.2 ps
     - +728.6 ps
     - +17.7 ps
   * - TT
     - +132.5 ps
     - +801.0 ps
     - +17.7 ps
   * - FF
     - +192.5 ps
     - +839.7 ps
     - +9.5 ps

Port budgets and clocks
-----------------------

The port audits behind clocks, sdc, constrained and exceptions ran for
the first time to the end. In ``func`` and ``mbist`` each audit passed
over the 2,320 ports of its mode twice and took 3 hours 16 minutes and
3 hours 20 minutes; the ``shift`` audit, with 2,354 ports, took 3 hours
37 minutes and ended last.

- clocks, 33 of 33: port skew at SS 28.1 ps for ``clk`` (at most
  47.2 ps, 3,819 port registers, mean arrival 399 ps), 3.5 ps for
  ``clk_lite`` and 0.7 ps for ``tck``; clock slew at most 32.1 ps at TT
  (limit 60 ps) over 33,487 pins.
- sdc, 31 of 31, and constrained, 26 of 26: no input or output without a
  delay, no register without a clock, no unconstrained endpoint. The three
  resets are timed by ``set_max_delay`` alone, with no port budget.
- exceptions, 3 of 3: each of the 14 exceptions has its reason and matches
  paths (192 endpoints).

Power, IR drop and layout checks
--------------------------------

The workload run's power is 79.63 mW at TT, 27.37 mW of it the macros at
the specification's figures, with 100% of the 635,307 pins annotated. The
IR check passed at 1.94% (VDD, 13.6 mV at ``port_buffer_291``) and 1.73%
(VSS, 12.1 mV at ``port_buffer_193``), both at the north edge, as in r12.
The routed design measures 24,738 um2 of cells on a core of 81,500 um2
(55.5% with the macros) and 1,697,874 um of wire.

DRC passed: the deck ran on 173 of the die's 864 windows, and 82,529
markers lie in the 16 rules that stock blocks break too, which are not
judged (r11 had 89,657 in 15 such rules on the layout of r10). The
routing check passed its six rules, and LVS passed (metal and vias traced
to the cells' pins, no device extracted, since the kit has no LVS deck).

What failed or went unchecked
-----------------------------

- Nothing failed. Not applicable: frozen, rebuilt, antenna, levels, faults
  and record, for the reasons in the summary.
- DRC ran on 173 of the 864 windows that the command draws, and 82,529
  markers lie in the 16 rules that stock blocks break too.
- The run judged the layout of r12 as built in the session before. A
  clean clone of commit 7be037b (whose synthesis and layout inputs are
  those of 841e3a8) then rebuilt the synthesized netlist, the floorplan,
  placed, detail-placed and routed DEF files and the routed netlist byte
  for byte, and a GDS that klayout's layout comparison finds identical,
  though the two files' checksums differ. The release run of ``make signoff``, which runs the command
  on such a clean build, has not been made.
- The project's own checks passed on this layout in run r12 (layout 7 of
  7, scan shift 16 of 16, four-state reset 22 of 22, March C- 45 of 45).
- The placed cell count, 164,242 routed, is three times the plan's
  50,000. Run r14, on the branch ``scan-order-by-gate``, takes 15,400
  hold delay cells out.
