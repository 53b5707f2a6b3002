r17: inverters behind the registers
===================================

Run r17 is the flow of commit 665741f on the branch ``synth``, with one
change in the synthesis settings (``tools/synth.tcl``), made in a build of
its own and left uncommitted. It tried to fold the inverter that follows most registers
into the logic that reads them. The baseline is main's build of the same
commit. The change gave a smaller netlist by area, but more placed and
routed cells and 16 ps less setup slack after routing, so it stays off
main.

Cause
-----

The kit's scan flops and the plain flops that synthesis maps to drive QN
only. Synthesis keeps every register at the RTL's polarity so that the
equivalence check can pair registers one to one, so a register whose
readers want its true value gets an inverter after QN. We followed every
inverter of main's synthesized netlist back to its driver and forward to
its readers:

.. list-table::
   :header-rows: 1

   * - Inverters in main's synthesized netlist (117,433 cells)
     - Count
   * - All inverters
     - 22,169
   * - Inverters on a register's QN
     - 14,042
   * - of these, with a flop D pin, a macro pin or a port among the readers
     - 5,402
   * - of these, with logic readers only
     - 8,640

The 13,721 flop D pins behind such inverters are register-to-register
moves, such as the shifter windows. A flop that must store the true
value can take nothing but the true value, so these 5,402 inverters stay
under the polarity rule wherever they are placed. The 8,640 others feed
logic alone, mostly the and-or cells that build the window multiplexers
(AO332, AO32) and the key compares (AO221, XNOR2). A reader of that kind
can take QN directly only if the cone behind it turns to its inverting
dual, and the kit has most of its inverting complex gates (AOI32, AOI332,
OAI33, NAND4 and the like) in narrow sizes only, which the synthesis and
layout cell lists bar. The inverting cells left are the small ones (NAND2,
NOR3, AOI21, OAI22 and a few more), so the wide and-or readers cannot take
the QN phase.

What was tried
--------------

Each line is one synthesis of the full RTL with all else as on main. The
area includes the 19,830 um2 of macros, and the slack is synthesis's own
estimate of the layout.

.. list-table::
   :header-rows: 1

   * - Synthesis setting
     - Cells
     - Area (um2)
     - Inverters
     - On a QN
     - Estimated slack (ps)
   * - main
     - 117,433
     - 39,017.0
     - 22,169
     - 14,042
     - +2
   * - higher price on pin load
     - 121,678
     - 39,481.0
     - 25,401
     - 16,084
     - +3
   * - price on signals read in both phases
     - 121,727
     - 39,469.7
     - 21,740
     - 14,933
     - 0
   * - area goal
     - 117,433
     - 39,017.0
     - 22,169
     - 14,042
     - +2
   * - higher search effort
     - 114,727
     - 38,897.5
     - 20,338
     - 13,913
     - +1
   * - second pass over main's netlist, logic rebuilt around its flops
     - 130,584
     - 40,189.1
     - 22,484
     - 14,150
     - -17
   * - inverting narrow cells allowed
     - 119,122
     - 37,540.9
     - 17,166
     - 11,482
     - +4
   * - inverting narrow cells of xp5 and up allowed
     - 126,102
     - 37,959.6
     - 21,183
     - 14,187
     - -13
   * - inverting narrow cells allowed, higher search effort
     - 116,498
     - 37,436.2
     - 13,074
     - 8,163
     - +2

The second pass, which maps the logic again with the flops and their QN
pins fixed, still put 14,150 inverters on QN pins, so the mapper does not
lack the chance to see QN, only the cells to use it. The area goal kept
the balanced netlist. We took the last line as the attempt: the inverting
AOI, OAI, NAND, NOR and XOR cells of the narrow sizes allowed in
synthesis, with the higher search effort. It removed 5,879 of the 8,640
inverters with logic readers and left the 5,402 with flop, macro or port
readers as they were. It also turned 56,144 of the 116,498 cells into
narrow cells, far beyond the readers of registers (OAI22xp33 alone
16,560 times across the three threshold voltages). That netlist was
placed and routed with four threads, and main's layout came from eight.

