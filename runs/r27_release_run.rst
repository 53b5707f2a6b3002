r27: release run of commit cddf458, failed on port skew and the record
======================================================================

Run r27 was the release run of release 1.0. A clean clone of commit
cddf458, with an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make handoff

``make signoff`` built every stage from synthesis to the merged GDS and the
hand-off views, ran the whole sign-off command with ``--release`` at nine
jobs, and then the project's own checks on the same final netlist and
layout. It was the first job of its session. The run started at 23:16,
the command at 23:31, and the command ended at 01:31 with SIGNOFF FAIL:
28 checks passed, and clocks and record failed. The own checks passed
after it. Only one job shared the machine, a clean-clone CI run from
00:47 to 01:04, after every check but the port audits had ended.

Flow
----

The flow of cddf458 is the flow of 6c03b7c (run r24). The later commits
change only the hand-off check, documents and records. At eight threads
the flow repeated r24 exactly, in 15 minutes on this machine. The routed
and final netlists have r24's checksums (MD5 ``c04a5dd3...``), and the
ECO stage wrote a DEF with r24's SHA-256 (``cc003124...``). The ECO stage
timed every mode at both corners on its own extraction and found nothing
to repair:

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  slews  loads
   func   slow       33.9        0.0      23.8        0.0      0      0
   shift  slow      743.8        0.0      23.8        0.0      0      0
   mbist  slow       33.9        0.0      23.8        0.0      0      0
   func   fast      207.8        0.0       5.2        0.0      0      0
   shift  fast      846.9        0.0       5.2        0.0      0      0
   mbist  fast      207.8        0.0       5.2        0.0      0      0

The layout is therefore r24's, with 143,404 placed cells, and its picture
is ``images/r24_final.png``.

Sign-off
--------

The command's summary lines, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  bench        17 of 17 items passed, 334 s
   PASS  crossings    12 of 12 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 805 s
   PASS  coverage     3 of 3 items passed, 966 s
   PASS  macros       11 of 11 items passed, 1352 s
   PASS  parasitics   3 of 3 items passed, 1384 s
   PASS  electrical   19 of 19 items passed, 1384 s
   PASS  slack        63 of 63 items passed, 1394 s
   PASS  corners      14 of 14 items passed, 1394 s
   PASS  gatesim      24 of 24 items passed, 1403 s
   PASS  power        5 of 5 items passed, 1435 s
   PASS  rtl          7 of 7 items passed, 1642 s
   PASS  ir           2 of 2 items passed, 1905 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  routing      6 of 6 items passed, 2580 s
   PASS  mutants      2 of 2 items passed, 2621 s
   PASS  exceptions   3 of 3 items passed, 6716 s
   FAIL  clocks       31 of 33 items passed, 6718 s
           fail port_skew/func/SS/clk: 0.049786 ns (at most 0.04715), u_hdr_rx.ready_q$_SDFF_PP0_/CLK at 0.4516, mean 0.4018; 4 of 3819 port registers over
           fail port_skew/mbist/SS/clk: 0.049786 ns (at most 0.04715), u_hdr_rx.ready_q$_SDFF_PP0_/CLK at 0.4516, mean 0.4018; 4 of 3819 port registers over
   PASS  constrained  26 of 26 items passed, 6718 s
   PASS  sdc          31 of 31 items passed, 6720 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 465 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 198, recorded as 192 (within 0.02)

Every check passed but two. On this machine the three port audits at SS
ran from 23:54 to 01:23, against three to four and a half hours in runs
r13 and r26, and the whole command took two hours.

**clocks.** The port skew of ``clk`` at SS was 49.8 ps in ``func`` and
``mbist``, against the specification's 47.15 ps (5% of the period). Four
registers of the header-in port were over: ``u_hdr_rx.ready_q``,
``write_index`` and ``entry_valid[0]`` and ``[1]``. Their clock arrives at
451.6 ps against a mean of 401.8 ps over the 3,819 port registers. At TT
(34.4 ps) and FF (25.2 ps) ``ready_q`` is again the latest, within the
bound.
We timed the release layout with its SPEF and read the clock path of
``ready_q``: it hangs on ``clkbuf_leaf_237_clk``, below
``clkbuf_8_20__f_clk``, and that leaf and the branch above it end about
50 ps after the mean, where the tree builder balanced only the whole tree
(its registers spread from 362 to 486 ps). Run r13 had passed with
28.1 ps on the layout of r12, whose tree the scan order by clock gate and
the hold repair have since changed.

