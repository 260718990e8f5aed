Image-formation array: integration notes
========================================

The array reaches the chip as one hard block, ``ifp_array``, with its four
tiles (``ifp_tile``, instances ``u_tile0`` to ``u_tile3``) placed and routed
inside it. The chip sees a rectangle of 4,005 by 2,670 um with signal pins
on its west, east and south edges, three supplies (VDD_AON, VDD_ARRAY and
VSS), one clock input and one forwarded clock. These notes give what chip
integration needs to place the block, feed and sequence its supplies, clock
it, test it and fill it. The ports and registers are specified in
*Image-formation array: interface*, and the function, floorplan and power
plan in *Image-formation array: specification*.

Figures come from several runs, and each figure names its run:

* top-14, the top rebuilt on the current outline, and its two scripted ECO
  rounds (variants ``eco`` and ``eco2``, the final one): the clock, drop and
  power figures that name it.
* top-13, the routed top before it on the same floorplan, and its two
  scripted ECO rounds. Pins, outline, grid and taps are read from its
  databases, and top-14 shares its floorplan.
* top-6, the last top with a whole sign-off run before top-13, on the
  earlier outline of 4,275 by 2,850 um with the 1,600 by 1,200 um tile of
  tile-r4. Figures still taken from it say so.
* tile-r5, the tile on the current outline (1,790.4 by 1,107.54 um), with
  its third ECO round (``eco3``, the tile that top-14 used).
* tile-r6, the tile of the current RTL on the same outline, with its last
  round (``eco4``, the tile of top-20).
* tile-r9, tile-r6's flow with the diode round, which buffers an early
  clock sink and places the antenna diodes, and a fourth ECO round
  (``eco4``): the tile that the top's flow and sign-off now use, and the
  tile of top-21.