Result
------

Timing is the flow's own report at each stage, at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - main
     - r17
   * - Synthesized cells
     - 117,433
     - 116,498
   * - Synthesized cell area without macros
     - 19,187 um2
     - 17,606 um2
   * - Synthesized inverters (on a QN)
     - 22,169 (14,042)
     - 13,074 (8,163)
   * - Placed cells, taps and fill aside
     - 130,185
     - 133,680
   * - Buffers and inverters added by placement repair
     - 10,268
     - 15,436
   * - Setup WNS after detailed placement
     - +28.1 ps
     - +2.3 ps
   * - Setup and hold WNS after the clock tree
     - +10.9 ps, +14.8 ps
     - +16.3 ps, +15.0 ps
   * - Routed cells, taps and fill aside
     - 140,010
     - 143,334
   * - Routed inverters on a QN
     - 14,115
     - 8,021
   * - Hold delay cells, routed
     - 7,437
     - 9,182
   * - Movable cell area, routed
     - 23,786 um2
     - 22,688 um2
   * - Utilization, routed
     - 54.4%
     - 53.1%
   * - Setup and hold WNS after routing
     - +28.2 ps, +14.9 ps
     - +12.0 ps, +15.0 ps
   * - Router violations
     - 0
     - 0
   * - Wire length
     - 1,706,345 um
     - 1,635,259 um
   * - Global route edges over the adjusted capacity (each with free
       tracks)
     - 46
     - 21

The narrow cells drive weakly, and the layout's own cell list still bars
the narrow sizes, so most of them have no stronger size that repair may
take. Placement repair added 5,168 more buffers and inverters than on
main. The worst
routed setup path runs from ``u_hdr_rx.read_index`` into the hash at
``u_flow_hash.partial[25]`` through a chain of XNOR2xp5, XOR2xp5,
OAI22xp33 and AOI22xp33 cells::

  44.2  720.3 v _144567_/Y (OAI22xp33_ASAP7_75t_L)
  76.1  901.9 ^ _167469_/Y (AOI22xp33_ASAP7_75t_L)
  75.6 1161.4 v _183701_/Y (XNOR2xp5_ASAP7_75t_L)
  58.9 1220.3 v _183742_/Y (XNOR2xp5_ASAP7_75t_L)
  50.4 1270.7 v _183761_/Y (XNOR2xp5_ASAP7_75t_L)
        12.0   slack (MET)

The area fell by 4.6% after routing, and the wire by 4.2%, but the cell
count rose by 2.4% and the setup slack after routing fell from +28.2 to
+12.0 ps. On the terms that we set for the change (fewer cells, timing no
worse, equivalence holding) it does not help, and ``tools/synth.tcl``
stays as it was.

Equivalence
-----------

The change kept every register at the RTL's polarity. The register record
of synthesis lists the same 33,484 registers as main's, with the same
names and pins. The project's check of the placed netlist against the
RTL (``make equiv``) found the two equivalent. That job leaves registers
free to pair as they will, so we also checked the new synthesized netlist
against main's in a job of our own outside the project, register by
register and with equal polarity. It proved the two equivalent, with
33,665 registers and clock gates paired, none unpaired and none stored
as its complement.

Sign-off on the routed layout, ``--only size,equiv,rtl,structure``::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed

The rtl check, which takes about an hour on this design, was still
running when this record was written.

What was not run
----------------

The route of main's build and this one differ in thread count, so small
differences in the routed figures may come from that alone. The sign-off
timing (slack, electrical), the scan shift and BIST simulations, the DRC
and the power checks were not run on this layout. The narrow cells were
not also freed in the layout's cell list (``flow/settings.tcl``), which
would let repair resize them, and the attempt was not repeated with that.
