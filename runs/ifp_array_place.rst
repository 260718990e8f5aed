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
     - 4,275 x 2,850 um, core inset by one row and ten sites
   * - tiles (1,600 x 1,200 um)
     - ``u_tile0`` R0 and ``u_tile1`` MY at y = 1,644.3 um, ``u_tile2`` R0
       and ``u_tile3`` MY at y = 412.0 um, west column at x = 522.2 um
   * - channels
     - 30.1 um between the columns, 32.3 um between the rows
   * - strips
     - west 522.2 um, east 522.7 um, south 412.0 um
   * - south SRAM row, MX on the core's south edge
     - corner turn 0 at x = 637.4 um, twiddles 1,343.0, reference 2,147.5,
       corner turn 1 2,952.0, 20 um apart, 637 um from either die edge
   * - pins
     - ``clk``, ``rst_n``, ``pwr_*`` at y = 20 to 32 um on the west edge,
       ``s_axis_*`` at 250 to 398, AXI4-Lite at 420 to 650, ``m_axis_*`` at
       240 to 404 on the east edge, test and scan at x = 20 to 184 um on the
       south edge

Results
-------

The last run used the placed tile of 1,600 x 1,200 um. The top has 26,414
placed cells (5,029 of them buffers from repair, 6,314 scan flops, 154
clock gates) and 0.58 mm2 of cell area, 16% of its rows.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - after detailed placement
     - after setup repair (``3_place.odb``)
   * - setup WNS
     - -0.27 ns
     - 0.000 ns
   * - setup TNS
     - -0.65 ns
     - 0
   * - hold WNS, ideal clocks
     - 
     - -0.70 ns, 224 endpoints, all SRAM inputs
   * - global-route overflow
     - 
     - 3,767 (Metal3 2,516), 5.41 m of wire

The worst setup paths after repair, with stages between the registers and
logic levels without buffers:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - stages, levels
     - path
   * - 0.000
     - 19, 8
     - ``u_stream_in.fifo_read[7]`` to itself: the pointer of tile 3's
       load FIFO sits in the east strip, and its ``present`` and ``drop``
       terms compare against ``discard_tag`` and ``load_hold`` in the
       southwest, about 7 mm there and back
   * - 0.016
     - 18, 7
     - ``u_sequencer.unload_pending[1]`` through ``pipeline_empty`` and
       ``mbist_refused`` to ``mbist_start[1]``, the driver of ``u_tile1``
   * - 0.514
     - 17, 5
     - ``u_stream_in.fifo_read[7]`` to the enable of a clock gate
   * - 0.543
     - 10, 1
     - ``tile_hold`` in the power sequencer to ``u_tile1/rst_n``

Hold is not repaired before the clock tree. The SRAM inputs need up to
0.93 ns of hold at the slow corner, which the placed design cannot show
with ideal clocks.

The global route of the placed database (``make array-report-congestion``,
fifty iterations, 31 minutes) still overflows. 84% of the overflow lies
over the tiles, where no signal layer has room (``capacity:0``), nearly all
at the channel between the tile rows above ``u_tile3``: wires to and from
the east tiles still take that 30 um channel rather than the south strip.

With ``MULTS`` = 5
------------------

After ``MULTS`` moved to 5 the top was placed again with the abstract of
the new placed tile (tile-5). Detailed placement left -0.12 ns of WNS and
-0.19 ns of TNS at the slow corner, and the setup repair that follows it
closed both::

    detailed place: tns max -0.19, wns max -0.12
    array_place_repair.tcl: wns max 0.00

The global route was not repeated for this run.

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
     - tile of 1,800 x 1,200 um, die of 4,310 x 2,874 um
     - -0.55 / -0.43
     - 878
   * - 3
     - registers that also feed top logic left to the placer
     - -0.68 / 0.00
     - 1,746
   * - 4
     - the same, tile placed again
     - -0.22 / 0.00
     - not run
   * - 5
     - tile of 1,600 x 1,200 um, die of 4,275 x 2,850 um
     - -0.27 / 0.00
     - 3,767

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
  congestion: 58% of its bins stayed over the limit whatever it did, and
  global placement took 9.2 minutes against 6.6 without it (runs a and b).
  It is off, and global routing judges routability.
* ``test_mode`` is held low in the flow's constraints, and repair skips the
  constant net, which left a 14.7 ns slew on the clock gates' test enables.
  It is freed for the repair step only (``array_test_mode.tcl``).
* Removing the rows of the channel between the tile rows kept buffers out of
  it but left the wires that still cross there unbuffered: -1.43 ns after
  repair. We kept the rows.
* On the 1,800 um outline the MBIST refusal path ran from ``ld_valid[1]``
  beside ``u_tile1`` to the sequencer in the southwest and back to
  ``mbist_start[1]``, about 7 mm in one cycle (-0.43 ns after repair). A
  register that also feeds top logic is now left to the placer, which fixed
  it, but two such round trips remain the worst paths, with no margin: the
  RTL should take the MBIST refusal and the FIFO discard terms from
  registers of their own near the east tiles.

Not checked
-----------

* Routing, the clock tree and hold repair; the overflow above is a global
  route of the placed database only.
* Timing of the tile's scan ports, which its views lack until the tile's
  chains are stitched.
* Global routing on run b stopped with ``GRT-0229`` (an edge usage of 65535)
  on the first outline; the same settings have routed since.
