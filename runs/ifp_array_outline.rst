Top on the new outline
======================

The die went from 4,275 by 2,850 um to 4,005 by 2,670 um (10.69 mm2), with
west and east strips of 189 um, a 36 um channel between the tile columns
and a 37.8 um channel between the rows (*Image-formation array:
specification*, Floorplan). Two runs decided the top's RTL and flow on it.

Trial placement with the frozen RTL (top-7)
-------------------------------------------

Run top-7 placed the top of the third pass, unchanged in RTL, on the new
outline with the placed tile of tile-r5 as its view. Placement missed by far
(``3_detailed_place.rpt`` and the setup repair's report)::

    wns max -12.68   tns max -482.08     (before setup repair)
    wns max  -8.05   tns max -176.98     (after setup repair)

The worst path ran from ``u_stream_in.fifo_read[2]`` at x = 3,850 um to
``u_stream_in.fifo_count[5]``, through cells at x = 410 to 2,010 um in the
channel between the tile rows and back, with slews up to 2.9 ns at the
repair buffers. With 189 um strips the global placer put the logic that
feeds both strips into the channel, and legalization moved cells by up to
2,859 um. The paths that had crossed the die with logic on them in top-6
(``line_len[1]`` to ``cmd_len[3]``, the done and full flags of the east
tiles) had the same cause with more room.

Registered crossings (top-8)
----------------------------

The RTL change registers every wire between the west and east strips of the
command, configuration, done and input paths (*Design review*, fourth
section): one issue set drives the four tile drivers, the sequencer reads
``clk`` copies of the configuration registers, strip registers read the
``cmd_done``, ``ld_full`` and MBIST clamps, each region takes its own copy
of the core reset, and the load queues sit beside their tiles behind
credits. ``flow/scripts/array_drivers.tcl`` fixes both ends of each crossing
and every clamp with its reader beside the tile pins, before global
placement::

    [INFO FLW-0904] Placed 1214 cells beside the tile pins, 205 of them clamps.
    [INFO FLW-0916] Placed 416 crossing registers at the mouths of the channel
                    between the tile rows and beside the load pins.

Placement then met the clock after setup repair, with the planned 2 ns tile
insertion in the placed tile's view::

    wns max -0.22    tns max -4.61       (before setup repair)
    wns max  0.00    tns max  0.00       (after setup repair)

Hold after the tree
-------------------

Hold is now repaired after the tree in one session per corner
(``flow/scripts/array_hold.tcl``). The first such run padded ``scan_en``
for hold at the fast corner and left 694 flow setup misses at the slow
corner, all from ``scan_en`` at the mission period (worst -3.388 ns into
``u_tile1/scan_en``). The scan inputs are timed for setup only in
sign-off's shift mode, at 40 ns, so the flow's constraints now leave their
setup out and keep their hold. A multicycle tried first counted the hold of
the ``clk`` to ``clk_axil`` paths in launch cycles and put their hold check
three ``clk`` periods late (-27.1 ns at the fast corner), so it was taken
out again before the flow went on.

Global route (top-8)
--------------------

With the hold sessions in place the tree and hold repair went through::

    [INFO FLW-0932] Hold at fast before repair: -1.385 ns.
    [INFO FLW-0934] Hold at fast after repair: 0.090 ns, setup 2.165 ns.
    [INFO FLW-0934] Hold at slow after repair: 0.165 ns, setup -0.267 ns.

Global routing then did not converge. After 30 extra iterations the router
still reported overflow, took the non-default rules off the clock nets and
began another 30, and the run was stopped there. The congestion report
after 20 iterations (``congestion-20.rpt``, whose first 20,000 entries were
counted) puts the overflow in the west strip between the south strip and
the channel between the tile rows, all of it vertical (6,307), in the
channel between the tile rows (1,064), and on routes that the router had
pushed over the tiles, where they have no capacity at all. The nets named
most often in the west strip are the configuration registers and the
issue set (``interp_offset``, ``issue_offset``, ``interp_step``,
``issue_step``), the input stream's pin stage, entries and queue heads, and
the corner turn's capture data. The strip is 189 um wide, and its
Metal2 and Metal4 carry both its own logic and these buses up and down
beside ``u_tile2``.

The picture of top-8 after the tree showed the top's cells in the 189 um
strips and the south strip, the crossing buffers in the channel between the
tile rows, and the empty north ends of both strips. ``make
array-cts-image`` has since drawn top-13 over it (below, under the routed
top).

Trials on the overflow
----------------------

Three trials started from top-8's databases, each judged at global route:

* Lighter layer adjustments (Metal2 0.25, Metal3 0.15, Metal4 0.1, Metal5
  0.05 against 0.5, 0.2, 0.15 and 0.1) on the tree of top-8: Metal2 kept
  405,867 of its 556,724 vertical resources instead of 265,998. The first
  route still overflowed.
* Signal routing up to TopMetal2 on the same database: the top metals add
  only 32,598 vertical (TopMetal1) and 21,451 horizontal (TopMetal2)
  resources, at their 2.28 and 4 um pitches and beside the supply straps.
  The first route still overflowed.
* A placement density of 0.35 against 0.55, placed again from the
  floorplan: placement, the tree and hold repair went through (hold at fast
  -1.182 ns repaired to +0.070 ns), but after 20 iterations the west strip
  held more overflow than top-8 did (10,495 in all 18,230 entries of
  ``congestion-20.rpt``, against 6,307 in the first 20,000 of top-8's).

None of the three had converged after 40 to 60 minutes of extra iterations,
and they were stopped without a final overflow figure. The overflow follows
the buses that run along the west strip, so the next step is to move them
out of it or shorten them, not to route them harder.

Buses out of the west strip (top-9 to top-12)
---------------------------------------------

A count of the nets that cross a horizontal line in the west strip on the
placed top-8 gave about 530 at y = 700 um and 580 at y = 1,300 um (the
twenty largest groups). The largest were the input beats (``s_axis_tdata``
from the pins at y = 250 um up to the pin stage and on to the mouth), all
four issue lanes from the register file up to the mouth
(``interp_offset``, ``interp_step``, 168 bits), the coefficient words of
tiles 0 and 2, the corner turn's capture data and the register file's
local logic. In the channel between the tile rows the issue lanes of tiles
1 and 3 and the input beats for the east queues overflowed it together.
Each run below was judged by ``make array-trial-route`` (the top's layer
settings and ten rounds against overflow on the placed top, summed by region
of the floorplan; the sums count congested gcells, so they differ from the
router's own total).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS after placement repair (ns)
     - trial route overflow
   * - top-8
     - (as above)
     - 0.00
     - 26,133 (west strip 7,040, over the tiles 18,573, row channel 501)
   * - top-9
     - input stream pins at the west mouth; issue lanes of tiles 0 and 2 beside their command pins, of tiles 1 and 3 at the south end of the east strip
     - -3.119
     - 40
   * - top-10
     - the sequencer's registers north of the west mouth
     - -4.311
     - 638 (496 over the tiles)
   * - top-11
     - the channel fence taken away before placement repair
     - -4.30
     - 636 (491 over the tiles)
   * - top-12
     - fence kept; design repair after setup repair; buffers on wires between the side strips join the fence, and other cells leave the channel
     - 0.00
     - 174

The stream's pins and the split lanes took the west strip's crossing nets
to about 346 and 330 at the same two lines, and the trial route of top-9
to 40. Its placement missed setup on the MBIST refusal path: the idle flags
of both tile columns reach the sequencer through the corner turn's logic
in the south strip, and the sequencer, no longer held at the mouth by the
issue lanes, had followed the register file to the southwest (-3.119 ns
from ``capture_valid[2]`` to ``mbist_start[2]``). Placing the sequencer's
registers just north of the west mouth put that path back on the short way
between the tile columns (-0.337 ns before the later fixes).

Top-10 then showed a status net from ``capture_valid[1]`` that crossed the
die through the channel from a single ``o21ai_1``, with 9.3 ns of slew.
Setup repair had taken its buffers off, and the fence, whose members are
fixed when it is made, pushed every new buffer of that net to its ends.
Taking the fence away (top-11) changed nothing on that net. The repair now
runs a design repair after the setup repair, and a later buffer joins the
fence only when its chain runs from one side strip to the other. The
overflow over the tiles in top-10 and top-11 came from three nets, each
from a placement buffer in the channel to a load straight below it in the
south strip, which the trial route could only take across a tile. Such
cells now leave the channel for the nearest strip, and the trial route of
top-12 fell to 174, most of it at the west mouth.

Routed top (top-13)
-------------------

Top-13 ran the flow of top-12 from synthesis (commits 12b3335 to 2277033)
with the tile views of tile-r5's third ECO round. Placement met the clock
after repair, and the trial route gave 173. Two scripts then stopped on a
divider output that design repair had buffered, and now search through
buffers for the divider flop. The tree and the hold sessions went
through::

    [INFO FLW-0932] Hold at fast before repair: -0.906 ns.
    [INFO FLW-0934] Hold at fast after repair: 0.074 ns, setup 2.033 ns.
    [INFO FLW-0934] Hold at slow after repair: 0.165 ns, setup 0.001 ns.

Hold repair added 1,604 delay cells at the fast corner, 776 of them in the
west strip, most on the input ports' paths. The clock tree added 30 to 61
nets to those that cross the west strip (531 at y = 700 um against 435
after placement), and the same ten-round trial on the tree's database left
3,144 congested gcells in the west strip even with the clock nets' wide
rules taken off. The strips' cells are sparse, so the layer adjustments
came down in two steps, judged by the trial and by the flow's own route:

.. list-table::
   :header-rows: 1

   * - Metal2 to Metal5
     - trial route after the tree
     - flow's global route
   * - 0.5, 0.2, 0.15, 0.1
     - 3,144 in the west strip
     - 9,577 after ten rounds (stopped)
   * - 0.3, 0.15, 0.1, 0.05
     - 29
     - 809 after fifteen rounds, at the pin bands of tiles 2 and 3 (stopped)
   * - 0.2, 0.1, 0.05, 0.05
     - none
     - 4 after thirty rounds; none after sixty

The flow's route carries the 1,069 antenna diodes at the tile pins, which
the trial leaves out, so it stayed above the trial at each setting. With
sixty rounds it ended without overflow (5.86 m of wire), and the repair
after it left the flow's setup at +0.014 ns. The antenna round there
stopped on a diode that legalization could not place (DPL-0036), so the
antennas are left to the scripted ECO.

After the tree (``runs/img/ifp_array_cts.png``, made by ``make
array-cts-image``) the top's cells fill both side strips from the pins of
tiles 0 and 1 down to the south strip, the north ends stay empty, and the
crossing buffers stand in the channel between the tile rows. The clock trunk's cells are among the cells; they are not
drawn apart. The routed top is in ``runs/img/ifp_array_route.png`` (``make
array-route-image``).

.. image:: img/ifp_array_cts.png

Detailed routing took 57 minutes on eight threads (about 28,800 violations in
the first round, 947 after five, none after the last) and left 5.13 m of wire
and 287,546 vias. The flow's final report read setup -0.80 ns (TNS -13.1 ns)
with both corners loaded.

Sign-off of the routed top before its ECO
-----------------------------------------

``signoff run signoff/ifp_array.toml -D variant=base`` on the routed top-13
took 26 minutes and passed 25 checks, among them ``drc``, ``lvs``,
``gatesim``, ``equiv``, ``rtl``, ``grid``, ``ir`` and the die area goal
(10.69 mm2 against 10.8). The classes still open:

.. list-table::
   :header-rows: 1

   * - class
     - top-13 before the ECO
     - cause
   * - setup, func and off, slow
     - -1.260 ns, 14 endpoints (``groups[3]`` to ``groups[31]``)
     - the output stream's group count in the south-east
   * - recovery, func and off, slow
     - -1.171 ns, 34 endpoints
     - ``u_clkrst.core_reset_east`` to the corner turn's queues
   * - hold, func, fast
     - -0.010 ns, 1 endpoint
     - ``u_axil_regs.coef_data[3]`` to a coefficient SRAM input
   * - setup, shift
     - -50.25 ns at slow, -20.81 at typ, -2.72 at fast
     - ``scan_en`` through a chain of 173 buffers that design repair laid
       from the southwest corner to the north-east tile, because the flow's
       constraints held no setup check on it
   * - hold, shift, fast
     - -0.110 ns, 40 endpoints
     - the same SRAM inputs
   * - electrical, slow
     - 95 slew pins (worst 3.871 ns at ``clk_gate_copy_1/SCE``), 85
       capacitance pins (worst 870.5 fF)
     - the ``test_mode`` net and long repair nets
   * - clocks
     - ``clk_axil`` port skew 0.942 ns against 0.522 (31 of 115 port
       registers, slow), clock slew 220.5 ps at typ on
       ``m_axis_tlast``
     - the ``clk_axil`` tree's spread and one leaf
   * - antenna
     - 409 nets (worst ratio 277 on Metal3)
     - the flow's only antenna round after global routing places jumpers

Static IR drop was 0.52% on VDD_AON, 0.78% on VDD_ARRAY and 0.63% on VSS, with five
taps each (limit 1.3%), and power 391.55 mW. The project's own checks on
sign-off's netlists of this run passed: all 20 scan chains shift (tile
chains 883 bits compared each, top chains 256 or 257, none wrong or
unknown), the reset and the power cycle leave no unknown, and every tile
output passes one of 205 clamps.

First ECO attempts on top-13
----------------------------

The ECO's first session on top-13 repaired setup to +0.027 ns and the
electrical limits to none at its own slow estimate (``6_eco_1_repair.log``),
with ``scan_en`` held at 0 as the functional mode holds it. Three attempts
followed from the sign-off above:

* The flow's constraints now give the scan inputs a 30 ns setup budget
  (``set_max_delay``) in place of a false path on their setup, so that the
  next placement's repairs see the ``scan_en`` chain. That has not run yet.
* Sizing the 1,089 buffers of the ``scan_en`` tree to ``sg13g2_buf_8`` in
  the ECO took the chain's estimate at the slow corner from 57 to 34 ns (a
  trial on the routed database, both corners loaded), still over the
  budget, and sent 1,510 nets to the incremental route. The incremental
  route gave up the clock nets' non-default rules one at a time and
  rerouted after each, three in 17 minutes of 418 nets with such a rule,
  and was stopped. With the rules taken off first it had still not ended
  after ten minutes, and was stopped again. The sizing was then taken out.
* Without it, 421 nets go to the incremental route. That run was still in
  its incremental route after 23 minutes and was stopped there.

An earlier stage had shown the same slowness: the flow's incremental route
after the diode round of global routing ran over twenty minutes, which is
why that round is gone.

Own checks on top-13 before its ECO
-----------------------------------

On sign-off's netlists and SPEFs of the run above, with tile-r5's: the scan
shift (20 chains, 15,154 bits compared, none unknown), the reset, the
power cycle (7,169 bits watched), the clamps (205) and the outline check
(utilization 51.6%, channels of 36.48 and 37.80 um, 3:2) pass. Flat timing
fails with sign-off's figures, and the flat clock check fails on ``clk``
skew at slow (0.772 ns) and on ``clk_axil`` (insertion 6.138 ns at
``interp_offset[57]``, skew 1.251 ns at slow, 0.869 ns at typ). Each
negative run failed: 3,532 of 15,154 shifted bits wrong, 422 unknown or
wrong control outputs after the reset, 107 bits unknown over the power
cycle, ``u_tile0/mbist_fail[0]`` unclamped, flat setup -256 ns, and a channel
of 56.48 um. The flat clock check's negative run reported the intact run's
own faults, so it shows nothing here.

ECO rounds on top-13
--------------------

The incremental global route was the step that never ended, so the ECO's
sessions now leave every changed net without wires, and the route session
runs a full global route. That route lays only the nets without wires and
takes the others' wires as blockages, which is why the flow's layer
adjustments come off for it. Its first run took about two minutes, ended
with 32 gcells over by one track and stopped on GRT-0116, so congestion is
now allowed and left to the detailed router. The detailed router kept the
wires of the untouched nets: its first pass on 472 changed nets began at
13,849 violations and ended at none in about five minutes. The antenna
rounds place their own diodes beside the violating pins, because
``repair_antennas`` routes the diodes' nets by the incremental route.

The repair session gained four steps, each from a class of the sign-off of
top-13:

* ``scan_en`` is rebuilt as a clustered tree (``array_buffer_tree.tcl``).
  The 1,097 buffers, delay cells and diodes of the chain go, and 1,024
  buffers in five levels drive the 7,154 loads
  (``[INFO FLW-0950]``). The hold sessions then put back the delay that
  hold needs.
* The ungated ``clk_axil`` registers stood on ``clk_tap_axil_registers``,
  1.019 ns ahead of the gated ones at the slow corner, because the flow
  balances the taps and the gated registers sit a clock gate and its tree
  deeper. One ``dlygate4sd3`` and one ``dlygate4sd2`` after that tap left
  them 0.011 ns ahead.
* Four clock gates whose registers saw more than 0.2 ns of clock slew at
  the slow corner got a ``buf_8`` beside them, among them the gate of
  ``m_axis_tlast`` (0.375 ns, 240 um of wire).
* A fourth session repairs hold at the fast corner under the shift mode's
  constraints, where the test clock mux hands ``clk`` to the AXI4-Lite
  registers. It took hold from -0.050 to +0.053 ns at its estimate.

The first complete run of this ECO routed 46 nets 5 to 9 mm long between
pins less than 2 mm apart, among them ``scan_en`` tree nets and diode nets.
Their guides ran round the die: the global route's sixty rounds against
overflow had sent them there. Sign-off read 265 slew pins (up to 32.12 ns)
and 48 capacitance pins (up to 2,245 fF) at slow, and setup -22.768 ns
through such a net. A trial global route on the same database gave, with no
rounds, 1,691 overflowed gcells and no detour, and with eight, 196 gcells
and a longest detour of 1 mm. The ECO's global route now runs eight rounds
(``ECO_GLOBAL_ROUTE_ROUNDS``). Shift, hold, the clock checks and the
antennas already passed in that run.

Round one (``eco``) ran with eight rounds on sign-off's parasitics of
top-13. It took 77 minutes, most of it in the detailed route and four
antenna rounds (426, 33, 9 and 2 nets, 500, 68, 14 and 4 diodes), and left
one net over its antenna ratio by the ECO's own count. No net was routed
more than three times its span plus 0.5 mm. Its sign-off (``-D
variant=eco``, 26 minutes) passed ``drc``, ``lvs``, ``gatesim``,
``equiv``, ``rtl``, ``ir`` (0.78%), the shift mode, hold at every corner,
and every clock check, and left:

.. list-table::
   :header-rows: 1

   * - class
     - top-13 before the ECO
     - round one
   * - setup, func and off, slow
     - -1.260 ns, 14 endpoints
     - -1.353 ns, 3 endpoints (``step_index[0]`` to
       ``u_sequencer.reference_next``)
   * - recovery, slow
     - -1.171 ns, 34 endpoints
     - -0.649 ns, 34 endpoints (``core_reset_east`` to the corner turn)
   * - removal, slow
     - passed
     - -0.120 ns, 2 endpoints (``core_reset_west`` to ``interp_offset``)
   * - hold, fast
     - -0.010 ns (func), -0.110 ns (shift)
     - passed (+0.047 ns func, +0.044 ns shift)
   * - shift setup, slow
     - -50.25 ns
     - +1.554 ns
   * - slew and capacitance, slow
     - 95 and 85 pins
     - 17 and 5 pins (worst 3.242 ns, 353.1 fF)
   * - ``clk_axil`` port skew, clock slew
     - 0.942 ns, 220.5 ps
     - passed
   * - antenna
     - 409 nets
     - 1 net (ratio 404 on Metal4)

Each class left in round one sits on nets that the round routed again, so
round two (``eco2``) repairs on sign-off's own extraction of round one. At
its start its estimate matched sign-off's figures (setup -1.353 ns, the
removal as hold -0.120 ns, 17 slew and 5 capacitance pins), it kept the
``scan_en`` tree, added no ``clk_axil`` delay (-0.033 ns), and sent 129
nets to the route.
Its route session took an hour: the first detailed route held at 115 violations
for nine rounds before it closed, and its first antenna round stopped on a
diode name that round one had given (``odb`` returned no instance), so the
route session ran again with names that continue from the highest. Three
antenna rounds (11, 2 and 0 nets) ended at none. Sign-off of round two
(``signoff run --record``, at b728b5f) passed 26 checks, with shift, hold,
removal, the clock checks and the antennas clear. Left were recovery
-1.583 ns on 35 endpoints and setup -0.371 ns on 2 endpoints
(``step_index[1]`` to ``u_sequencer.reference_next``), 2 slew pins (3.03 ns
at ``place19965/A``) and one capacitance pin (649.3 fF at
``place19967/X``) at slow.

