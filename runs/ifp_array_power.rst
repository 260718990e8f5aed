Top power grid
==============

Sign-off's ``ir`` check on top-3r failed on two rails, both at the south
tiles' centres, against the top's share of 1.1%::

    drop/VSS        2.8817 % (at most 1.1), 34.6 mV at u_tile3 (2953.72, 1005.48)
    drop/VDD_ARRAY  2.8364 % (at most 1.1), 34 mV at u_tile2 (1320.84, 1005.48)
    drop/VDD_AON    0.54867 % (at most 1.1), 6.58 mV at tile_antenna_833 (3763.44, 990.36)

We rebuilt the top's grid and moved the taps. On a copy of top-3r with the
new grid, the same check passes::

    drop/VSS        0.80558 % (at most 1.1), 9.67 mV at u_tile2 (1320.84, 1005.48)
    drop/VDD_AON    0.35967 % (at most 1.1), 4.32 mV at wire21182 (1474.32, 392.612)
    drop/VDD_ARRAY  0.84233 % (at most 1.1), 10.1 mV at u_tile3 (2953.72, 1005.48)

Cause
-----

The top's TopMetal1 stops at the tiles, whose TopMetal1 pins (2.2 um every
50.4 um for each rail) are the only north-south metal over them. In the
south strip, TopMetal1 ended at the last TopMetal2 strap below the tiles
(y = 337.78 um for ``VDD_ARRAY``), and the first strap over the south
tiles (y = 423.78 um) met no strip TopMetal1 outside the west and east
strips and the column channel. The south taps therefore reached the south
tiles only through the side strips, five or six 5 um straps a rail in each,
and the single 5 um strap in the column channel, and then sideways along 8 um
TopMetal2 straps for up to 800 um. Sign-off's own segment currents show it
for ``VDD_ARRAY``: 47 mA enters ``u_tile2`` across its west edge and 18 mA
from the column channel, against 65 mA drawn by the tile.

The cells in the channel between the tile rows reach ``VSS`` and
``VDD_AON`` through short TopMetal1 straps there. When no strap of a rail
crosses the row channel, pdngen adds one of its own for that rail. With
wider straps that added ``VSS`` strap disappeared, and a repair buffer in
the row channel (``place16516`` at 1,346, 1,630 um) dropped 4.25%.

Method
------

