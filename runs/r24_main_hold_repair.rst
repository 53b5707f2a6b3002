r24: main's layout with the hold repair of r19
==============================================

Run r24 is main's flow after the merge of the hold repair of run r19
(commit 6c03b7c), built to the GDS and the hand-off views in one build
folder, and judged by the sign-off command with every check except the
four port audits:

.. code-block:: text

   signoff run signoff/talc_fcap.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record --record -j 11

The port audits (clocks, sdc, constrained, exceptions) were left out,
because they take three to four hours at this size and could not end in
the session. Without them the run is no sign-off, and its verdict is
SIGNOFF PARTIAL. The project's own checks, the cell census and ``make
handoff-check`` ran on the same build.

Flow
----

The flow rebuilt every stage, since the hold margins in the settings
changed. The ECO stage found nothing to repair:

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       33.9        0.0      23.8        0.0      0      0
   shift  slow      743.8        0.0      23.8        0.0      0      0
   mbist  slow       33.9        0.0      23.8        0.0      0      0
   func   fast      207.8        0.0       5.2        0.0      0      0
   shift  fast      846.9        0.0       5.2        0.0      0      0
   mbist  fast      207.8        0.0       5.2        0.0      0      0
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted

The layout equals try 2 of run r19 in its figures: 143,404 placed cells
with 2,821 hold delay cells.

.. list-table::
   :header-rows: 1

   * - Class (``make census``)
     - r15 and r23
     - r24
   * - logic
     - 79,522
     - 79,843
   * - registers
     - 33,487
     - 33,487
   * - inverters on a register's output
     - 14,115
     - 14,188
   * - clock gates
     - 181
     - 181
   * - hold delay cells
     - 7,791
     - 2,821
   * - port buffers
     - 2,258
     - 2,466
   * - clock tree
     - 2,642
     - 2,642
   * - tap cells
     - 7,776
     - 7,776
   * - placed cells
     - 147,772
     - 143,404

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 122 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  crossings    12 of 12 items passed, 697 s
   PASS  bench        17 of 17 items passed, 742 s
   PASS  coverage     3 of 3 items passed, 750 s
   PASS  lvs          7 of 7 items passed, 1491 s
   PASS  equiv        6 of 6 items passed, 1802 s
   PASS  macros       11 of 11 items passed, 2737 s
   PASS  gatesim      24 of 24 items passed, 2905 s
   PASS  parasitics   3 of 3 items passed, 2961 s
   PASS  electrical   19 of 19 items passed, 2962 s
   PASS  slack        63 of 63 items passed, 2982 s
   PASS  corners      14 of 14 items passed, 2982 s
   PASS  rtl          7 of 7 items passed, 3140 s
   PASS  power        5 of 5 items passed, 3267 s
   PASS  ir           2 of 2 items passed, 3836 s
   PASS  drc          3 of 3 items passed, 4016 s
   PASS  mutants      2 of 2 items passed, 4021 s
   PASS  routing      6 of 6 items passed, 4930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 834 s
   N/A   record       11 figures were written to runs/signoff.csv, not compared

   SIGNOFF PARTIAL talc_fcap (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions

The run took 1 hour 38 minutes at 11 jobs. The faults check planted the
four RTL faults of the design review rows and each failed its bench item.
The figures were written to ``runs/signoff.csv``: cell area 23,463.8 um2,
power 79.12 mW at the workload, wire length 1,709,930 um, setup slack
+33.9 ps and hold slack +5.2 ps.

Sign-off's slack per mode and corner (ps), worst of setup and of hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +33.9
     - +148.1
     - +207.8
     - +23.8
     - +17.0
     - +5.2
   * - shift
     - +743.8
     - +814.1
     - +846.9
     - +23.8
     - +17.0
     - +5.2
   * - mbist
     - +33.9
     - +148.1
     - +207.8
     - +23.8
     - +17.0
     - +5.2

The static IR drop at the workload's power is 1.89% on VDD and 1.63% on
VSS, against the limits' 2.4%. DRC ran on 173 of the 864 windows, with
88,094 markers in 15 rules that stock blocks break too, which are not
judged.

Own checks
----------

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

The layout check gives 53.9% utilization, 1.9% of the placed cells on
SLVT, 16 chains of 2,089 to 2,090 flops, and signals on M1 to M7.

Hand-off check
--------------

``make handoff-check`` on this build's views ends with 9 faults, all of
the second timer. OpenSTA 3.1.0 times the TAP's inputs 15.5 ps (SS) and
7.4 ps (FF) later than the layout tool with the same files and
``clk_lite`` hold 1.8 ps better, as on the views of r20. The shift-mode
difference of r20 is gone. Model against block, outside the resets, is
within 4.2 ps. The model is the optimistic side on header-in hold by
3.7 ps at SS and 1.9 ps at FF, where the block has 25.0 and 7.6 ps of
slack, on the TAP by up to 3.4 ps, and elsewhere by at most 0.9 ps. The
resets differ by 361.9 ps (SS) and 195.9 ps (FF), as explained in r20.

Not done
--------

- The four port audits have not run on this layout, so it is not signed
  off. They last passed in r13, on r12's layout.
- The release faults were not planted, since they run only with
  ``--release``.
