Integration notes
=================

``talc_fcap`` is delivered as one flat hard block, a strip of 154.764 by
536.22 um (commit ba7e92a). The parser sits to the north and feeds the
header-in port, the queue manager to the south takes the header-out port,
and the flow-table manager across the die talks to the miss and fill ports
on the east edge. The AXI4-Lite port, the clocks, the resets, the TAP and
the scan ports are on the west edge. The ports and registers are
specified in the Interface document.

What the chip must provide
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - ``clk``
     - 0.943 ns from the chip PLL, running whenever a reset is released
   * - ``clk_lite``
     - ``clk``/2 from the chip divider, rising on every second rising edge
       of ``clk``, the same clock (or its phase) that the AXI4-Lite master
       uses
   * - Skew between ``clk`` and ``clk_lite``
     - at most 20 ps between coincident rising edges at the two ports, at
       every corner
   * - ``tck``
     - at most 50 MHz, asynchronous
   * - Input and output delays outside the block
     - header in and out 380 ps, miss and fill 515 ps, AXI4-Lite 950 ps,
       TAP 10 ns, scan 5 ns in shift
   * - Drivers and loads at the ports
     - inputs driven at least as strongly as ``BUFx4_ASAP7_75t_R``,
       outputs loaded with 5 fF at most
   * - AxPROT
     - tied off outside the block, which has no such inputs
   * - ``tdo``
     - retimed to the falling edge of ``tck`` before the package pin
   * - Power
     - VDD/VSS bump array at 50 um pitch over the block, 3 columns by 10
       rows about the core centre, M8 and M9 kept for the block's supply
       mesh

Clocks
------

``clk_lite`` enters on its own port, so the AXI4-Lite port is timed
against the divided clock at the boundary, and the chip's divider decides
the phase for both sides. The block holds no synchronizer between ``clk``
and ``clk_lite``. Its paths between the two clocks are timed as related
paths of one ``clk`` period.

The chip must keep the coincident rising edges of ``clk`` and ``clk_lite``
within 20 ps of each other at the block's ports. The block's constraints
carry these 20 ps as inter-clock uncertainty, on top of the clocks' own, so
paths between the two clocks are closed with 48 ps of setup and 28 ps of
hold uncertainty. A skew above 20 ps at the ports is not covered and can
fail hold in silicon.

Resets and power-up
-------------------

The three resets are active low, may be asserted at any time without a
clock, and are released asynchronously. Each domain leaves reset two
rising edges of its clock after the release, so the clocks must run while
a reset is released.

At power-up:

- Hold ``trst_n`` low. It clears the TAP state, the instruction,
  ``test_mode`` and the BIST enable asynchronously, so the block cannot
  power up in test mode even while ``tck`` is stopped. A chip without a
  TRST pin drives ``trst_n`` from its power-on reset.
- Hold ``rst_n`` and ``lite_rst_n`` low until ``clk`` and ``clk_lite`` are
  stable, then release them in either order.
- Release ``trst_n`` while ``tms`` is 1, or leave it low in the field.

The macros power up with random contents, so firmware loads the action
store before it opens the ports.

TAP chain and TDO
-----------------

``tdo`` is launched on the rising edge of ``tck``, and the next TAP in the
chip's chain samples it on the following rising edge, with 10 ns of the
20 ns period outside the block. A falling-edge launch would leave no time
for that path. At the package pin, IEEE 1149.1 requires TDO to change on
the falling edge, so the chip's own TAP retimes it there with a
falling-edge flop. The bit sequence seen at the pin is then the standard
one.

The block has no TDO enable. The chip's TAP drives its pin enable from its
own state. Outside Shift-IR and Shift-DR the block's ``tdo`` is 0.

Header in
---------

The parser sends each packet as two beats, beat 0 with ``tlast`` = 0 and
beat 1 with ``tlast`` = 1. The block recovers the framing by itself after a
reset of either side. It drops a lone beat 1, and a beat 0 that arrives
where a beat 1 is due replaces the held beat 0. Both count in
``CNT_RX_DROP``.

