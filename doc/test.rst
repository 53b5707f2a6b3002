Test
====

``talc_fcap`` is tested in production by full scan through 16 chains and by
a March C- memory BIST over its 14 SRAM macros. Both are selected through
the IEEE 1149.1 TAP, which stays out of the chains because it controls the
test. In test mode each SRAM wrapper also observes the inputs of its macro
and replaces its read data with a scan-loaded value, so that no macro is a
black box to scan.

The figures below name the run that made them. Chain figures come from
the layout of run r29, whose chain file is ``build/flow/scan_chains.tsv``
of that run. Runs r30 to r32 built the same layout, and the scan shift
and March C- simulations passed on it in each (the own checks of runs
r31 and r32 ran within their whole sign-off runs).

Scan chains
-----------

Every flop with a scan twin in the kit is swapped for it (``SDFH``) after
the floorplan, and the chains are stitched after the first global
placement. The flops are sorted from south to north and cut into 16 bands
of equal count, one chain a band, so chain 0 is the southernmost. Each
chain's ``scan_in`` and ``scan_out`` ports sit on the west edge at the
height of its band.

.. list-table::
   :header-rows: 1

   * - Figure (run r29)
     - Value
   * - Scan flops
     - 34,338
   * - Chain length
     - 2,146 flops (chains 7 and 15 have 2,147), 0.05% apart
   * - Lockup latches
     - 5, one each in chains 4 to 8
   * - Scan flops on the ``clk_lite`` tree
     - 717
   * - Clock gates
     - 182
   * - Flops left out of the chains
     - 59

Within a band, the flops of the ``clk`` tree come first and those of the
``clk_lite`` tree after them, so a chain crosses from one tree to the other
at most once. Within each tree the flops behind one clock gate run
together, group after group from the north of the band to the south, and
each group runs east through its upper half and back west through its
lower half. Keeping a gate's flops together leaves most hops with a common
clock path below the gate. In run r14, which introduced this order, the
hold delay cells in the routed netlist fell from 23,866 to 8,458.

Each hop runs from the ``QN`` of one flop to the ``SI`` of the next, so the
shifted value is inverted at every flop. The chain file lists the flops
and lockup latches of each chain in order from ``scan_in``, with the clock
tree of each. No chain ends on the first stage of a synchronizer, because
that output must feed its second stage alone.

These flops stay out of the chains:

* the 38 synchronous flops of the TAP (instruction and data shift
  registers, the done synchronizer), which run the test;
* the two flops of the ``test_mode`` synchronizer, which must hold still
  while the chains shift;
* the two-flop chain of each reset synchronizer, which drives its domain's
  reset and must hold still while the chains shift;
* flops with an asynchronous clear, which have no scan twin: the first
  two stages of each reset synchronizer and the TAP state, instruction,
  ``test_mode``, ``bist_enable`` and ``tdo`` flops.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from the ``clk`` tree to the ``clk_lite`` tree, a
low-transparent latch (``DLLx1``) clocked by the last ``clk`` flop's clock
net holds that flop's bit for half a cycle. The skew between the two trees
then cannot race the first ``clk_lite`` flop. The latch adds no shift
cycle.

Clock gates
~~~~~~~~~~~

Every clock gate is a kit ICG with its functional enable on ``ENA`` and
``scan_en`` on its test enable ``SE``. The RTL instantiates each as
``ICGx1``, and the layout's repair upsizes them. In the routed netlist of
run r15 all 181 are larger cells, from ``ICGx2`` to ``ICGx8DC``. While
``scan_en`` is 1 every gate passes the clock, so each flop shifts. In a
capture cycle ``scan_en`` is 0 and each gate follows its functional
enable, which the loaded pattern sets.

Shift timing
~~~~~~~~~~~~

The tester drives ``clk`` and ``clk_lite`` alike at 10 ns, rising
together, and the scan ports have 5 ns of the period outside the block.
This is the ``shift`` mode of the constraints, with ``test_mode`` held at 1
and ``scan_en`` free. One load of the longest chain takes 2,147 cycles, or
21.5 us. The chains were ordered for hold, and sign-off timed the shift
mode with the functional ones. In run r14 the worst hold slack at the fast
corner was +9.2 ps over every mode, shift included. In run r13 the shift
setup slack at the slow corner was +728.6 ps.

``scan_out[k]`` is the tail of chain ``k`` ANDed with the synchronized
``test_mode``, so the scan outputs are 0 in the functional and MBIST modes.
The AND opens two ``clk`` edges after SCAN_MODE is selected.

Memory BIST
-----------

The BIST controller (``u_mbist``) sits at mid-strip on ``clk`` and drives
a registered bus to the 14 wrappers: active, chip enable, write enable, an
8-bit address, the data value, check and clear. While active, each wrapper
hands its macro to the bus and writes the value to every data bit. It
compares each read word against all ones or all zeros and keeps a sticky
fail bit, so only 14 fail bits return to the TAP.

The test is March C- with one solid data background, one operation each
``clk`` cycle:

#. up, write 0;
#. up, read 0 and write 1;
#. up, read 1 and write 0;
#. down, read 0 and write 1;
#. down, read 1 and write 0;
#. down, read 0.