Every candidate was built on a copy of top-3r's routed database
(``build/ir_dev/``), with its signal wires and old grid removed, by
``pdngen`` from the candidate script. Each rail was then solved by the
scripts that sign-off's ``ir`` check wrote for top-3r, with only the
database and the taps changed. So the solver, the kit's resistances, every
instance's power from sign-off's ``power`` check and the tap shape (a
square of the strap's width) are sign-off's. Taps were placed where a
TopMetal1 strap or a tile pin crosses the strap, because the solver has its
nodes there. On the old grid this gave 2.83% (``VDD_ARRAY``), 2.87%
(``VSS``) and 0.55% (``VDD_AON``), against sign-off's 2.84%, 2.88% and
0.55%. A candidate took 15 to 25 s to build and 60 to 130 s to solve, with
the three rails run side by side on one thread each.

The chosen grid was then built in the same way on a copy that keeps the
signal wires, and sign-off's ``ir`` check ran on a copy of the
configuration that points at it (``signoff run ... --only ir -j 3``). It
took 6 minutes with the workload and the power that it needs, and gave the
figures above, within 0.01% of our own solve.

Candidates
----------

The drop is the worst of any logic cell or macro on the rail, as sign-off
counts it. TopMetal1 straps are given as width and pitch for each rail,
TopMetal2 straps as width for ``VDD_ARRAY`` / ``VSS`` / ``VDD_AON``.

.. list-table::
   :header-rows: 1

   * - grid
     - taps
     - ``VDD_ARRAY``
     - ``VSS``
     - ``VDD_AON``
   * - TopMetal1 5 um at 90 um, TopMetal2 8 / 8 / 8 um at 90 um (top-3r)
     - as top-3r
     - 2.83%
     - 2.87%
     - 0.55%
   * - TopMetal2 20 / 20 / 20 um
     - as top-3r
     - 1.80%
     - 4.25% (row channel)
     - 0.45%
   * - TopMetal1 8 um, TopMetal2 20 / 20 / 20 um
     - as top-3r
     - 1.57%
     - 3.78% (row channel)
     - 0.31%
   * - the same, TopMetal1 at 45 um
     - as top-3r
     - 1.31%
     - 3.42% (row channel)
     - 0.18%
   * - TopMetal1 8 um at 90 um, TopMetal2 24 / 24 / 8 um at 90 um, ``VDD_ARRAY``
       on the south tiles' lower edge, ``VSS`` and ``VDD_AON`` in the row
       channel
     - two north over the tiles, three south at the strips
     - 1.10%
     - 1.45%
     - 0.44%
   * - the same, TopMetal1 at 45 um
     - the same
     - 0.94%
     - 1.08%
     - 0.30%
   * - the same, TopMetal2 26 / 26 / 6 um
     - ``VDD_ARRAY`` south at the tiles, ``VSS`` two south at the strips
     - 0.95%
     - 1.10%
     - 0.40%
   * - TopMetal1 8 um at 45 um, TopMetal2 24 / 24 / 8 um at 92.92 um, ``VSS``
       on the south tiles' lower edge and in the row channel
     - two sets
     - 0.95 to 1.00%
     - 0.99 to 1.02%
     - 0.30%
   * - the same, TopMetal2 28 / 28 / 6 um, Metal1 stacks 12 cuts wide
     - five sets
     - 0.89 to 0.96%
     - 0.87 to 0.97%
     - 0.29 to 0.74%
   * - the same, Metal1 stacks six cuts wide
     - chosen set
     - 0.89%
     - 0.87%
     - 0.39%
   * - the same, pitch and offsets found by query
     - chosen set
     - 0.88%
     - 0.86%
     - 0.39%
   * - the same, TopMetal1 at 36 um
     - the same, on the new crossings
     - 0.81%
     - 0.80%
     - 0.57%
   * - the same, TopMetal1 at 40 um (``array_pdn.tcl``)
     - the same, on the new crossings
     - 0.84% at ``u_tile3``
     - 0.81% at ``u_tile2``
     - 0.36% at ``wire21182``

Once the grid fed the south tiles from the south strip, the taps moved the
drop by 0.1% at most. ``VDD_AON`` rose to 0.74% only when one of its three
south taps went north.

Grid
----

* TopMetal2 runs east to west with one strap of each rail every 92.15 um:
  ``VSS`` and ``VDD_ARRAY`` 28 um wide and ``VDD_AON`` 6 um, 5 um apart.
  That is 66.5% of the die, under the kit's 70%. TopMetal1 with the tile
  pins covers 27%, above the kit's 25%.
* A ``VSS`` strap is centred on the south tiles' lower edge, so that it
  lands on the south strip's TopMetal1 below and on the tile pins above.
  Only one rail can do that, and ``VSS`` carries the tiles and the top.
  The pitch is stretched from 90 um so that the same rail also overlaps the
  south tiles' upper edge, with ``VDD_AON`` in the middle of the row
  channel and ``VDD_ARRAY`` on the north tiles' pins. The script finds the
  pitch and offsets from the tile outlines.
* TopMetal1 carries the three rails 8 um wide and 3 um apart every 40 um,
  60% of the strips. At 36 um (67%) the rails gained 0.01 to 0.03%, and a
  ``VDD_AON`` cell beside ``u_tile3`` lost 0.2%. The group of three is
  30 um, centred in the 30.08 um column channel, and stays 5 um from the
  tiles' TopMetal1 obstruction. The old group sat 2.5 um west of the
  channel's centre, because pdngen takes the offset as the first strap's
  centre.
* Each Metal1 to TopMetal1 stack is six cuts wide (2.3 um). Two such stacks
  every 40 um take about as many Metal2 to Metal5 tracks (11.5%) as two
  5 um stacks every 90 um did (11.1%), in the strips and in the row
  channel alike.
* ``check_power_grid`` finds every shape connected on all three rails, and
  pdngen builds the same grid, without warnings, on a copy of the
  floorplan database (``2_3_floorplan_tapcell.odb``).

.. list-table:: Taps
   :header-rows: 1

   * - rail
     - TopMetal2 strap, north / south (y, um)
     - north taps (x, um)
     - south taps (x, um)
   * - ``VDD_ARRAY``
     - 2,752.21 / 79.86
     - 268.28, 1,320.84, 2,953.72
     - 268.28, 3,988.28
   * - ``VDD_AON``
     - 2,822.36 / 57.86
     - 286.28, 4,006.28
     - 286.28, 2,126.28, 4,006.28
   * - ``VSS``
     - 2,800.36 / 35.86
     - 257.28, 2,137.28, 4,017.28
     - 1,337.28, 2,937.28

The outermost ``VDD_ARRAY`` strap in the north lies 84 um inside the die
edge, because the next one would cross the edge and pdngen leaves it out.

Not checked
-----------

* The grid was judged on top-3r's placement, wires and power. The top has
  not been rebuilt with it, and the next placement and route will move the
  figures.
* 0.84% and 0.81% leave 0.26% and 0.29% of the 1.1% share, just short of
  the 0.3% of margin we aimed at for the routed layout.
* No DRC, density check or route has been run with the new grid, so its
  spacing to the tiles' obstructions and its effect on the row channel's
  routing are argued above, not measured.
* Current density is not judged. The solver puts each tile's current on
  the middle of its pins, so the drop inside a tile is its own 0.5% share.
