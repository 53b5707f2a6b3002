r21: STIL and SVF from the routed database
==========================================

Run r21 writes the test team's two descriptions from the routed database
and makes the project's scan and BIST simulations play them, so that what
was simulated is what is handed off. It ran on main's layout at commit
665741f (routed database, netlist and chain list copied into this run's
build folder) and first on the layout of r14, with the same results.

What is generated
-----------------

``make stil`` and ``make svf`` write into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``talc_fcap.stil``
     - signals and groups, the test setup through the TAP, shift and
       capture timing, the 16 chains, ``load_unload`` and ``capture``
       procedures, the chain flush, what the block needs after a test
     - chain trace of the routed database, ``talc_pkg``, ``jtag_tap``
   * - ``talc_fcap_mbist.svf``
     - TAP reset, IDCODE, MBIST_RUN, the wait, MBIST_STATUS with its
       expected value and mask, the fail map and the wait's derivation as
       comments
     - macro places from the routed database, ``talc_pkg``, ``talc_fcap``,
       ``mbist_ctrl``, ``jtag_tap``
   * - ``talc_fcap_mbist_map.tsv``
     - fail index, status bit, store, macro instance, size, lower left
       corner and orientation of each macro
     - as the SVF

The chain trace (``flow/test_trace.tcl``, in the layout tool) starts at
each ``scan_in[k]`` and follows the netlist through buffers, delay cells
and inverters to the next scan input, lockup latch or ``scan_out`` gate,
keeping the polarity of each stage. It stops with an error where a net
reaches more than one scan input or none. The STIL marks a cell with ``!``
where it loads the inverse of the cell before it, and gives
``ScanInversion`` from the polarity at ``scan_out``. On both layouts the
trace agreed with the flow's chain list flop for flop:

- 33,427 flops in 16 chains, 13 of 2,089 flops and 3 of 2,090.
- Every hop between flops inverts once, at the flop's QN. No hop holds an
  inverter, so the 13 odd chains invert (``ScanInversion 1``) and the 3
  even ones do not.
- Three lockup latches on the ``clk`` tree: chain 5 before cell 1546,
  chain 7 before cell 1981 and chain 8 before cell 2028 (r14: 1546, 1944
  and 2065). Each stands as an annotation of its chain and as a comment
  at its place in ``ScanCells``. They are not scan cells, since they pass
  the bit within the shift cycle.

The test setup asserts ``trst_n``, ``rst_n`` and ``lite_rst_n`` for four
20 ns cycles with the clocks running, releases the two main resets, then
``trst_n``, and shifts SCAN_MODE (0x2) into the instruction register while
``tdo`` shows the capture value 0b0101. Four more cycles let ``test_mode``
cross into the ``clk`` domain. In shift and capture, inputs change at 0 ns
of the 10 ns cycle, ``clk`` and ``clk_lite`` rise together at 5 ns, and
outputs are strobed at 2 ns, 7 ns after the edge that launched them. These
are the tester budgets of the shift constraints (5 ns each way).

The SVF's wait comes from the controller's RTL. March C- takes
1 + 2 + 2 + 2 + 2 + 1 = 10 operations a word over the controller's 256
addresses, 2,560 cycles, and the start synchronizer, the start and the
last compare add 4, so done rises 2,564 ``clk`` cycles after the enable. A
run of ``mbist_ctrl`` alone in the simulator counted the same 2,564. With
one cycle for the asynchronous start this is 2,418.8 ns, 121 ``tck``, and
the done synchronizer adds 3, so 124 ``tck`` at least. RUNTEST waits 250
(5.0 us), 2.0 times that. On r14's netlist a wait of 110 ``tck`` failed and
112 passed, because the MBIST_STATUS instruction adds 13 ``tck`` before its
capture. The expected status is 0x0001 (done, no fail bit) under mask
0x7FFF.

What the simulations read
-------------------------

``make scan-shift`` turns the STIL into a list of drives and strobes
(``checks/scan_shift/stil_vectors.py``) and a module that reads every
scan cell's QN by the instance names of ``ScanCells``. The testbench plays
the test setup and the chain flush with the STIL's waveform times, and
after each of the two loads compares every cell with the value that the
STIL gives it. The reader also holds the flush pattern's strobes to each
chain's ``ScanLength`` and ``ScanInversion``, and the STIL's cells to the
flow's chain list (``SCAN_CHAINS``).

``make mbist-gate`` turns the SVF into ``tck`` cycles with TMS, TDI and the
expected TDO (``checks/mbist_gate/svf_cycles.py``), with the fail map read
from the SVF's comments. A clean run expects the SVF's values. Then each of
the 14 macros that the map names gets a stuck bit in turn, and the run
expects that macro's fail bit alone to turn against the SVF.

.. list-table::
   :header-rows: 1

   * - Check on main's layout (665741f)
     - Result
   * - ``make stil``, ``make svf``
     - written; trace equal to the chain list
   * - ``make scan-shift``
     - 17 of 17: test setup (4 ``tdo`` strobes) and 16 chains, 33,453
       strobes at ``scan_out``, 66,854 cell values
   * - ``make mbist-gate``
     - 240 of 240: 15 runs of 16 checks (44 TAP bits, done, 14 fail bits);
       each stuck macro fails its own bit alone
   * - the same on r14's layout
     - 17 of 17; 48 of 48 with the two stuck macros of that time

On this machine ``make stil svf`` took 5 s from the routed database,
``make scan-shift`` 80 s and ``make mbist-gate`` 2.5 minutes.

Bad inputs
----------

Each case makes a bad netlist, database or description from a good one.
All were run on main's layout.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Result
   * - ``scan_skipped_flop.tcl``
     - scan-shift
     - FAIL chain 5: 1,076 of 2,090 strobes and 1,635 of 4,180 cell values
       wrong, the first at cell 1001; 16 passed, 1 failed
   * - ``trace_skipped_flop.tcl``
     - chain trace
     - refused: chain 5 after stage 999 reaches 2 scan inputs
   * - ``stil_flipped_inversion.tcl``
     - scan-shift
     - refused before the simulation: chain 3's strobe at shift 2089 does
       not follow from ``ScanInversion 0``
   * - ``stil_lost_mark.tcl``
     - scan-shift
     - FAIL chain 9: 1,778 of 4,178 cell values wrong from cell 1200;
       16 passed, 1 failed
   * - ``stil_wrong_instruction.tcl``
     - scan-shift
     - BYPASS in place of SCAN_MODE: every chain fails at ``scan_out``
       while the cells load; 1 passed, 16 failed
   * - ``mbist_blind_compare.tcl``
     - mbist-gate
     - FAIL macro 4 in the run with ``u_ks_w1_m1`` stuck; 239 passed,
       1 failed
   * - ``svf_short_wait.tcl``
     - mbist-gate
     - FAIL done in all 15 runs, and each stuck macro reads 0;
       211 passed, 29 failed
   * - ``svf_swapped_map.tcl``
     - mbist-gate
     - FAIL macros 4 and 5 in each of their stuck runs; 236 passed,
       4 failed

What was not done
-----------------

- No STIL or SVF reader from outside the project was run on the files,
  because none is installed. They were read only by the project's own
  readers, which take the subset that the generators write.
- The STIL has no ATPG patterns. Its ``capture`` procedure was not
  simulated.
- The simulations run without cell delays, so the waveform times are
  played in order but not checked against timing.
- The SVF drives the block's TAP alone. The chip's TAP chain sets its
  own header and trailer lengths, and the tester must run ``clk`` and
  release ``rst_n`` before the file, as its comments say.
- ``make handoff`` does not yet build the two descriptions.