Header out
----------

The queue manager gets two beats a packet, back to back while it is ready.
A main reset of the block can cut a packet after beat 0. The queue manager
recognizes it by this rule:

- A beat 0 (``tlast`` = 0) arriving where a beat 1 is due means that the
  held beat 0 was cut. The queue manager discards the held beat and takes
  the new one as the start of a packet.

After a reset of the queue manager alone, it can see a beat 1 where a beat
0 is due, and it drops that beat.

While the chip is in scan test, every output of the block may toggle. The
chip keeps its neighbours in test, or has them ignore the block, until the
block has been reset after the test.

Miss and fill
-------------

- The flow-table manager answers every request that it takes with exactly
  one fill, echoing the request's tag, key and hash.
- After a main reset of the block, fills for requests taken before it may
  still arrive. The block drops them on a key mismatch, so the manager need
  not discard them.
- Packets leave in order, so a request left unanswered stops all traffic
  behind it. A reset of the flow-table manager that loses requests must
  therefore be followed by a reset of this block.
- ``fill_ready`` stays low while the ports are closed.

Firmware sequences
------------------

Reset and start
~~~~~~~~~~~~~~~

#. Assert ``rst_n`` and ``lite_rst_n`` with the clocks running, and
   release them.
#. Read ``ID`` (0x7A1C0100), then read ``STATUS`` until it answers with
   OKAY. The ports are closed and the tested flag is clear.
#. Load the action store as below.
#. Write ``LEASE``, usually 0.
#. Write ``CTRL`` with ENABLE (bit 0) and check ``STATUS`` bit 0.

A main reset keeps the action-store contents but clears the cache, the
counters, the epoch and the lease, and closes the ports. Unless a test has
run, firmware can go straight to step 4.

Loading the action store
~~~~~~~~~~~~~~~~~~~~~~~~

A record is two words, word 0 (micro-ops, lengths and operands) at its
pointer ``p`` and word 1 (the template) at ``p`` + 1. For each word:

#. Write ``STAGE0`` to ``STAGE15`` with the 512-bit word. The staging
   registers keep their values after a commit, so only the ones that change
   need writing.
#. Write the word's address to ``COMMIT`` and wait for its B response.
#. On SLVERR, the main domain was reset. Start again from Reset and start.

While traffic runs, firmware writes only records that no cached flow and
no packet in flight can use, such as new pointers, or a record freed by
the sequence below. Each commit costs the traffic one packet slot.

After a reset of the AXI4-Lite domain alone, the staging registers read
zero and the last commit may or may not have been written. Firmware stages
and commits that word again. Traffic, the epoch, the lease and the
counters are not affected.

Reusing an action record
~~~~~~~~~~~~~~~~~~~~~~~~

A flow's action changes by a new record at a new pointer, which the
flow-table manager gives in its next fill for that flow. The old record may
be rewritten only once no cached flow and no packet can still reach it:

#. Withdraw the flow in the flow-table manager. It sends no more fills
   that carry the old pointer, and every such fill that it has already
   offered on the fill port has been taken.
#. Write ``CTRL.FLUSH``. Or write ``CTRL`` with EPOCH_ADVANCE, then write
   ``LEASE`` with the new epoch.
#. Write ``CTRL.DRAIN`` and read ``STATUS`` until bit 2 (drain done) is 1.
   No packet in the block now uses the old pointer.
#. Stage and commit the new words at the old pointer.

A flush or an epoch advance also cancels the cache write of every fill
that the block took up to the ``CTRL`` write's handshake. A fill with the
old pointer therefore cannot make the flow valid again after step 2, and
no drain is needed ahead of it. A ``LEASE`` write alone cancels no fill,
because a line keeps the epoch of its write as its age. The epoch is
therefore advanced before the lease is raised.

A flush or a lease move withdraws every cached flow, and each then misses
once, so firmware collects record changes and withdraws them together.

Lease and epoch
~~~~~~~~~~~~~~~

Each install records the epoch at that moment as the entry's age, and a
hit whose age is below ``LEASE`` counts as a miss. This bounds how long a
cached flow can outlive a change in the flow-table manager.

