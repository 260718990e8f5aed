Tile antenna diodes
===================

The kit's antenna rules in their strict form (``make antenna-check`` on the
tile's GDS, the deck that the top's sign-off runs as an own deck) found
three nets of tile-r6 over the ratio of 200 that the router's check and
the tile's sign-off had passed: two SRAM inputs and one flop input. The
SRAM's own Metal2 from its pin to its gates is counted by the deck and only
in part by the router, and a driver joined to its net only through a
higher metal protects nothing below that metal in the strict form. The
tile's sign-off did not run the strict deck, so nothing in the tile's
checks showed these nets.

Fix
---

The tile's sign-off now runs the strict deck as an own deck, as the top's
does. The round after ``eco3`` (``flow/scripts/tile_diode_round.tcl``,
variant ``diodes``) places, besides its clock buffer:

* diodes in front of the 1,248 bank inputs, just outside the bank's
  halo, since the pin edge itself lies in the halo (one a pin on tile-r7,
  shared by pins of one net within 20 um on tile-r8, below),
* a diode beside each gate of a tile input (222, one beside the nearest
  gate only before) and beside each gate that a bank output drives (256),
* a diode beside each gate pin named in ``TILE_DIODE_GATES``, for a net
  that the strict deck finds although the router's check passes it.

Only the new cells are legalized, with every other cell locked. On
tile-r7, 460 of the 1,727 diodes landed more than 10 um from their gate,
or further than that beyond the bank's halo (52.1 um at most, in front of bank 0's
address pins, where the first rows are full). Their wires add load to the
bank inputs, so a fourth ECO round (``eco4``) with the third round's
margins repairs slew, capacitance and fanout and routes again.

First attempt
-------------

The first form of the round placed the diodes without ``TILE_DIODE_GATES``
and was itself the last round (``eco4``). It routed clean in four
iterations and left no antenna net in the router's check. The strict deck
then found one net, against three on tile-r6::

    ANTENNA FAIL ifp_tile: 1 net(s) over the limit in 4 rule(s) (6_final.gds, 14.6 min; report .../ifp_tile.lyrdb)
      Ant.b_Metal4 (ratio 200.9 against 200, 3 more rules), 2 gate shapes, first at (1325.45, 862.56)
        by layer: m1 1.0, m2 0.6, m3 1.5, m4 197.7, v1 0.2, v2 0.2, v3 0.2, v4 0.2
        u_banks.port_b_data[1][26]$_DFF_P_ (sg13g2_sdfrbpq_1) at (1323.36, 865.62)

``signoff run signoff/ifp_tile.toml -j 6`` on it ended in SIGNOFF FAIL
with 28 checks passing. ``drc`` failed on the same net through the strict
deck (``own/antenna_strict/Ant.b_Metal4`` to ``Ant.b_TopMetal2``, at
(1325.78, 864.66)), and ``electrical`` failed on slew at the bank inputs::

    fail slew/func/slow_1p08V_125C: 39 pins over; worst u_banks.g_bank[0].u_bank.u_macro/B_BIST_DIN[21] 0.664 ns (at most 0.5952), ...

A BIST data net drives several pins of a bank on both ports (net11561
reaches ``A_BIST_DIN[0]`` to ``[2]`` and ``B_BIST_DIN[0]`` to ``[2]`` of
bank 3), and each of those pins now has a diode's wire as well. Setup
was +0.103 ns at slow and hold +0.066 ns at fast. The named gate and the
fourth ECO round came from these two failures.

Result (tile-r7)
----------------

The diode round of 41f7f0e placed 1,727 diodes on 882 nets, the named
flop input among them, and routed clean. The fourth
ECO round started with the bank inputs over their limits and no timing
miss (from ``eco4/6_eco.log``)::

    eco start      slow  max worst   0.103 ns, 0 endpoints below 0
    eco start      fast  min worst   0.066 ns, 0 endpoints below 0
    eco start      slew 24, capacitance 0, fanout 39
    [INFO RSZ-0038] Inserted 81 buffers in 52 nets.
    eco second     slew 0, capacitance 0, fanout 0

The resizer counts a diode as a load for fanout, and sign-off counts it as
capacitance only. The round's router check found 2 antenna nets, which its
repair mended with 8 diodes. The strict deck on the GDS of ``eco4``
(``make antenna-check ANTENNA_GDS=... ANTENNA_TOP=ifp_tile``)::

    ANTENNA PASS ifp_tile: no marker in 31 rules (6_final.gds, 14.0 min; report .../ifp_tile.lyrdb)