The top's figures below come from the tops listed above, built from the
RTL before the mends of the block shift, ``PROG_LEN``, the MBIST start and
held kernel writes, with the same ports and floorplan. Top-20 and
top-21, of the current RTL, are routed and their sign-off runs fail
(top-21 after its first ECO round: setup -0.656 ns on 4 endpoints at
slow, hold misses up to 0.067 ns, 10 shorts at tile 2's edge); the top's
flow has changed since, and its next layout (top-22) is not yet routed.

Outline
-------

.. list-table:: Outline of top-13 (routed database)
   :header-rows: 1

   * - item
     - figure (um)
   * - die
     - (0, 0) to (4,005, 2,670), 10.69 mm2
   * - core
     - (4.8, 3.78) to (3,999.84, 2,664.9)
   * - ``u_tile0``, R0
     - (193.92, 1,557.36) to (1,984.32, 2,664.9)
   * - ``u_tile1``, MY
     - (2,020.8, 1,557.36) to (3,811.2, 2,664.9)
   * - ``u_tile2``, R0
     - (193.92, 412.02) to (1,984.32, 1,519.56)
   * - ``u_tile3``, MY
     - (2,020.8, 412.02) to (3,811.2, 1,519.56)
   * - channels between the tiles
     - 36.48 between the columns, 37.80 between the rows
   * - strips
     - west 193.92, east 193.8, south 412.02
   * - SRAMs (MX, on the core's south edge)
     - ``u_corner_turn.g_half[0]`` at x = 502.08 to 1,187.57,
       ``u_coef_store.g_table[0]`` 1,207.68 to 1,992.16,
       ``u_coef_store.g_table[1]`` 2,012.16 to 2,796.64,
       ``u_corner_turn.g_half[1]`` 2,816.64 to 3,502.13

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
power grid, and over the tiles the top uses TopMetal2 alone, because the
tiles' TopMetal1 straps are their supply pins. The block's abstract is
made like the tile's (``make handoff``, ORFS's ``generate_abstract``), which
blocks every layer that the block uses over its whole core, up to
TopMetal2. The chip should therefore plan no route across the block.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``
from the final databases: GDS (the array's with the tiles and SRAMs
merged), LEF, Liberty for the functional and shift modes at the slow,
typical and fast corners (each in an OpenROAD session of its own, with that
corner's SPEF and the mode's SDC), SPEF at each corner, netlists with and
without supply pins, the mean ``clk`` arrival by mode and corner, the SDC
of each mode and the UPF. The slow and fast SPEFs are the extracted
typical one with its capacitance scaled by 1.12 and 0.88, as sign-off's own
corners are. The off mode has the functional mode's port budgets and gets
no views of its own.

``scripts/handoff_check.py`` loads the views as a chip team would: LEF
against Liberty pin by pin, the GDS's top cell, outline and placed cells,
and for each mode and corner the block's LEF and Liberty in OpenROAD under a
one-instance top with the block's SDC, with ``check_setup`` and the setup and
hold slack of every port against its budget. Its negative run removes one
pin from a copy of the LEF and must fail.

.. list-table:: Load check of the hand-off views
   :header-rows: 1

   * - level
     - result
   * - tile (tile-r5, ``eco3``)
     - pass: 269 signal pins, clean ``check_setup`` in all six sessions,
       worst port setup +1.234 ns (``ul_ready``, slow), worst hold
       +0.061 ns (``ul_data[20]``, fast); the negative run fails
   * - tile (tile-r5, ``eco3``), views written again at 0aca50d
     - pass, with the same worst figures as above; the negative run fails
   * - tile (tile-r5, ``eco3``) of the release build, views written at
       af80565
     - pass, with the same worst figures as above; the negative run fails
   * - array (top-14 after its second ECO round, ``eco2``)
     - fails: every ``clk`` port passes (worst setup +0.354 ns at
       ``m_axis_tready``, slow; worst hold +0.008 ns at
       ``m_axis_tdata[4]``, fast), and shift-mode ``scan_en`` passes
       (+21.1 ns setup at slow), but the Liberty has no arcs for the
       AXI4-Lite ports, and five shift-mode endpoints are unconstrained
       (among them ``s_axil_bresp[0]``, ``s_axil_rresp[0]`` and
       ``s_axil_rresp[1]``). The negative run was not run, since the
       intact run already fails
   * - array (the release build's top after the tree, ``4_cts``, a trial
       without GDS or SPEF, check of this commit)
     - fails in ``func`` on the AXI4-Lite interface alone: 111 ports
       without an arc at each corner, the AXI4-Lite outputs among 44
       unconstrained endpoints, and ``axil_aclk``, whose only arc is from
       itself, as an unclocked pin with ``STA-1062``. The three constant
       response bits pass as tied, every ``clk`` port passes (worst setup +0.588 ns
       at ``m_axis_tready``, slow; worst hold +0.025 ns at
       ``m_axis_tdata[13]``, fast), and the shift mode is clean at every
       corner (worst hold +0.359 ns at ``scan_out[17]``, fast). The
       negative run (pin ``s_axil_rdata[9]`` removed) and the tie negative
       run (the tie cell of ``s_axil_bresp[0]`` disconnected) both fail
   * - array (routed top-13 before its ECO)
     - fails: every ``clk`` port passes (worst setup +0.994 ns at
       ``s_axis_tvalid``, slow; worst hold +0.044 ns at
       ``m_axis_tdata[11]``, fast), but the Liberty has no arcs for the
       AXI4-Lite ports, shift-mode ``scan_en`` misses setup (-46.2 ns at
       slow), and five shift-mode endpoints are unconstrained; the negative
       run fails

The AXI4-Lite gap is a limit of the timing model. ``clk_axil`` is divided
from ``clk`` on a pin inside the block, and ``write_timing_model`` writes
arcs only against clocks that start on a port, so it writes none for the
ports that ``clk_axil`` times, and ``axil_aclk`` (created on its own output
port) gets only an arc from itself. A trial on a small design with the same
clocks found no form of the clock definitions that gives functional arcs.
With the port added to ``clk_axil``'s sources, arcs against ``clk`` come
out, but the chip pairs them with the next ``clk`` edge, 8.695 ns after
launch instead of 17.39 ns. OpenSTA neither writes nor reads a Liberty
``generated_clock`` group, which could carry the division. The chip must
therefore time the AXI4-Lite master against ``axil_aclk`` at the block's
pin, from the block's SDC and the budgets under Port budgets below, with
the forwarded clock's insertion delay from Clocks. ``s_axil_bresp[0]`` and
``s_axil_rresp[1:0]`` are tied to 0 and need no timing. The load check
accepts a port without an arc only where the views' netlist shows a tie
cell driving it, and accepts the ``STA-1062`` warning on ``axil_aclk`` only
in the shift mode, where every AXI4-Lite budget is cut by a false path. Checked against the tile's own flat timing, the tile's Liberty read
inputs up to 0.47 ns optimistic and outputs about 0.1 ns pessimistic,
because the model carries no OCV derate on the tile's inner clock path.

Pins
----

Signal pins sit on the die edge. West and east pins are Metal3 rectangles
of 1.0 by 0.3 um (x = 0 to 1.0 on the west edge, 4,004 to 4,005 on the
east). South pins are Metal2 rectangles of 0.3 by 1.0 um (y = 0 to 1.0).
Bus bits ascend northward on the west and east edges and eastward on the
south edge, 1.68 to 2.10 um apart on the west and east edges and 3.84 to
4.32 um apart on the south edge. The input stream's pins are centred on the
west mouth of the channel between the tile rows, and the AXI4-Lite pins sit
above the clock and reset pins and end below the south-west corner of tile
2. The table gives pin centres from the placed database of top-17 with the
AXI4-Lite pins lowered, which equal those of its floorplan.

.. list-table:: Signal pins (top-17 with the AXI4-Lite pins lowered, from scripts/pin_table.tcl)
   :header-rows: 1

   * - pins
     - edge, layer
     - centre (um)
   * - ``clk``
     - west, Metal3
     - y = 20.16
   * - ``rst_n``
     - west, Metal3
     - y = 23.94
   * - ``pwr_off_req``
     - west, Metal3
     - y = 28.14
   * - ``pwr_off_ack``
     - west, Metal3
     - y = 31.92
   * - ``axil_aclk``
     - west, Metal3
     - y = 60.06
   * - ``s_axil_aresetn``
     - west, Metal3
     - y = 62.16
   * - ``s_axil_awaddr[0]`` to ``[11]``
     - west, Metal3
     - y = 63.84 to 86.10
   * - ``s_axil_awprot[0]`` to ``[2]``
     - west, Metal3
     - y = 88.20 to 91.98
   * - ``s_axil_awready``
     - west, Metal3
     - y = 94.08
   * - ``s_axil_awvalid``
     - west, Metal3
     - y = 96.18
   * - ``s_axil_wdata[0]`` to ``[31]``
     - west, Metal3
     - y = 97.86 to 160.02
   * - ``s_axil_wready``
     - west, Metal3
     - y = 162.12
   * - ``s_axil_wstrb[0]`` to ``[3]``
     - west, Metal3
     - y = 163.80 to 170.10
   * - ``s_axil_wvalid``
     - west, Metal3
     - y = 172.20
   * - ``s_axil_bready``
     - west, Metal3
     - y = 173.88
   * - ``s_axil_bresp[0]`` to ``[1]``
     - west, Metal3
     - y = 175.98 to 178.08
   * - ``s_axil_bvalid``
     - west, Metal3
     - y = 180.18
   * - ``s_axil_araddr[0]`` to ``[11]``
     - west, Metal3
     - y = 181.86 to 204.12
   * - ``s_axil_arprot[0]`` to ``[2]``
     - west, Metal3
     - y = 205.80 to 210.00
   * - ``s_axil_arvalid``
     - west, Metal3
     - y = 212.10
   * - ``s_axil_arready``
     - west, Metal3
     - y = 214.20
   * - ``s_axil_rdata[0]`` to ``[31]``
     - west, Metal3
     - y = 215.88 to 278.04
   * - ``s_axil_rready``
     - west, Metal3
     - y = 280.14
   * - ``s_axil_rresp[0]`` to ``[1]``
     - west, Metal3
     - y = 281.82 to 283.92
   * - ``s_axil_rvalid``
     - west, Metal3
     - y = 286.02
   * - ``s_axil_irq``
     - west, Metal3
     - y = 288.12
   * - ``s_axis_tdata[0]`` to ``[63]``
     - west, Metal3
     - y = 1464.12 to 1590.12
   * - ``s_axis_tlast``
     - west, Metal3
     - y = 1591.80
   * - ``s_axis_tready``
     - west, Metal3
     - y = 1593.90
   * - ``s_axis_tuser[0]`` to ``[7]``
     - west, Metal3
     - y = 1596.00 to 1609.86
   * - ``s_axis_tvalid``
     - west, Metal3
     - y = 1611.96
   * - ``test_mode``
     - south, Metal2
     - x = 20.16
   * - ``scan_en``
     - south, Metal2
     - x = 24.00
   * - ``scan_in[0]`` to ``[19]``
     - south, Metal2
     - x = 27.84 to 104.16
   * - ``scan_out[0]`` to ``[19]``
     - south, Metal2
     - x = 108.00 to 183.84
   * - ``m_axis_tdata[0]`` to ``[63]``
     - east, Metal3
     - y = 239.82 to 365.82
   * - ``m_axis_tlast``
     - east, Metal3
     - y = 367.92
   * - ``m_axis_tready``
     - east, Metal3
     - y = 370.02
   * - ``m_axis_tuser[0]`` to ``[15]``
     - east, Metal3
     - y = 372.12 to 401.94
   * - ``m_axis_tvalid``
     - east, Metal3
     - y = 404.04

That is 319 signal pins: 4 for clock, reset and power control, 75 for the
input stream, 115 for AXI4-Lite, 83 for the output stream and 42 for test.

The supplies have pins on both top metals. Each TopMetal2 strap runs the
whole width of the die and is a pin of its rail, with a 2 um piece at the
west and east edges. TopMetal1 straps end in pins on the north and south
edges (1.64 um deep), along the whole south edge and, on the north edge,
only in the side strips and the column channel.

.. list-table:: Supply pins (top-8)
   :header-rows: 1

   * - rail
     - TopMetal2 straps
     - TopMetal1 pins
   * - VDD_ARRAY
     - 28 straps, 28 um wide, centres y = 87.86 to 2,572.94 at 92.04 um
     - 11 um wide at a 40 um pitch, first at x = 47.56 to 58.56
   * - VSS
     - 29 straps, 28 um wide, centres y = 43.86 to 2,620.98
     - none
   * - VDD_AON
     - 29 straps, 6 um wide, centres y = 65.86 to 2,642.98
     - 6 um wide at a 40 um pitch, first at x = 26.56 to 32.56

Power
-----

The block has two power domains (``upf/ifp_array.upf``). PD_TOP is on
VDD_AON and stays on. PD_ARRAY holds the four tiles on VDD_ARRAY, which the
payload's regulator switches. VSS is shared. Both rails are 1.2 V, so there
are no level shifters, and the block holds no power switch. Every tile
output is clamped to 0 in PD_TOP by an ``sg13g2_and2_1`` on VDD_AON.

Grid and taps
~~~~~~~~~~~~~

TopMetal2 runs east to west over the whole die, one strap of each rail
every 92.04 um. ``flow/scripts/array_pdn.tcl`` lays TopMetal1 north to south
in the strips and channels, VDD_ARRAY and VSS 11 um wide and VDD_AON 6 um,
at a 40 um pitch (but see the note on VSS below). The tiles' TopMetal1 straps
(6 um every 50.4 um, VDD and VSS) are joined to VDD_ARRAY and VSS wherever
the top's TopMetal2 crosses them.

Sign-off judges the drop with ideal sources at five taps a rail
(``[power]`` ``sources`` in ``signoff/ifp_array.toml``), on the outermost
TopMetal2 strap of the rail along the north or south edge, where a TopMetal1
strap or a tile pin of the same rail crosses it. The chip grid must feed
each rail at these points, or more strongly. The taps come from
``scripts/power_taps.py``, which takes a rail, an edge and a fraction of the
die width and returns the nearest crossing. We ran it again on the placed
database of top-8 and got the same points::

    openroad -python -exit scripts/power_taps.py build/ifp_array/results/ihp-sg13g2/ifp_array/base/3_place.odb \
      VDD_ARRAY:north:0.1 VDD_ARRAY:north:0.5 VDD_ARRAY:north:0.9 VDD_ARRAY:south:0.03 VDD_ARRAY:south:0.97 \
      VDD_AON:north:0.03 VDD_AON:north:0.97 VDD_AON:south:0.03 VDD_AON:south:0.5 VDD_AON:south:0.97 \
      VSS:north:0.05 VSS:north:0.5 VSS:north:0.96 VSS:south:0.0 VSS:south:0.88

.. list-table:: Power taps, all on TopMetal2 (x, y in um)
   :header-rows: 1

   * - rail
     - north edge
     - south edge
   * - VDD_ARRAY
     - (387.72, 2,572.94), (2,013.06, 2,572.94), (3,617.40, 2,572.94)
     - (133.06, 87.86), (3,893.06, 87.86)
   * - VDD_AON
     - (109.56, 2,642.98), (3,869.56, 2,642.98)
     - (109.56, 65.86), (1,989.56, 65.86), (3,869.56, 65.86)
   * - VSS
     - (211.32, 2,620.98), (1,975.32, 2,620.98), (3,840.98, 2,620.98)
     - (19.70, 43.86), (3,519.50, 43.86)

Note that the placed database of top-8 holds no VSS straps of 11 um on
TopMetal1, although ``flow/scripts/array_pdn.tcl`` asks for them next to
the VDD_ARRAY ones. VSS has 12 short 6 um pieces there (0.03 mm2 of
TopMetal1, against 0.64 mm2 for VDD_ARRAY), while top-6 had 187 VSS straps
on TopMetal1. Both south VSS taps land on such pieces. We have not traced
the cause, and the drop on VSS has not been judged on this grid.

Current
~~~~~~~

The block's power figures come from the sign-off of the routed top-13
before its ECO. Its ``power`` check ran the bench's ``workload`` run over
the inverse-transform window (408,995 to 426,671 ns, all four tiles in an
inverse transform with both streams at one beat a cycle, which is the
specification's peak workload) at the typical corner, and gave 391.55 mW.
Each tile counts with the 78.91 mW of its sign-off run (tile-r5). The rail
totals are those of the ``ir`` check's solver.

.. list-table:: Current at the peak workload (top-13 before its ECO, typical corner)
   :header-rows: 1

   * - rail
     - power (mW)
     - current at 1.2 V (mA)
     - at 1.25 times (mA)
   * - VDD_ARRAY
     - 316
     - 263
     - 329
   * - VDD_AON
     - 75.9
     - 63
     - 79
   * - VSS
     - 392
     - 327
     - 408

These are estimates. They are averages over the window, from activity
without cell delays (no glitch power), at the typical corner only, and the
tiles enter as one figure each. No dynamic or peak-cycle current was
analyzed, and the current through each tap was not read out.

Sign-off's static drop on top-13 before its ECO was 0.78% on VDD_ARRAY,
0.63% on VSS and 0.52% on VDD_AON, with the five taps of each rail given
above. The specification shares the 2% limit at 1.25 times the peak power
as 0.3% inside the tile (0.071% measured on tile-r5) and 1.3% in the top.
Sign-off's ``ir`` check needs a routed database, so the drop of the placed
top was not measured (its extraction found no routed net).

Power-down and power-up
-----------------------

``pwr_off_req`` and ``pwr_off_ack`` are on ``clk``. The request is sampled
by a register at the pin, and the table counts ``clk`` edges from the edge
that first samples its new level (edge 0).

.. list-table:: Handshake
   :header-rows: 1

   * - step
     - ``clk`` edge
   * - power-down: ``s_axis_tready`` low, a partly loaded group
       discarded, ``CTRL.RUN`` cleared at the next edge of ``clk_axil``
     - 1
   * - power-down: drain, every fully loaded group computed and sent, which
       waits on ``m_axis_tready``
     - from 1 until the array is empty
   * - power-down: clamps close
     - 3 if the array is empty, else the edge after the drain ends
   * - power-down: tile reset asserted, tile clocks stop, ``pwr_off_ack``
       rises
     - one, two and three edges after the clamps close (6 at the earliest)
   * - power-up: tile clocks start, tiles still in reset
     - 1
   * - power-up: tile reset released
     - 5
   * - power-up: clamps open
     - 7
   * - power-up: ``pwr_off_ack`` falls
     - 8

The payload controller may switch VDD_ARRAY off only while ``pwr_off_ack``
is 1, and lowers ``pwr_off_req`` only once VDD_ARRAY is back and settled.
The sequencer has no timer, and the off time is the payload's choice. If
the request falls during the drain, the drain still completes,
``pwr_off_ack`` rises for at least eight cycles, and the power-up order
follows. In top-6's sign-off bench run ``power`` (``L`` = 256, one group in
flight) ``pwr_off_ack`` rose 2,078 cycles after the request, 4 cycles
after the last output beat, and fell 9 cycles after the request fell,
counted from the cycle in which the bench drove it.

The core reset puts the sequencer in its off state: clamps closed, tiles
in reset, tile clocks stopped and ``pwr_off_ack`` high. If ``pwr_off_req``
is 0 when the core leaves reset, the power-up order runs at once, so the
chip must either have VDD_ARRAY up before it releases ``rst_n`` or hold
``pwr_off_req`` at 1 until it is. While the array is off the AXI4-Lite
registers stay accessible, the streams accept nothing, and kernel-table and
tile MBIST writes end with SLVERR. After power-up software writes the
kernel tables again and then sets ``CTRL.RUN``. ``STATUS.OFF`` mirrors
``pwr_off_ack``, and ``IRQ_STATUS`` bits 1 and 4 flag its rise and fall.

Clocks
------

``clk`` (115 MHz, 8.695 ns) enters on the west edge at y = 20.16 um and
drives the first inverter of the clock trunk (``sg13g2_inv_16``, 43.7 fF on
the port's net at the slow corner in top-6). The trunk runs along the south
strip to a branch point at its centre and on to the strips, the tiles' clock
pins and the SRAM clock pins. ``clk_axil`` is ``clk`` divided by two in the
block, with its rising edges on rising edges of ``clk``. It is forwarded
unchanged on ``axil_aclk`` (y = 420.00 um), which the AXI4-Lite master must
use as its clock. ``axil_aclk`` stops low while the core is in reset and
restarts two cycles after the core's release. In test mode ``axil_aclk``
carries ``clk`` itself. Its output is timed with a 10 fF load, so the chip
should buffer it beside the pin.

Stream and power ports are timed against ``clk`` at the mean arrival of the
block's registers, so the chip must deliver ``clk`` to the neighbouring
registers with that latency. A difference comes off the port budgets below.
The AXI4-Lite ports are timed against ``axil_aclk`` at the pin.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - run
   * - mean ``clk`` arrival at the top's registers (ns)
     - 4.353
     - 2.800
     - 1.932
     - top-14 after its second ECO round, sign-off (func)
   * - mean ``clk_axil`` arrival (ns)
     - 4.339
     - 2.687
     - 1.752
     - the same
   * - ``axil_aclk`` at its pin, after ``clk`` at its pin (ns)
     - 2.928
     - 1.787
     - 1.155
     - top-6, sign-off
   * - ``clk`` insertion, flat over every register and SRAM clock pin (ns)
     - 4.203 to 4.846
     - 2.694 to 3.217
     - 1.845 to 2.313
     - top-14 after its second ECO round with tile-r5, ``scripts/clock_tree.py``
   * - ``clk`` skew, flat (ns)
     - 0.643
     - 0.523
     - 0.468
     - the same
   * - ``clk_axil`` insertion and skew, flat (ns)
     - 4.258 to 4.441, 0.183
     - 2.601 to 2.789, 0.188
     - 1.684 to 1.846, 0.162
     - the same
   * - port registers from the mean, ``clk`` and ``clk_axil`` (ns)
     - 0.152, 0.050
     - 0.098, 0.046
     - 0.062, 0.035
     - top-6, sign-off ``clocks``
   * - tile clock pin to its registers, from the tile's view (ns)
     - 1.93 to 2.42
     - 1.27 to 1.58
     - 0.91 to 1.12
     - tile-r5, ``eco2`` abstract

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew,
flat, of which 0.45 ns belong to the tile. Top-14 after its second ECO round
meets both at every corner. The divider flop, its buffer and the test clock
mux stand among the ``clk_axil`` registers beside the register file, and
the ECO evens the tile clock pins with delay cells ahead of the early
tiles' clock gates (2.460 to 2.470 ns at slow after the second round, from
2.142 to 2.479 ns before the ECO). The tile of tile-r5 read 0.396 ns of
internal skew at sign-off. The divider flop is clocked early by design and
is left out of the flat figures. The rows that name top-6 were not measured
again on top-14; the ``axil_aclk`` row comes from before the divider was
moved.

Port budgets
------------

The block has three modes, each with an SDC file: ``func``
(``constraints/ifp_array.sdc``), ``off`` (``ifp_array_off.sdc``) and
``shift`` (``ifp_array_shift.sdc``). All three assume an
``sg13g2_buf_4`` driving each input, 10 fF on each output, 5% OCV derates,
and 0.26 ns setup and 0.05 ns hold uncertainty. The figures below are the
outside world's share, as maximum and minimum external delay (ns).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` and ``off``
     - ``shift``
   * - ``s_axis_tdata``, ``_tvalid``, ``_tlast``, ``_tuser`` (in),
       ``s_axis_tready`` (out)
     - ``clk``, 8.695 ns
     - 3.9 and 0
     - not timed
   * - ``m_axis_tready`` (in), ``m_axis_tdata``, ``_tvalid``, ``_tlast``,
       ``_tuser`` (out)
     - ``clk``
     - 3.9 and 0
     - not timed
   * - ``pwr_off_req`` (in), ``pwr_off_ack`` (out)
     - ``clk``
     - 3.1 and 0
     - not timed
   * - ``s_axil_*`` (in and out)
     - ``axil_aclk`` at the pin, 17.39 ns
     - 7.0 and 0
     - not timed
   * - ``rst_n``
     - none
     - at most 4.0 ns to its synchronizer, no hold check
     - at most 10 ns, no hold check
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``scan_en``, ``scan_in[*]``
     - ``clk``, 40 ns in ``shift``
     - held at 0
     - 10 and 0
   * - ``scan_out[*]``
     - ``clk``
     - not sampled
     - 10 and 0

In ``off`` the clamps hold every tile output at 0, so no path starts in a
tile, and the port budgets are those of ``func``. In ``shift`` the tester
drives only the scan ports and ``rst_n``, and ``shift`` times both shift
and capture at 40 ns. The chip must hold ``test_mode``, ``scan_en`` and
``scan_in`` low in use, because ``func`` and ``off`` rely on those
constants. The SDC files take the mean arrival from ``at_mean_arrival`` in
the sign-off installation's ``sdc.tcl``, so a chip flow without it must
set that reference itself.

Reset
-----

.. list-table::
   :header-rows: 1

   * - reset
     - behaviour
   * - ``rst_n`` (active low, may change at any time)
     - Sampled by two flops on ``clk``, so ``clk`` must run. Two edges after
       it is sampled low, ``clk_axil`` and ``axil_aclk`` stop low and every
       stream ``ready`` and ``valid`` falls, and on the next edge the core is
       in reset. A low pulse that no rising edge of ``clk`` samples has no
       effect. On release the core leaves reset first and ``axil_aclk``
       restarts two cycles later. The core reset reaches the three regions
       of the floorplan from three equal registers.
   * - ``s_axil_aresetn`` (active low, synchronous to ``axil_aclk``)
     - Resets the AXI4-Lite handshake only. It must be low at the first two
       rising edges of ``axil_aclk`` after power-on.
   * - tile reset (inside the block)
     - Driven by the power sequencer, asserted while the array is off.

No port accepts a transfer while the logic behind it is in reset or its
clock is stopped. The outcome of each reset alone is given in the interface
notes. In test mode ``rst_n`` reaches the asynchronous clears directly.

Test
----

``test_mode`` at 1 turns the block into its test configuration:

* The clock mux hands ``clk`` to the ``clk_axil`` registers and to
  ``axil_aclk``, and the divider flop drives no clock.
* The clock gates pass their clocks through their test enables.
* The power sequencer holds the clamps open, the tile reset released and the
  tile clocks running, so VDD_ARRAY must be on for scan.
* ``rst_n`` drives the core's asynchronous clears through the reset bypass.

There are 20 chains, one for each pair of scan ports, each within one rail.
``scan_in[4t]`` to ``[4t + 3]`` and the matching ``scan_out`` belong to tile
``t``, and bits 16 to 19 to the top. Tile scan outputs pass the clamps. The
shift clock is 25 MHz.

.. list-table:: Chain lengths (trace of tile-r5 and top-13)
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 15 (tiles)
     - 1,161 each
   * - 16
     - 1,787, with one lockup latch where the ``clk_axil`` flops join the
       ``clk`` flops
   * - 17, 18, 19
     - 1,788, 1,787, 1,788

The longest chain shifts in about 72 us at 25 MHz. The divider flop is left
out of the chains. The scan shift simulation (``tests/scan/run.sh``) passed
on all 20 chains of sign-off's netlists of top-13 before its ECO and
tile-r5. No ATPG patterns and no fault coverage exist. The shift mode's
``scan_en`` missed setup on that top (-50.25 ns at the slow corner), so
these netlists do not shift at 25 MHz at the slow corner.

Every SRAM has a March C- controller on its BIST port, one in each tile and
one in the top. Software starts them through ``MBIST_CTRL`` and reads the
result in ``MBIST_STATUS``.

Metal density
-------------

Density is judged on the chip after fill, not on the block. We measured the
block's metal by layer with ``scripts/metal_density.py``, which reads a GDS
with KLayout's Python module (``$PYTHON_EXE``), merges drawing and filler
shapes less slits as the kit's density deck does, and divides by the
outline (the cell's prBoundary, or its bounding box). It takes the kit's
limits from the PDK's rule values, and for Metal1 to Metal5 it also gives
the lowest and highest coverage over windows of the kit's 800 um, stepped by
400 um inside the outline::

    $PYTHON_EXE scripts/metal_density.py build/ifp_tile/results/ihp-sg13g2/ifp_tile/eco3/6_final.gds

.. list-table:: Tile of tile-r5, third ECO round (``eco3/6_final.gds``)
   :header-rows: 1

   * - layer
     - area (mm2)
     - density
     - 800 um windows
     - kit, global
   * - Metal1
     - 0.578
     - 29.2%
     - 27.2 to 30.4%
     - 35 to 60%
   * - Metal2
     - 0.354
     - 17.8%
     - 14.2 to 17.8%
     - 35 to 60%
   * - Metal3
     - 0.464
     - 23.4%
     - 20.2 to 24.6%
     - 35 to 60%
   * - Metal4
     - 0.358
     - 18.0%
     - 13.0 to 18.2%
     - 35 to 60%
   * - Metal5
     - 0.278
     - 14.0%
     - 12.5 to 19.5%
     - 35 to 60%
   * - TopMetal1
     - 0.469
     - 23.6%
     - 
     - 25 to 70%
   * - TopMetal2
     - 0
     - 0%
     - 
     - 25 to 70%

The tile's outline is 1.983 mm2. The second round's GDS (``eco2``) gives the
same figures to the third decimal. The TopMetal1 area equals the sum of the
tile LEF's VDD and VSS pin rectangles (0.469 mm2). Every layer of the tile
is under the kit's global minimum, and Metal2 to Metal5 are under its window
minimum of 25% as well. Chip fill must therefore add metal inside the tiles.
The tiles' abstract blocks Metal1 to TopMetal1 over the whole tile, so that
fill has to be placed against the tile's GDS.

The whole block was measured on the GDS of the routed top-13 before its
ECO, with the tiles and SRAMs merged (``6_final.gds``, 10.69 mm2):

.. list-table:: Array of top-13 before its ECO (``base/6_final.gds``)
   :header-rows: 1

   * - layer
     - area (mm2)
     - density
     - 800 um windows
     - kit, global
   * - Metal1
     - 2.988
     - 27.9%
     - 22.6 to 31.5%
     - 35 to 60%
   * - Metal2
     - 1.859
     - 17.4%
     - 11.4 to 24.8%
     - 35 to 60%
   * - Metal3
     - 2.509
     - 23.5%
     - 14.6 to 34.3%
     - 35 to 60%
   * - Metal4
     - 1.925
     - 18.0%
     - 9.3 to 27.8%
     - 35 to 60%
   * - Metal5
     - 1.519
     - 14.2%
     - 6.6 to 21.3%
     - 35 to 60%
   * - TopMetal1
     - 3.727
     - 34.9%
     - 
     - 25 to 70%
   * - TopMetal2
     - 7.089
     - 66.3%
     - 
     - 25 to 70%

Metal1 to Metal5 are under the kit's global minimum over the whole die and
under the window minimum in places, so chip fill must add metal in the
strips and inside the tiles. TopMetal1 and TopMetal2 are within the kit's
range. The earlier estimate of about 21.5% for TopMetal1 (*Design review*,
review of the outline change) rested on the tile's old 2.2 um straps.

The script fails when the GDS is missing, when the top cell is not unique
and no cell is named, and when no metal layer holds a shape. We saw it fail
on a missing file and on a GDS with Activ but no metal, and give the right
figures on a small GDS of known coverage with overlapping, filler and slit
shapes.

Tile abstract
-------------

The top's flow and sign-off see each tile through its abstract: a LEF and a
Liberty view at each corner. ``make -f flow/array.mk array-tile-abstract``
copies the tile's final database (the third ECO round once it exists, the
placed tile until then), its SDC without the clock port's driving cell, and
the flow's SPEF into the views folder. It then runs ORFS's
``generate_abstract`` once for each corner (fast, typical, slow), so that
each corner keeps its own clock-to-output. Each session writes
``write_timing_model`` for its corner and ``write_abstract_lef
-bloat_occupied_layers``. The placed tile has no clock tree, so its views
take the planned 2 ns insertion.

The views differ from the layout in these ways:

* The LEF blocks Metal1 to TopMetal1 from (0, 3.15) to (1,785.6, 1,104.39)
  um of the 1,790.4 by 1,107.54 um tile. We checked that the GDS of the
  third round has no metal outside that box, so the open margins are empty
  in the layout too. Neither carries TopMetal2.
* The LEF keeps the layout's pins: 269 signal pins on Metal3 at the west
  edge (0.8 by 0.2 um) and the supply pins VDD (36 straps) and VSS (37) on
  TopMetal1, 6 um wide at 50.4 um. ``array_pdn.tcl`` joins VDD to
  VDD_ARRAY.
* The Liberty holds only port timing. All three corners are written from
  the flow's one SPEF, where the tile's sign-off extracts each corner with a
  capacitance scale of its own. They carry no OCV derates, which the top's
  constraints then apply to a tile arc as to one cell. The tile's tree
  appears as its minimum and maximum clock tree path, with no source
  latency.
* The views hold no power. Sign-off counts each tile with the power of its
  own run.
* The views in use were written from the second ECO round (its database is
  the same file), while the top's flow and sign-off merge the third round's
  GDS. The third round adds one buffer at a bank output inside the tile,
  routes its two nets again and leaves the pins and outline as they were.
  The views should be written again from the third round before the top is
  signed off.

Top-level figures that pass through a tile are therefore estimates: the
top's timing and clock figures, the power (each tile one number) and the
drop (each tile's current placed on its supply pins, with the drop inside
the tile left to its 0.3% share). ``scripts/flat_timing.py`` and
``scripts/clock_tree.py`` time the tiles from their netlists and SPEFs
instead, and sign-off's DRC runs on the tiles' GDS flat in the die.

What was checked and what was not
---------------------------------

Measured or read for these notes:

* Pins, tile and SRAM positions, supply straps and pins, and the top's
  TopMetal1 and TopMetal2 areas, from top-8's placed database, whose
  floorplan top-13 shares; the signal pin table from top-13's placed
  database (``scripts/pin_table.tcl``).
* The power taps, by ``scripts/power_taps.py`` on top-8's database. They
  equal those in ``signoff/ifp_array.toml``.
* The tile's metal density on the GDS of tile-r5's second and third ECO
  rounds, and the tile's metal against its LEF obstruction.
* Power, drop, timing and clock figures from the sign-off of top-13 before
  its ECO and after its second ECO round, and the flat clock figures of
  ``scripts/clock_tree.py`` on the second round's netlists with tile-r5.
  Rows that name top-6 come from top-6's sign-off.
* The hand-off views of tile-r5, of top-13 before its ECO and of its second
  ECO round, and of top-14 after its second ECO round, loaded by
  ``scripts/handoff_check.py``.
* The flat clock figures of top-14 after its second ECO round
  (``scripts/clock_tree.py`` on sign-off's netlists and parasitics).
* The tile's clock tree path from its views, and the handshake cycles from
  ``rtl/ifp_power_ctrl.sv``, against top-6's bench run ``power``.

Not measured, or not yet possible:

* Antennas on the nets that cross a tile's edge. Sign-off's antenna check
  sees each tile as its abstract, which carries no antenna values. The
  kit's antenna rules in a strict form run on the top's merged GDS as an
  own deck of the top's sign-off, and on the tile's GDS as an own deck of
  the tile's. Top-20's run, with tile-r6, marked 14 to 20 places in the
  top over the limit, not yet traced to their nets. On tile-r9 alone,
  with a 1,500 um wire on each input, 3 of 217 inputs are over the limit
  (``cmd_offset[6]``, ``ld_exp[7]``, ``ld_valid``) and rest on the top's
  diodes beside the tile pins. Inside tile-r9 the strict form finds no
  net over the limit (tile-r6: two SRAM inputs and one flop input).
* The sign-off misses of the last top judged (top-14 after its second ECO
  round): setup -0.235 ns on 5 endpoints at slow in func and off, 9 slew
  pins and 2 capacitance pins at slow.
* The flat clock skew with tile-r9, whose own skew is 0.448 ns against
  its 0.45 ns share of the flat 0.7 ns: top-21 after its first ECO round
  reads 0.664 ns at slow (0.427 at typ, 0.408 at fast); top-20, with
  tile-r6 (0.557 ns), read 0.775 ns at slow.

* The pins, grid and metal density of top-13 after its ECO rounds, which
  add cells but move no pin or strap.
* The metal density of the routed top over the die.
* The cause of the missing VSS TopMetal1 straps.
* Dynamic or peak-cycle current, and the current through each tap.
* ATPG and fault coverage.
