r26: first try at release 1.0, cut off
=====================================

Run r26 was the first try at the release run of release 1.0. A clean
clone of commit ab4207a, with an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make handoff

``make signoff`` built every stage from synthesis to the merged GDS and the
hand-off views, and then started the whole sign-off command with
``--release`` at nine jobs, to be followed by the project's own checks on
the same final netlist and layout. The run started at 19:10. It did not finish: the session's end
stopped it while the three port audits were in their second pass, and the
machine that held its build and logs was then replaced. The figures below
were read from its log while it ran. The log itself is lost.

Flow
----

The flow of ab4207a is the flow of 6c03b7c (run r24): the later commits
change only the hand-off check, documents and records. At eight threads
the flow repeated r24 exactly. The routed and final netlists have the same
checksums as r24's, and the ECO stage wrote a DEF with the same SHA-256
(``cc003124...``). The ECO stage found nothing to repair:

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       33.9        0.0      23.8        0.0      0      0
   shift  slow      743.8        0.0      23.8        0.0      0      0
   mbist  slow       33.9        0.0      23.8        0.0      0      0
   func   fast      207.8        0.0       5.2        0.0      0      0
   shift  fast      846.9        0.0       5.2        0.0      0      0
   mbist  fast      207.8        0.0       5.2        0.0      0      0
   ECO: 0 cells resized, 0 cells inserted, 0 nets rerouted

The layout is therefore r24's, with 143,404 placed cells and the picture
``images/r24_final.png``.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2
   PASS  design       14 of 14
   PASS  placement    4 of 4
   PASS  structure    7 of 7
   PASS  grid         7 of 7
   PASS  crossings    12 of 12
   PASS  bench        17 of 17
   PASS  coverage     3 of 3
   PASS  lvs          7 of 7
   PASS  equiv        6 of 6
   PASS  macros       11 of 11
   PASS  gatesim      24 of 24
   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   PASS  slack        63 of 63
   PASS  corners      14 of 14
   PASS  rtl          7 of 7
   PASS  power        5 of 5
   PASS  ir           2 of 2
   PASS  drc          3 of 3
   PASS  mutants      2 of 2
   PASS  routing      6 of 6, 5684 s

Every check that finished passed, with the item counts of run r24. The
routing check, the last of them, ended 5,684 s after the command started,
against 4,930 s in r24. The three port audits at SS (one a mode) started
about 52 minutes into the command. At 23:08 their second pass had reached
732, 550 and 699 of their 2,320, 2,354 and 2,320 ports, at 12 to 16 ports
a minute, so they would have ended between 01:00 and 01:22, four and a
half hours after they started. In run r13 the same audits took 3 h 16 min
to 3 h 37 min. The own checks, the hand-off check and the cell census ran
on the same machine while the audits ran, which may account for part of
the difference. The faults check, which runs after the audits, and the
release's planted faults were never reached, so the command gave no
verdict.

Own checks
----------

The own checks ran once, by hand, on the release build's final netlist
and layout (``build/flow/9_eco.v``, ``build/flow/scan_chains.tsv`` and
``build/flow/9_eco.odb``) while the port audits ran, from 21:28 to 21:30.
``make signoff`` never reached its own run of them.

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

The layout check gives 53.9% of 81,500 um2, 1.9% of 143,404 cells on
SLVT, 14 macros with no cell in their halos, 2,416 ports, signals on M1
to M7, and 16 chains of 2,089 to 2,090 flops.

Hand-off
--------

The stages that ``make signoff`` runs ahead of the command wrote the
views into ``build/handoff`` from the ECO stage's checkpoint: the merged
GDS (220 MB), the LEF abstract, the slow and fast Liberty models, the netlist without fill, decap and taps, the
SPEF, one SDC a mode, the chain file, the STIL (16 chains of 2,089 to
2,090 flops, 13 inverting, 3 lockup latches) and the SVF (a RUNTEST of
250 tck against 124 needed, 2,564 ``clk`` cycles of March C- on the
largest macro, 14 macros in the fail map).

``make handoff-check`` on the release views, run while the port audits
ran, passed (``HAND-OFF CHECK PASSED``). Its results are the same files,
byte for byte, as those of run r25 on r24's views.

Not done
--------

- The port audits of the three modes and the faults check did not finish,
  so release 1.0 was not signed off by this run.
- ``make signoff`` did not reach its own checks and ``make handoff`` did
  not run. The views above came from the stages that ``make signoff``
  builds.
- A whole release takes about six hours on this machine, most of it in
  the port audits. The next try starts at the beginning of a session,
  with the machine kept free of other work while the audits run.