The recovery paths all run from ``u_clkrst.core_reset_east`` through the
test bypass gate and buffers that placement left far from their loads:
``place19965`` stood at y = 1,584 um in the west strip, while every one of
its loads lies near y = 400 um, and ``place21646`` 1.5 mm from its loads.
Repair in place could only size them. Round three (``eco3``) moves every
buffer below the core reset registers that stands more than 300 um outside
the box of its loads to the load nearest the box's middle
(``ECO_STRAY_DISTANCE``). A first form of the step over every buffer, by
the median of all its pins, moved 1,480 repeaters of long wires and took the
estimate from -1.583 to -3.892 ns; it was stopped. The second form, by the
box of all pins, moved nothing, because ``place19965``'s input net also
reaches a buffer in the north. Judged by the loads alone, eleven buffers
moved (``place19965`` by 1,159 um), the estimate went from -1.583 to
-0.371 ns and to one capacitance pin, and repair took setup to +0.021 ns.
Only 26 nets were routed again, and the antenna rounds (5, 1, 1 and 0
nets) ended at none. The whole round took about 18 minutes.

Its sign-off (at d967a1c, stopped once the timing and electrical checks had
reported) made it worse:

.. list-table::
   :header-rows: 1

   * - class, slow
     - round two (``eco2``)
     - round three (``eco3``)
   * - recovery, func and off
     - -1.583 ns, 35 endpoints (east reset)
     - -1.344 ns, 155 endpoints (west reset, to ``u_sequencer.reference_base``)
   * - recovery, shift
     - passed
     - -0.363 ns, 32 endpoints (``rst_n``)
   * - setup
     - -0.371 ns, 2 endpoints
     - -0.159 ns, 2 endpoints
   * - slew and capacitance
     - 2 and 1 pins
     - 1 and 1 pins (``place19966/A`` 3.242 ns, ``place19967/X`` 656.5 fF)

