r08 to r10: a full M8 and M9 mesh, denser M7, port buffers
==========================================================

Run r07 failed static IR drop at 5.9% (VDD) and 8.7% (VSS) against the
specification's 2.4%. Sign-off extracts M8 and M9 at 0.4 ohm a square,
and the grid had a single 1.6 um strap pair under each bump row and
column, so each bump's current crossed up to 50 um of a 12.5 ohm strap.
An estimate of that path alone gives about 20 mV.

r08: straps over all of M8 and M9
---------------------------------

M8 and M9 carry nothing but the supply. Commit b7f565b covers both with
1.8 um straps at a 3 um pitch, VDD and VSS in turn, and joins each
crossing of one net's straps with at most 4 by 4 cuts (1.805 um and wider
straps need two cuts on every via). The bump array is unchanged. Each
bump's 16 um pad now covers two or three M9 straps of its net, and every
one of them is a feed point, at three places along it (120 points on VDD,
105 on VSS, printed by ``make bumps``).

The flow was run again from the power grid in a build folder of its own,
then only the IR check of the sign-off command (``--only ir``)::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.4483 % (at most 2.4), 17.1 mV at port_buffer_1 (82.296, 534.33)

VSS passed. The VDD drop read 2 to 13 mV over the core, and above 14 mV
only in the top 10 um of the north edge, where the input port buffers of
the header-in port stand in a dense band. There the mesh reaches down
through M7 straps every 21.6 um, so M6 carried the current of those rows
up to 10.8 um sideways, and the last M5 stubs above the top M6 strap
carried the rest.

r09: M7 at the M6 pitch
-----------------------

Commit d96d235 draws the M7 straps half as wide (0.288 um) at the M6 pitch
of 10.8 um. They take the same tracks as before. With M8 straps every
6 um of each net, an M7 strap carries its current only a few um, so its
narrower width costs little, while M6 now carries current at most 5.4 um.
The flow was run again from the power grid, and the sign-off command was
started on the result with ``--only ir,routing,drc,slack,electrical``. It
reported three checks, and was then stopped, with its routing and DRC
checks in their first strips and windows, to free memory for the run of
r10 and for the CI run::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: lite_rst_n
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 105 points of power.sources

The IR reports read 2.36% (16.5 mV) on VDD and 2.19% (15.3 mV) on VSS.
The VDD peak is still at the north edge among the port buffers, near
x = 82 um, and every other 25 um square of the core stays under 10 mV. The
margin of 0.3 mV is thin: M5 straps at half the pitch along the north
edge, or port buffers spread over more rows, are the next steps if a
later layout loses it.

Worst slack in the timing reports of r09 (extracted, 5% derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func and mbist
     - Hold, every mode
   * - SS
     - +34.1 ps
     - +4.9 ps
   * - TT
     - +155.0 ps
     - +6.9 ps
   * - FF
     - +207.0 ps
     - +1.9 ps

The electrical miss is a new one. Repair on the global routes had taken
the buffer of ``lite_rst_n`` out and hung the reset synchronizer's first
register on the port. Commits e9ab3c3 and f83d9b1 restore port buffers
after the route stage's repair, as the placement stage already did (run
r10).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
   * - r07
     - 1.6 um pairs under bump rows and columns
     - 5.92% (41.5 mV)
     - 8.73% (61.1 mV)
   * - r08
     - M8 and M9 covered, M7 0.544 um at 21.6 um
     - 2.45% (17.1 mV)
     - pass
   * - r09
     - M8 and M9 covered, M7 0.288 um at 10.8 um
     - 2.36% (16.5 mV)
     - 2.19% (15.3 mV)

On r09 the project's own checks passed on the routed netlist and layout:
scan shift 16 of 16 chains (2,089 to 2,090 flops), four-state reset 22 of
22, March C- through the TAP 45 of 45 with the injected faults failing
their own macros, layout check 7 of 7 (utilization 55.4%, SLVT 2.1% of
161,297 cells). The router left no marker.

r10: port buffers after the route stage's repair
------------------------------------------------

The first form of the fix (commit e9ab3c3) restored every port that met
more than one cell. After hold repair most inputs meet hold delay cells or
several buffers, so it added 566 buffers, the route stage stopped on its
supply check (1,132 supply pins of the new cells unconnected), and its
estimate after routing read -16.9 ps of setup. That layout was not used.
Commit f83d9b1 restores only ports that meet a cell other than a buffer,
a hold delay cell or a tie cell, and connects the new cells' supplies. In
r10 that was 223 ports: ``lite_rst_n`` and 222 inputs that met the
inverters of repair's inverter pairs, which sign-off's check had let pass
in r09. The flow's own timing after routing read +24.0 ps of setup and
+15.0 ps of hold, as in r09, and the router left no marker.

The own checks passed on r10: layout check 7 of 7 (utilization 55.5%,
SLVT 2.1% of 161,520 cells, chains of 2,089 to 2,090 flops), scan shift
16 of 16, four-state reset 22 of 22, March C- 45 of 45. The sign-off
command was then started with ``--only slack,electrical,ir``, and its
routing check in a run of its own. The routing run was stopped in its
third strip to keep the machine's memory for r07 (38 of 47 GB were in
use). The first run reported::

  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed

Worst slack on r10: setup +36.8 ps (func SS), hold +5.3 ps (FF, func and
shift). Its IR check had not reported when this record was written; r09,
with the same grid, passed it.

Not run on r08 to r10: the other sign-off checks. On r09 the routing and
DRC checks did not finish, and they were not started on r10, so the new
M7 to M9 shapes have not been through the sign-off DRC deck yet.