The bus walks 256 addresses. The 64-word header-buffer macros take only
addresses 0 to 63, and their compare is masked above that. All macros run
at once, so the largest (256 words) sets the run time: 10 operations on
256 addresses give 2,560 cycles. With the two-flop synchronizer of the
start, one cycle to start and one for the last compare, done rises 2,564
``clk`` cycles after MBIST_RUN reaches the controller, which is 2.42 us at
0.943 ns. In the gate-level check of run r15, done read 1 at the seventh
status read, 3.3 us after the start of the simulation with the reset and
the TAP loads included.

TAP sequence
~~~~~~~~~~~~

The instruction register is 4 bits and captures 0b0101.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Use in test
   * - 0x1
     - IDCODE
     - selected in Test-Logic-Reset, reads 0x17A1C001
   * - 0x2
     - SCAN_MODE
     - sets ``test_mode`` until another instruction or Test-Logic-Reset
   * - 0x3
     - MBIST_RUN
     - starts one March C- pass; the enable stays set until
       Test-Logic-Reset
   * - 0x4
     - MBIST_STATUS
     - 15 bits, done in bit 0 and the fail bit of macro ``m`` in bit
       ``m`` + 1, all zero until done
   * - others
     - BYPASS
     - 1 bit

A BIST run goes as follows:

#. Reach Test-Logic-Reset with ``trst_n`` or five ``tck`` edges with
   ``tms`` = 1.
#. Shift in and update MBIST_RUN. The enable reaches ``clk`` through a
   two-flop synchronizer and the March starts.
#. Shift in and update MBIST_STATUS, then read its 15 bits. Repeat the
   read until done is 1. Done crosses back into ``tck`` through a two-flop
   synchronizer, and the fail bits are captured only once it is 1. At
   20 ns, the 2.42 us of the March are about 121 ``tck`` cycles.
#. Return to Test-Logic-Reset, which clears the enable and releases the
   macros.

The BIST description for the tester is
``build/handoff/talc_fcap_mbist.svf`` (``make svf``), and the scan
description is ``build/handoff/talc_fcap.stil`` (``make stil``).

Fail bits
~~~~~~~~~

The places are the lower-left corners and orientations of the macros in
the floorplan of run r15. A mirrored macro (``FN``) has its pins on its
east side. Each action-store pair faces across its pin channel.

.. list-table::
   :header-rows: 1

   * - Index
     - Status bit
     - Instance
     - Holds
     - Place (um)
   * - 0
     - 1
     - ``u_ks_w0_m0``
     - key store way 0, bits 127:0
     - west edge, key-store band, (1.08, 450.10), FN
   * - 1
     - 2
     - ``u_ks_w0_m1``
     - key store way 0, bits 255:128
     - west edge, key-store band, (1.08, 365.14), FN
   * - 2
     - 3
     - ``u_ks_w0_m2``
     - key store way 0, bits 383:256
     - west edge, key-store band, (1.08, 280.13), FN
   * - 3
     - 4
     - ``u_ks_w1_m0``
     - key store way 1, bits 127:0
     - east edge, key-store band, (136.96, 450.10), N
   * - 4
     - 5
     - ``u_ks_w1_m1``
     - key store way 1, bits 255:128
     - east edge, key-store band, (136.96, 365.14), N
   * - 5
     - 6
     - ``u_ks_w1_m2``
     - key store way 1, bits 383:256
     - east edge, key-store band, (136.96, 280.13), N
   * - 6
     - 7
     - ``u_as_m0``
     - action store, bits 127:0
     - west edge, action band, outer, (1.08, 99.50), FN
   * - 7
     - 8
     - ``u_as_m1``
     - action store, bits 255:128
     - west edge, action band, inner, (21.80, 99.50), N
   * - 8
     - 9
     - ``u_as_m2``
     - action store, bits 383:256
     - east edge, action band, inner, (116.24, 99.50), FN
   * - 9
     - 10
     - ``u_as_m3``
     - action store, bits 511:384
     - east edge, action band, outer, (136.96, 99.50), N
   * - 10
     - 11
     - ``u_hb_m0``
     - header buffer, window bits 255:0
     - west edge, buffer band, upper, (1.08, 232.32), FN
   * - 11
     - 12
     - ``u_hb_m1``
     - header buffer, window bits 511:256
     - west edge, buffer band, lower, (1.08, 184.51), FN
   * - 12
     - 13
     - ``u_hb_m2``
     - header buffer, window bits 767:512
     - east edge, buffer band, upper, (120.43, 232.32), N
   * - 13
     - 14
     - ``u_hb_m3``
     - header buffer, window bits 1023:768
     - east edge, buffer band, lower, (120.43, 184.51), N

SRAM observability
------------------

Scan alone sees little of the defects between a macro and the logic
around it. In Defect Coverage Analysis of Partitioned Testing, Section 8,
Table 11 gives the share of likely bridging defects that involve a line of
an embedded memory, and most of them are unobservable in scan mode because
their effect starts at a memory node. Table 10 gives a further share on
the scan system and its global control lines. We therefore observe each
macro's inputs and control its outputs in test mode, and leave the array
itself to the BIST.