A buffer moved to its loads leaves a long wire at its input instead, and
the estimate of those rerouted nets fell short of the routed ones. Round
two stays the final one, and the step is taken out of the ECO again. The
reset buffers have to stand right before routing, in the flow's placement,
and why placement left them so far from their loads was not traced.

The east core reset at placement
--------------------------------

The top was placed again from an empty build folder (flow at 750fdb6, views
of the rebuilt tile-r5), and a probe session on ``3_place.odb`` walked every
register's ``RESET_B`` back through buffers to the first other cell. The
east core reset's test bypass gate (``_19772_``) reaches 240 loads spread
over the whole die (x 22 to 3,948 um, y 255 to 2,225 um), because the east
copy drives the corner turn and the output stream as well as the east
queues, and the corner turn's registers reach the south-west corner, about
4.7 mm from the east copy at the east mouth of the channel. A trial placement
with the RTL's corner turn and output stream on the south copy (not
committed) left the east gate 51 loads in the east strip and the south gate
254, and took the worst reset pin slack at placement, ideal clocks, from
+2.504 to +3.093 ns. The trial was not routed, and the RTL is unchanged.

Top-14: the south core reset and the divider among its registers
----------------------------------------------------------------

Top-14 is the top rebuilt from an empty build folder on a new machine with
the corner turn and the output stream on the south core reset copy
(7348db8), on the views of the rebuilt tile-r5. Synthesis, floorplan and
placement took 10 minutes, the tree 3.