- Write ``CTRL`` with EPOCH_ADVANCE (bit 2) at a steady interval, and read
  ``EPOCH`` to know the current value.
- To keep flows for ``N`` epochs, write ``LEASE`` = ``EPOCH`` - ``N`` once
  that is above the current lease. A flow installed more than ``N`` advances
  ago then misses and is fetched again from the flow-table manager.
- To expire every cached flow at once, advance the epoch and write
  ``LEASE`` with the new value.
- Keep ``LEASE`` at most ``EPOCH``. A larger lease expires each flow as it
  is installed, and every packet then misses.
- Never lower ``LEASE`` before a FLUSH: a lower lease makes expired lines
  hit again.
- On the wrap from 0xFFFF to 0, the block clears the valid bits and the
  lease by itself. Every flow misses once, and firmware counts ``N`` again
  from 0 before it raises the lease.

The epoch and the lease live in the main domain. A reset of the AXI4-Lite
domain keeps them, and ``rst_n`` clears both to 0.

After a test
~~~~~~~~~~~~

SCAN_MODE and MBIST_RUN overwrite the flops and the macros and set the
tested flag (``STATUS`` bit 1), which keeps the ports closed and makes
ENABLE ignored. This also holds for a BIST stopped by ``trst_n``.

Before a test, firmware stops the traffic upstream and waits until the
block is at rest. A packet released just before the BIST starts can read
macros that the BIST is already driving, and then leaves with undefined
content. After the test:

#. Return the TAP to Test-Logic-Reset, by ``trst_n`` or five ``tck`` edges
   with ``tms`` = 1.
#. Assert and release ``rst_n``, and after a scan test ``lite_rst_n`` too.
#. Reload every record of the action store.
#. Write ``CTRL.ENABLE``.

Hand-off views
--------------

``make handoff`` writes every view from the final layout, the checkpoint
of the ECO stage, into ``build/handoff``. Release 1.0's views come from
the build of its release run, r32. The hand-off check on them fails by
0.2 ps on the ``tck`` group at FF (the two timers' reconvergence credit on
paths launched on the falling edge of ``tck``), as on run r31's views; on
run r28's views, before the repairs, it passed.

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
     - Contents
     - How it was checked
   * - ``talc_fcap.gds``
     - all
     - the merged layout: the kit's cell layouts in the final DEF. The
       SRAM macros are empty cells, since the kit ships no layout for
       them, and the chip's merge takes their layouts from the memory
       supplier
     - the sign-off command's drc and lvs checks read the same file
       (``build/flow/final.gds``)
   * - ``talc_fcap.lef``
     - all
     - abstract: outline, signal pins on M5 to M7, VDD and VSS pins on M9,
       obstructions on the layers that the block uses
     - not checked by a tool of its own; its pins come from the same
       database that sign-off's lvs check traced
   * - ``talc_fcap_slow.lib``
     - SS 0.63 V 100 C, functional
     - timing model
     - timed in the block's port context against the routed netlist with
       its SPEF (``make handoff-check``, run r20)
   * - ``talc_fcap_fast.lib``
     - FF, functional
     - timing model
     - as the slow model
   * - ``talc_fcap.v``
     - all
     - the final netlist, with scan and hold cells, without fill, decap
       and tap cells
     - the project's scan shift, four-state reset and March C-
       simulations ran on the same netlist with those cells
       (``build/flow/9_eco.v``)
   * - ``talc_fcap.spef``
     - both corners
     - parasitics extracted from the final layout with the kit's rules
     - read by ``make handoff-check``. Sign-off extracts its own
   * - ``talc_fcap_func.sdc``, ``talc_fcap_shift.sdc``,
       ``talc_fcap_mbist.sdc``
     - one mode each, both corners
     - stand-alone constraints. Every port delay is a number, taken
       against the clock at a register's clock pin that the hand-off
       netlist holds (``-reference_pin``), and no file sources another or
       reads a variable
     - ``make handoff-check`` reads each file alone with the netlist and
       SPEF, in the layout tool and in OpenSTA, and compares its slacks
       with those of the project's constraints (run r20)
   * - ``talc_fcap_scan_chains.tsv``
     - shift
     - the scan order: chain, position from ``scan_in``, instance, kind
       (flop or lockup latch) and clock
     - the layout check traces every chain through the final database
   * - ``talc_fcap.stil``
     - shift and capture
     - IEEE 1450 description of the test setup through the TAP, the 16
       chains, and the shift and capture timing
     - played by ``make scan-shift`` on the final netlist
   * - ``talc_fcap_mbist.svf``, ``talc_fcap_mbist_map.tsv``
     - MBIST
     - the TAP sequence that runs March C- on all 14 macros and reads
       MBIST_STATUS, and the map from each fail bit to its macro and
       place
     - played by ``make mbist-gate`` on the final netlist, clean and with
       each macro stuck in turn