**record.** The exceptions cover 198 endpoints, where ``runs/signoff.csv``
holds 192 from run r13, and the check allows no difference. The audit
counts 66 endpoints in each mode: 6 under the ``rst_n`` and ``lite_rst_n``
bound, 11 under the ``trst_n`` bound, 17 under the reset hold cut, 1 each
under the two synchronizer bounds and their hold cuts, and 14 under the
status bound and its hold cut. Commit 665741f, which came after the layout
of r12, clears the ``tdo`` flop from ``trst_n``, and one more flop under
the ``trst_n`` bound and under the reset hold cut in each of the three
modes accounts for the six. We did not rerun r13's layout to confirm the
old per-exception counts. The figure changes only with a ``--record``
run, which a release run cannot be.

The fix of the first is in commits 4c03c18 and 79c36d3 (run r28): after
the tree is built, a port register of ``clk`` whose clock arrives more
than 25 ps after the port registers' mean moves to the nearest ungated tree
net that arrives near the mean. The second needs the whole ``--record``
run r28 and its ``runs/signoff.csv``.

The other figures equal r24's: setup +33.9 ps (``func`` and ``mbist``,
SS), hold +5.2 ps (every mode, FF), power 79.12 mW at TT, IR drop 1.89%,
DRC 0 outside the 88,094 stock-rule markers, 0 router violations. The
faults check caught all six faults, two of them (the skipped chain flop
and the blind BIST compare) on the layout:

.. code-block:: text

   scan_skipped_flop          the command exited with 2 and printed 'FAIL chain 5'
   mbist_blind_compare        the command exited with 2 and printed 'FAIL macro 4'
   head_read_any_phase        caught by bench:run/test=workload (assertion)
   confirm_stale_entry_state  caught by bench:run/test=fills
   lookup_without_free_entry  caught by bench:run/test=misses (assertion)
   registered_hdr_out_ready   caught by bench:run/test=backpressure,seed=1

Own checks
----------

After the command, ``make signoff`` ran the own checks on the final
netlist and layout (``build/flow/9_eco.v``, ``build/flow/scan_chains.tsv``
and ``build/flow/9_eco.odb``):

.. code-block:: text

   PASS  scan-shift  17 passed, 0 failed
   PASS  xreset  22 passed, 0 failed
   PASS  mbist-gate  240 passed, 0 failed
   PASS  layout-targets  7 passed, 0 failed

The shift simulation played the hand-off STIL through all 16 chains
(2,089 to 2,090 cells each) after the TAP setup. The March C- simulation
played the hand-off SVF on the final netlist, once with every macro good
and once with each macro stuck in turn, which failed its own bit alone.
The four-state reset held ``tdo`` and ``scan_out`` known in every sample.
The layout check gave 53.9% of 81,500 um2, 1.9% of 143,404 cells on SLVT,
no cell in the macro halos, 2,416 ports, signals on M1 to M7, and 16
chains of 2,089 to 2,090 flops.

Hand-off
--------

The stages ahead of the command wrote the views into ``build/handoff``
from the ECO stage's checkpoint, and ``make handoff`` afterwards found
them up to date: the merged GDS (220 MB), the LEF abstract, the slow and
fast Liberty models, each written in a session of its own corner, the
netlist without fill, decap and taps, the SPEF, one SDC a mode, the chain
file, the STIL (16 chains of 2,089 to 2,090 flops, 13 inverting, 3 lockup
latches) and the SVF (a RUNTEST of 250 tck against 124 needed, 2,564
``clk`` cycles of March C- on the largest macro, 14 macros in the fail
map). These views are r24's layout, and since the command failed they are
not release 1.0's.

Not done
--------

- Release 1.0 was not made: the command failed on port skew and on the
  record.
- ``make handoff-check`` and ``make census`` did not run on this build.
  The layout is r24's, whose figures they gave in runs r24 and r25.