The tree step warned, as on top-13::

    [WARNING FLW-0926] u_clkrst.divider$_DFF_P_/CLK is 1.066 ns after the tiles.
    [INFO FLW-0924] Clock balance round 4: target 4.784 ns at the slow corner ...

A probe of ``4_cts.odb`` found the divider flop at (2,357, 352) um, beside
the reset registers that feed its enable, and the divider buffer and the
test clock mux at x = 1,814 to 1,837 um, while the two ``clk_axil`` taps
stand at x = 501 and 741 um by the register file. The divided clock ran
1.3 to 1.7 mm back west, and the ``clk_axil`` registers reached 4.67 to
5.84 ns at placement parasitics, against the tiles' target of 4.78 ns.
The trunk step now moves the divider, its buffer and the test clock mux to
the middle of the ``clk_axil`` sinks (8d5302d). The tree was built again
on the same placement::

    [INFO FLW-0928] Divider: 3 cells moved to (373.0, 356.0), the middle of 59 clk_axil sinks.
    [INFO FLW-0924] Clock balance round 4: target 4.783 ns at the slow corner ...

.. list-table:: After the tree, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - divider left by placement
     - divider among its registers
   * - divider clock pin
     - 1.028 ns
     - 0.481 ns
   * - ``clk_axil`` registers
     - 4.67 to 5.84 ns
     - 4.24 to 4.37 ns
   * - latest ``clk`` or ``clk_axil`` sink
     - 5.84 ns
     - 4.82 ns
   * - tile clock pins
     - 2.49 to 2.62 ns
     - 2.48 to 2.61 ns