``signoff run signoff/ifp_tile.toml -j 6`` at 41f7f0e, with the strict deck
as its own deck, took 40 minutes (``drc`` 2,175 s)::

    PASS  drc          4 of 4 items passed, 2175 s
    PASS  electrical   19 of 19 items passed, 863 s
    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r6
     - tile-r7, first diode round
     - tile-r7
   * - strict deck, nets over 200 inside the tile
     - 3 (266.7, 220.2, 200.9)
     - 1 (200.9)
     - 0
   * - tile inputs over with a 1,500 um wire
     - 3 of 217
     - 3 of 217
     - 3 of 217
   * - setup at slow, hold at fast (sign-off)
     - +0.099 ns, +0.063 ns
     - +0.103 ns, +0.066 ns
     - +0.103 ns, +0.066 ns
   * - bank input slew at slow
     - pass
     - 39 pins over, 0.664 ns
     - pass
   * - cell area, utilization
     - 674,423 um2, 51.5%
     - 682,637 um2, 52.1%
     - 683,951 um2, 52.2%
   * - clock skew at slow
     - 0.557 ns
     - 0.558 ns
     - 0.558 ns
   * - power (workload)
     - 78.74 mW
     - 78.82 mW
     - 78.87 mW

The tile-r6 column comes from its records (*Release build*, Third release
build). The diodes cost the utilization target: 52.2% against at most
52% by the specification's definition (``scripts/check_outline.py``, whose
tile part ran on ``eco4``; the rest of the script stopped, since no top
has been built on this machine). The three tile inputs that the
1,500 um wire still puts over (``cmd_offset[6]``, ``ld_exp[7]`` and
``ld_valid``, ratios 1,668.7 to 1,689.7) have their diodes 11 to 15 um
from their gates, joined through a higher metal, and rest on the top's
diodes beside the tile pins. No top has been built with tile-r7.

Shared bank diodes (tile-r8)
----------------------------

658 of the 1,248 bank inputs hang on tie nets, and many BIST nets reach
neighbouring pins of both ports, so one diode can serve several pins of a
net. The round of a0b927b gives a diode to a bank pin only when no diode
of the same net stands within ``TILE_BANK_DIODE_SHARE`` (20 um) of a pin
that already has one. It ran from the same ``eco3`` in a worktree of
41f7f0e with that change (the committed script differs only in a
comment)::

    diode round: 732 diodes in front of the bank inputs, 516 more inputs share one
    diode round: 1211 diodes on 882 nets
    diode round: 249 diodes legalized more than 10 um from their gate or beyond their bank's halo

The fourth ECO round started from fewer misses (``slew 4, capacitance 1,
fanout 35``) and inserted 44 buffers in 49 nets; its router check found one
antenna net, mended with 4 diodes. The tile part of
``scripts/check_outline.py`` on ``eco4`` reads::

    tile utilization  51.9% (680,498 um2 of cells in 1,310,471 um2 of core less 4 macros and halos)

and the strict deck on its GDS::

    ANTENNA PASS ifp_tile: no marker in 31 rules (6_final.gds, 13.9 min; report .../ifp_tile.lyrdb)

``signoff run signoff/ifp_tile.toml -j 8`` in that worktree, with the strict
deck, took 37 minutes::

    PASS  drc          4 of 4 items passed, 2143 s
    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.103 ns at slow, hold +0.066 ns at fast, 78.81 mW, clock skew
0.557 ns and IR drop 0.065%. With a 1,500 um wire on each input, the same
three inputs are over as on tile-r7 (``make antenna-tile-pins``, ratios
1,668.7 to 1,683.4).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r7
     - tile-r8
   * - diodes of the diode round
     - 1,727
     - 1,211
   * - strict deck, nets over 200 inside the tile
     - 0
     - 0
   * - setup at slow, hold at fast (sign-off)
     - +0.103 ns, +0.066 ns
     - +0.103 ns, +0.066 ns
   * - cell area, utilization
     - 683,951 um2, 52.2%
     - 680,498 um2, 51.9%
   * - power (workload)
     - 78.87 mW
     - 78.81 mW

.. image:: img/ifp_tile_r8_route.png

The routed tile-r8 (``eco4``), drawn by ``flow/scripts/save_layout_image.tcl``
with ``IMAGE_DATABASE`` set to ``eco4/6_final.odb``.
