Top placement with the tile abstract
====================================

We placed ``ifp_array`` with the four tiles as a hardened block, through
detailed placement, at the slow and fast corners with 5% OCV, 0.26 ns of
setup uncertainty, scan flops and inferred clock gates. The tile enters as
the abstract of the tile's own placed database (``make array-tile-abstract``,
one session per corner). That tile has no clock tree yet, so its views carry
the planned 2 ns insertion delay in its place, and every slack below that
involves a tile pin is an estimate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 4,310 x 2,874 um, core inset by one row and ten sites
   * - tiles (1,800 x 1,200 um)
     - ``u_tile0`` R0 and ``u_tile1`` MY at y = 1,670.8 um, ``u_tile2`` R0
       and ``u_tile3`` MY at y = 438.5 um, west column at x = 339.8 um
   * - channels
     - 30.2 um between the columns, 32.3 um between the rows
   * - strips
     - west 339.8 um, east 339.9 um, south 438.5 um
   * - south SRAM row, MX on the core's south edge
     - corner turn 0 at x = 654.7 um, twiddles 1,360.3, reference 2,164.8,
       corner turn 1 2,969.3, 20 um apart, 655 um from either die edge
   * - pins
     - ``clk``, ``rst_n``, ``pwr_*`` at y = 20 to 32 um on the west edge,
       ``s_axis_*`` at 250 to 398, AXI4-Lite at 420 to 650, ``m_axis_*`` at
       240 to 404 on the east edge, test and scan at x = 20 to 184 um on the
       south edge

Results
-------

The last run used the tile placed at 19:13. The top has 26,563 placed cells
(5,178 of them buffers from repair, 6,314 scan flops, 154 clock gates) and
0.58 mm2 of cell area, 21% of its rows.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - after detailed placement
     - after setup repair (``3_place.odb``)
   * - setup WNS
     - -0.22 ns
     - 0.000 ns (worst +0.024 ns)
   * - setup TNS
     - -0.56 ns
     - 0
   * - hold WNS, ideal clocks
     - 
     - -0.68 ns, 226 endpoints, all SRAM inputs
   * - global-route overflow
     - 
     - GLOBAL_ROUTE_OVERFLOW

The worst setup paths after repair, with stages between the registers and
logic levels without buffers:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - stages, levels
     - path
   * - 0.024
     - 2, 0
     - corner turn 0 ``B_DOUT`` to ``u_corner_turn.sram_out``
   * - 0.029
     - 18, 7
     - ``ld_valid[1]`` (driver of ``u_tile1``) through ``u_stream_in``
       ``idle`` and ``u_sequencer`` ``pipeline_empty`` and
       ``mbist_refused`` to ``mbist_start[1]``
   * - 0.035
     - 18, 8
     - ``u_stream_in.fifo_read[2]`` to ``u_stream_in.fifo_read[3]``

Hold is not repaired before the clock tree. The SRAM inputs need up to
0.93 ns of hold at the slow corner, which the placed design cannot show
with ideal clocks.

Decisions
---------

Runs on the first outline (tile 1,420 x 960 um, die 3,550 x 2,370 um) set
most of the flow. Overflow counts marked (5) come from five congestion
iterations, the others from fifty, so only figures of one kind compare.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS before / after repair (ns)
     - overflow
   * - a
     - stock flow with the project's hooks
     - 0.00 / 0.00
     - 20,618 (5)
   * - c
     - tile drivers kept apart in synthesis
     - -0.18 / 0.00
     - 18,980 (5)
   * - d
     - input stream pins lowered, placer's routability mode off
     - 0.00 / 0.00
     - 14,070 (5)
   * - e
     - tile drivers fixed beside the tile pins
     - -0.67 / 0.00
     - 3,139
   * - g
     - rows removed from the channel between the tile rows
     - -3.63 / -1.43
     - not run
   * - 2
     - new outline, tile placed at 18:20
     - -0.55 / -0.43
     - 878
   * - 3
     - registers that also feed top logic left to the placer
     - -0.68 / 0.00
     - 1,746
   * - 4
     - tile placed at 19:13
     - -0.22 / 0.00
     - GLOBAL_ROUTE_OVERFLOW

* Yosys merged the four tiles' equal command, kernel-table and MBIST
  registers into one, which then drove all four tiles from the west strip.
  ``array_tile_drivers.tcl`` keeps every register that drives a tile pin
  apart (568 drivers before, 841 after).
* The global placer then put the drivers of the east tiles next to the
  sequencer, and global routing ran their wires over the tiles, where no
  layer has room (``capacity:0`` in the congestion report). Fixing each
  pure driver level with its pin (``array_drivers.tcl``) brought the
  overflow from 14,070 to 3,139.
* With the input stream at the height of the channel between the tile
  rows, the loads for the east tiles crossed the die in that 30 um channel.
  The pins now sit low on the west edge, so those wires take the south
  strip.
* The placer's routability mode reads the tiles, two thirds of the die, as
  congestion. It inflated cells for 7.5 minutes and left 60% of its tiles
  over the limit, so it is off, and global routing judges routability.
* ``test_mode`` is held low in the flow's constraints, and repair skips the
  constant net, which left a 14.7 ns slew on the clock gates' test enables.
  It is freed for the repair step only (``array_test_mode.tcl``).
* Removing the rows of the channel between the tile rows kept buffers out of
  it but left the wires that still cross there unbuffered: -1.43 ns after
  repair. We kept the rows.
* On the new outline the MBIST refusal path ran from ``ld_valid[1]`` beside
  ``u_tile1`` to the sequencer in the southwest and back to
  ``mbist_start[1]``, about 7 mm in one cycle (-0.43 ns after repair). A
  register that also feeds top logic is now left to the placer, which fixed
  it, but the path stays among the worst three: the RTL should take the
  refusal from a register of its own.

Not checked
-----------

* Routing, the clock tree and hold repair; the overflow above is a global
  route of the placed database only.
* Timing of the tile's scan ports, which its views lack until the tile's
  chains are stitched.
* Global routing on run b stopped with ``GRT-0229`` (an edge usage of 65535)
  on the first outline; the same settings have routed since.