The top with the first tree was stopped in detailed routing, once the
second one was on its way, so that the two did not share the cores. The
second went on through global routing (no overflow after the flow's sixty
rounds, WNS -0.261 ns after its repair) and detailed routing, which took
85 minutes on eight threads beside other runs and left 295,945 vias and
457 nets over their antenna ratio for the ECO. The flow's final report
read WNS -0.63 ns with both corners loaded.

ECO round one
~~~~~~~~~~~~~

Routed, the tile clock pins spread by 0.337 ns at the slow corner, tile 3
first, much as on top-13. The repair round now puts delay cells in front of
each early tile's clock gate (c68041d)::

    eco: tile clock pins at 2.479, 2.380, 2.284, 2.142 ns
    eco: 5 delay cells, tile clock pins at 2.479, 2.487, 2.478, 2.428 ns

The round's own figures at the slow corner::

    eco start          slow setup  -0.428 ns (TNS   -1.564, 9 endpoints), hold   0.120 ns (0 endpoints)
    eco start          slew 103, capacitance 76, fanout 0
    eco pass_1_setup   slow setup   0.022 ns (TNS    0.000, 0 endpoints), hold   0.017 ns (0 endpoints)

The hold session at the fast corner started at -0.017 ns on 2 endpoints
and ended at +0.051 ns.