Each wrapper has two 32-bit registers of scan flops, ``observe_q`` and
``bypass_q``. While ``test_mode`` is 1, every capture loads ``observe_q``
with an XOR compaction of the macro's pins and ``bypass_q`` with the old
``observe_q``. The pins are taken after the BIST multiplexer, so both the
functional port and the BIST bus are observed.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Bits of ``observe_q``
     - Read data in test mode
   * - ``sram_256x128`` (key store, action store)
     - bit ``i`` is the XOR of write data bit ``i`` of the four 32-bit
       words, and bits 7:0 add the address, bit 8 the write enable and
       bit 9 the chip enable
     - ``bypass_q`` repeated four times
   * - ``sram_64x256`` (header buffer)
     - bit ``i`` is the XOR of write data bit ``i`` of the eight 32-bit
       words, and bits 5:0 add the address, bit 6 the write enable and
       bit 7 the chip enable
     - ``bypass_q`` repeated eight times

The read data that the logic sees in test mode is the scan-loaded
``bypass_q``, not the macro's unknown contents. A pattern with two
captures sees written data return as read data. In scan, the macro's own
read data reaches a flop only through the BIST compare, whose AND or OR of
the whole word feeds the fail flop. The BIST covers those outputs.

Crossings and resets in test
----------------------------

``test_mode`` comes from a ``tck`` flop in the TAP and reaches the 14
wrappers without a synchronizer. It is static during a test, since the
TAP changes it only between tests with traffic stopped, and sign-off
treats it as a static crossing. The constraints hold it at 1 in the
``shift`` mode and at 0 in the others. A two-flop synchronizer brings it
into ``clk`` for the tested flag and the ``scan_out`` gates.

``bist_enable`` enters ``clk`` through a two-flop synchronizer in the
controller, and done returns to ``tck`` through another, which
Test-Logic-Reset clears. The 14 fail bits settle before done rises and are
taken only with the synchronized done.

Scan and BIST overwrite the flops and the macros. The synchronized
``test_mode`` or BIST enable sets a sticky tested flag in the main domain
(``STATUS`` bit 1). While it is set, the header-in and fill ports stay
closed, no new packet is sent, the valid bits are cleared in every cycle
and ``CTRL.ENABLE`` is ignored. Only ``rst_n`` clears the flag, also after
a BIST stopped by ``trst_n``. After a test:

#. Return the TAP to Test-Logic-Reset. With SCAN_MODE or MBIST_RUN still
   selected, the flag would be set again as soon as the reset ends.
#. Assert and release ``rst_n``, and after a scan test ``lite_rst_n`` too.
   The cache then reads as empty.
#. Reload every record of the action store over AXI4-Lite.
#. Write ``CTRL.ENABLE``.

During a scan test ``rst_n`` and ``lite_rst_n`` must stay released and
``trst_n`` high, with SCAN_MODE selected and the TAP idle. The flops take
their resets synchronously, so a reset during capture would overwrite the
pattern, and a main reset also clears the ``test_mode`` synchronizer,
which closes the scan outputs.

Checks
------

Our own checks run on a routed netlist without delays, with the kit's cell
models and our models of the two macros:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Last result
   * - ``make scan-shift``
     - shifts known data through all 16 chains at 10 ns and compares
       what leaves each ``scan_out`` with the chain file's order
     - run r15, 16 of 16 chains
   * - ``make mbist-gate``
     - runs March C- through the TAP on clean macros and again with a
       stuck bit injected into a macro, and expects that macro's fail bit
       alone
     - run r15, 45 of 45
   * - ``make xreset``
     - four-state simulation of the RTL and the netlist from unknown
       flops, in which no control output may stay unknown after reset
     - run r15, 22 of 22

Both test checks were seen to fail on a bad netlist in run r22, and the
sign-off configuration plants these as faults at a release, because they
need a routed layout. ``tests/cases/scan_skipped_flop.tcl`` makes flop
1,000 of chain 5 shift from flop 998, which ``make scan-shift`` must fail
on chain 5. ``tests/cases/mbist_blind_compare.tcl`` ties the fail flop of
``u_ks_w1_m1`` clear, which ``make mbist-gate`` must fail on macro 4 in
its stuck-bit run.

What was not done
-----------------

* No ATPG pattern set has been generated, and there is no fault coverage
  figure for stuck-at, transition or bridging faults.
* Capture runs at the 10 ns shift clock only. No at-speed capture has
  been set up.
* The shift check simulates without delays. Shift timing rests on
  sign-off's ``shift`` mode.
* The BIST uses one solid data background and gives one pass or fail bit
  a macro, with no repair, no retention test and no failing address.
* The XOR compaction loses two errors in one bit position of the same
  capture, and the read data can be set only in groups, bit ``i`` of
  every 32-bit word taking the same value.
* We have not analysed the defects of Table 10 for this block. The global
  test controls ``scan_en`` and ``test_mode`` get no observation of their
  own beyond the chain shift and the wrapper registers.