The Test notes describe the STIL and SVF in full.

Each timing model is written in a session that loads only its own corner.
With both corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the top level. The models
are written without the ports' driving cells, so the top level adds its
own drivers once. Paths inside the block that the constraints bound with
``-to`` exceptions (the synchronized crossings between ``tck`` and
``clk``) are left out of the models, so they are timed only inside the
block. The models describe the functional mode, in which ``test_mode``
holds ``scan_out`` at 0, so those 16 outputs have no arcs. Shift timing
at the block's ports is in ``talc_fcap_shift.sdc``. One set of extraction
rules serves both corners, so both models read the same SPEF.

The models were timed against the routed block in the same port context
(``make handoff-check`` on the views of runs r31 and r32, which gave the
same tables). Outside the resets they
agree within 1.8 ps at both corners. A model is on the optimistic side by
at most 1.3 ps (TAP output hold at SS), and on header-in hold it is 0.3 ps
(SS) and 0.4 ps (FF) on the pessimistic side, where the block itself has
9.6 ps of slack at FF. The views of runs r24 and r28 were up to 3.7 ps
optimistic on header-in hold, so the chip should keep 2 ps of hold margin
at every interface when it times the block through the models.

The reset inputs are the exception. The block bounds ``rst_n`` and
``lite_rst_n`` by a max delay of one ``clk`` period (943 ps) from the port
to their synchronizers, and ``trst_n`` by 10 ns, both ignoring clock
latency. The routed block meets them with 905 ps of slack at SS and
926 ps at FF in the hand-off check's port context (runs r31 and r32). The models can
express these paths only as recovery checks against the clock pin, with
the block's clock latency folded in, and then report 346 ps (SS) and
195 ps (FF) more slack than the block has. The resets are asynchronous and
are synchronized inside the block, so the chip times its reset network to
the block's ports by its own rules and does not rely on the models'
reset arcs.

OpenSTA 3.1.0 reads the hand-off SDC without warnings and, on the
hand-off netlist and SPEF, gives every path group of every mode and corner
within 0.3 ps of the layout tool (run r25). That holds with the layout
tool timing the inputs of a gate that carry one signal one by one, as
OpenSTA does. By default the layout tool times them as switching
together, which made the TAP's inputs 15.5 ps (SS) and 7.4 ps (FF) later
and ``clk_lite`` hold 1.8 ps worse than in OpenSTA (run r24), on
``OA332x1`` and ``OA33x2`` gates that take one net on several inputs. The
block's flow and the timing models use that default, which is the
pessimistic side, so a chip that times the block in OpenSTA sees the same
or slightly more slack.

The TAP instructions, the MBIST_STATUS layout and the macro order of the
fail bits are in the Interface document, section TAP, and the scan ports
in its section Scan. The chain file above gives the order of the flops on
each chain.

Power
-----

The block's grid is an M8 and M9 mesh fed from the bump array over it.
The specification's static IR limit of 3% per rail at 1.25 times peak power
is measured from the bumps, and the block takes all of it, since no level
of the chip's grid lies between the bumps and the block's mesh. A chip that
inserts a grid of its own between them must share the limit out, since the
drops add.