Sign-off's timing checks on the routed top before the ECO (``--only
slack,electrical,clocks -D variant=base``) found no recovery miss at all,
where top-13 had missed it by up to 1.583 ns on the east core reset::

    fail setup/func/slow_1p08V_125C: -0.42801 ns (at least 0), u_axil_regs.coef_ack$_DFFE_PN0N_/Q to s_axil_rdata[23]$_DFFE_PP_/D; 9 of 15961 endpoints miss, by 1.564 ns in all
    fail hold/func/fast_1p32V_m40C: -0.01398 ns (at least 0), u_axil_regs.coef_data[60]$_DFFE_PP_/Q to u_coef_store.g_table[1].u_sram.u_macro/A_DIN[60]; 1 of 15959 endpoints miss
    fail slew/func/typ_1p20V_25C: 192 ps (at most 150), m_axis_tlast$_DFFE_PN0P_/CLK; 1 of 7152 pins over

with 103 slew and 74 capacitance pins over at slow, which the ECO's repair
round is there to clear, as on top-13.

The round's route session then ran the antenna rounds (474 nets and 532
diodes in the first, 38 nets and 75 diodes in the second, 8 nets and 14
diodes in the third), each followed by a detailed route of 20 to 40
minutes beside the other runs. The round was stopped in its fourth antenna
route, 2 hours 20 minutes in, when the machine's session ended.

Of the 474 nets over the ratio after the first route, 457 were the routed
base's own, which the ECO had not touched, so they cost a detailed route of
their own. The round was run again from the same routed base at 0aca50d,
with the first antenna round before the first detailed route: the base's
violating nets get their diodes with the ECO's edits, and one route lays
both. Its rounds, from ``6_eco_5_route.log``::

    eco antenna round 1: 428 nets over the ratio
    eco antenna round 1: 484 diodes
    eco antenna round 2: 86 nets over the ratio
    eco antenna round 2: 147 diodes
    eco antenna round 3: 14 nets over the ratio
    eco antenna round 3: 20 diodes
    eco antenna round 4: 0 nets over the ratio
    eco routed         antennas 0

The round took 2 hours 16 minutes on eight threads, from the copy of the
routed base to the GDS, with three detailed routes; the later iterations of
each route (the router's guide and stubborn tiles) ran on one thread for up
to 15 minutes each. In round 2, 25 of the 86 nets had a diode beside the
gate that violated in round 1 and now violated at another, because a net
with a new diode is routed again from scratch. Every gate of a violating
net now gets a diode in its first round (4a9f155), as long as the net stays
within the Liberty's fanout of 8 with them (98a3ebe); sign-off's fanout
check leaves diodes out, where OpenSTA counts them.

Sign-off of round one
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ifp_array.toml -j 6 -D variant=eco --out
build/signoff/ifp_array.eco`` took 47 minutes (``drc`` 30 of them) beside
the second round. It passed 27 checks, among them ``drc``, ``lvs``,
``antenna`` (no net over its ratio), ``gatesim``, ``equiv``, ``rtl``,
hold at every corner (+0.049 ns), every clock check (clock slew 97.5 ps at
typ, where ``m_axis_tlast`` had read 192 ps before the ECO) and ``ir``
(VDD_ARRAY 0.783% at ``u_tile2``, VSS 0.615%, VDD_AON 0.444%, at 392.9 mW).
It left::

    fail setup/func/slow_1p08V_125C: -0.44885 ns (at least 0), u_corner_turn.fifo_read[2]$_DFFE_PN0P_/Q to u_corner_turn.g_half[1].u_sram.a_write_data[25]$_DFFE_PP_/D; 3 of 15961 endpoints miss, by 0.5632 ns in all
    fail slew/func/slow_1p08V_125C: 25 pins over; worst wire25095/A 3.91 ns (at most 2.507), fanout23061/A 3.277 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_stream_in.g_tile[2].fifo[0][34]$_DFFE_PP_/Q 425.9 fF (at most 300), place18363/X 329.8 fF (at most 300)

and the same in the off mode. The worst path runs through a ``nand2_1``
driving 234 fF (2.17 ns of slew) and the buffer ``place18363`` driving
330 fF, on nets that were routed again after the repair. Eleven of the 25
slew pins are diodes of the antenna rounds, on nets whose new route and
diodes came after the repair session had judged them. These are the
misses that the second round, on the extraction of the first, is there to
repair; its own extraction read the same setup (-0.449 ns on 3 endpoints),
25 slew and 8 capacitance pins.

The project's own checks on the round's sign-off netlists with tile-r5:
the flat clock check passed at every corner for the first time on the new
outline (``clk`` insertion 4.209 to 4.849 ns and skew 0.640 ns at slow,
0.521 ns at typ, 0.468 ns at fast; ``clk_axil`` 4.260 to 4.447 ns, skew
0.188 ns), where top-13 after its second round read 0.782 ns of skew and
6.313 ns of ``clk_axil`` insertion. The power bench with the core reset
pulse passed on these netlists (7,169 registers and outputs watched).

Flat timing on the first round's netlists first read output hold at fast
0.045 ns short on 14 ``m_axis_tdata`` ports. The project's SDC counts the
port budgets from the ``clk`` register nearest the mean arrival, and read
flat that mean took in the tiles' 18,576 registers, which the ECO's delay
cells in front of the early tiles had made later. Sign-off and the hand-off
views count only the top's own registers, with the tile as a block, so the
flat check was judging a reference that nothing publishes. The flat
sessions now take sign-off's own reference register for each mode and
corner from its effective SDC (9c461dc); on the same netlists flat timing
at fast then passed (hold +0.019 ns, into ``u_tile1``), and at slow it
read sign-off's setup miss (-0.449 ns on 3 endpoints). Scan shift (all 20
chains), reset, the power cycle with the core reset pulse and the clamp
check (205 clamps) passed on these netlists.

ECO round two
~~~~~~~~~~~~~

The second round (``make array-eco ARRAY_ECO_SOURCE_VARIANT=eco
ARRAY_ECO_VARIANT=eco2``) ran beside the first round's sign-off and took
1 hour 20 minutes. Its own extraction of the first round agreed with
sign-off (-0.449 ns on 3 endpoints, 25 slew and 8 capacitance pins), and
its repair pass judged the top clean on placement estimates for the 127
nets it changed::

    eco start          slow setup  -0.449 ns (TNS   -0.563, 3 endpoints), hold   0.119 ns (0 endpoints)
    eco start          slew 25, capacitance 8, fanout 18
    eco pass_1_setup   slow setup   0.039 ns (TNS    0.000, 0 endpoints), hold   0.119 ns (0 endpoints)
    eco pass_1_setup   slew 0, capacitance 0, fanout 0

The tile clock pins read 2.460 to 2.470 ns at slow, so no delay cell was
added. The first antenna round found no net over the ratio, the second 8
nets (20 diodes), the third none.

Sign-off's timing and electrical checks on the routed second round
(``--only slack,electrical,clocks``, 2 minutes) read::

    fail setup/func/slow_1p08V_125C: -0.23499 ns (at least 0), step_index[0]$_DFFE_PN0P_/Q to u_sequencer.kernel_valid[0]$_DFF_PN0_/D; 5 of 15961 endpoints miss, by 0.6555 ns in all
    fail slew/func/slow_1p08V_125C: 9 pins over; worst wire25285/A 2.913 ns (at most 2.507), place18438/A 2.775 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout25325/X 340.4 fF (at most 300), _15086_/X 304.7 fF (at most 300)

with hold +0.044 ns and every clock check passing. The worst path runs
through ``fanout25326`` (``buf_1``, 144 fF), ``wire25327`` (``buf_8``,
365 fF) and ``place18441`` (``buf_2``, 427 fF, 1.32 ns of slew): buffers
that the round added or kept on nets it had estimated from placement,
which routing then made longer. The round's estimate (+0.039 ns) was
0.27 ns better than the routed result, and the routed slew and
capacitance came out up to 16% and 13% over the limits that the round's
margins of 10% had met. So each round leaves misses of its own on the nets
it routes again: setup -0.428, -0.449 and -0.235 ns before the ECO and
after each round, slew pins 103, 25 and 9, capacitance pins 74, 8 and 2.

The whole sign-off of the second round (``signoff run
signoff/ifp_array.toml -j 6 --record`` at 9c461dc, 47 minutes beside the
third round) gave SIGNOFF OPEN: 28 checks pass, among them ``drc`` (30
minutes), ``lvs``, ``antenna``, ``gatesim``, ``equiv``, ``rtl``, ``ir``
(VDD_ARRAY 0.783% at ``u_tile2``, VSS 0.615%, VDD_AON 0.442%, at
392.9 mW), the die area goal, every clock check and hold at every corner
(+0.044 ns in shift at slow, +0.050 ns at fast), and it leaves the setup,
slew and capacitance misses above under their pending rows. The run
recorded its figures in the run table's sign-off file.

The project's own checks on its netlists with tile-r5 (``make
own-checks-final``, then the negative runs by hand, since the target stops
at the failing flat timing): scan shift (all 20 chains), reset, the power
cycle with the core reset pulse, the clamps (205), flat timing at fast,
the flat clock check and the outline check pass; flat timing at slow reads
the setup miss (-0.235 ns on 5 endpoints). The flat clock figures at slow:
``clk`` 4.203 to 4.846 ns, skew 0.643 ns; ``clk_axil`` 4.258 to 4.441 ns,
skew 0.183 ns (0.523 and 0.468 ns of ``clk`` skew at typ and fast). Every
negative run failed: scan 3,532 bits wrong, reset 422 outputs, power 107
and 91 bits, clamps 1 output, flat timing -93.7 ns at fast, the clock check
7.046 ns of insertion, the outline check a channel of 56.48 um. The
Makefile's negative flat timing run now uses the fast corner, where the
intact run passes, so that its failure shows the damage.

A third round on ``eco2`` with wider margins was started (``make array-eco
ARRAY_ECO_SOURCE_VARIANT=eco2 ARRAY_ECO_VARIANT=eco3 ECO_SETUP_MARGIN=0.3
ECO_SLEW_MARGIN=25 ECO_CAP_MARGIN=20``), since the second round's estimate
was 0.27 ns better than its routed setup and its routed slew came out up to
16% over. Its repair pass read::

    eco start          slow setup  -0.235 ns (TNS   -0.656, 5 endpoints), hold   0.116 ns (0 endpoints)
    eco pass_1_setup   slow setup   0.310 ns (TNS    0.000, 0 endpoints), hold   0.009 ns (0 endpoints)

with 410 nets to route again. It was still in its first detailed route
when this record was written and has no result here.
