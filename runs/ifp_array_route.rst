Top route, first pass
=====================

We took ``ifp_array`` from placement through scan stitching, the clock
tree, global routing and antenna diodes, with four threads. The tile enters
by the views of the routed tile (``MULTS`` = 5): ``make
array-tile-abstract`` now writes them from its ``6_final.odb``, ``.sdc`` and
``.spef``, one session per corner, with the tile's own clock tree
propagated. Its LEF did not change against the placed tile's, so the top
kept its placement and was rerun from the clock tree with the new views.
Both corners (slow 1.08 V 125 C, fast 1.32 V -40 C) are loaded in every
step, with 5% OCV derates, 0.26 ns of setup and 50 ps of hold uncertainty.

.. image:: img/ifp_array_cts.png

Global route of the placed top
------------------------------

The earlier trial overflowed by 3,767 after fifty iterations. A global
route of five iterations (1 min 23 s) gave the map below, in overflowed
gcell edges by region::

    over the tiles, horizontal     9,620    (capacity 0)
    over the tiles, vertical       1,608
    channel between the tile rows    315
    south strip                      482

Nearly all of it lay over the tiles next to the channel between the tile
rows, from the column channel to the east strip. We traced every signal net
through the repair buffers to its logical driver and loads. 416 of them
span from x < 1,500 um to x > 2,800 um. Of the nets with guides in the east
half of the channel, 113 ran from one repair buffer in the channel to the
next, and 41 came up into it from the south strip. One of them::

    interp_offset[26] (1,418, 379)  south strip, sequencer
      place17210 (1,524, 380) -> place17209 (2,165, 315)
      -> place17208 (2,687, 1,627) -> place17207 (3,632, 1,630)
      -> cmd_offset[26] (3,809, 2,300)  driver of u_tile1

The placement repair puts buffers on the straight line between driver and
load. That line crosses ``u_tile3``, and legalization then moves each
buffer into the nearest rows, which are those of the channel. Nets from the
sequencer in the south strip to the drivers of the east tiles were so
pinned to the channel, though a route along the south and east strips is
just as short. A cut across the channel at x = 3,000 um met 102 nets in the
channel and 49 more over the tiles, against about 100 tracks on Metal3
and Metal5 after the adjustments.

Fix
---

* The channel between the tile rows is 39.8 um, the largest whole number
  of rows within the 40 um that the requirements allow (was 32.3). The
  south strip is 404.5 um, the die is unchanged.
* The global placer is kept out of the channel east of x = 1,737 um by a
  placement blockage (``array_cut_rows.tcl``).
* Before legalization, ``array_place_buffers.tcl`` moves every repair
  buffer that lies over the tiles onto the shortest route around them from
  its source to its loads: an L through a strip corner, a Z along the
  channel or a U along the south strip, at the same fraction of the way.
  The channel then becomes a fence that holds the buffers of wires that
  cross the die there (155) and the cells already in it (12). 311 buffers
  were moved.
* Global routing uses layer adjustments of 0.5 on Metal2, 0.3 on Metal3,
  0.15 on Metal4 and 0.1 on Metal5, set just before it (Metal3 took 0.2
  after the tree, below). The tile's 0.65, 0.5 and 0.15 leave too little
  room in the south strip, which now carries the wires from the sequencer
  to the east tiles.

Both changes were needed. Trial global routes of the placed database,
nothing written back:

.. list-table::
   :header-rows: 1

   * - placement
     - adjustments (Metal2 to Metal5)
     - iterations
     - overflow
     - wire length
     - run time
   * - before, 32.3 um channel
     - 0.65, 0.5, 0.15, 0.15
     - 5
     - 15,715
     - 5.06 m
     - 1 min 23 s
   * - before
     - 0.5, 0.3, 0.15, 0.1
     - 30
     - 1,728
     - 5.02 m
     - 7 min 54 s
   * - channel of 39.8 um, blockage only, no buffer moves
     - 0.65, 0.5, 0.15, 0.15
     - 20
     - 21,543
     - 5.56 m
     - 8 min 39 s
   * - after, buffers moved and channel fenced
     - 0.65, 0.5, 0.15, 0.15
     - 20
     - 12,360
     - 5.40 m
     - 7 min 48 s
   * - after
     - 0.5, 0.3, 0.15, 0.1
     - 12 of 30
     - 0
     - 4.79 m
     - 1 min 59 s

With a blockage over the whole channel, 129 buffers that the placer had
put on lines across the tiles failed legalization (``DPL-0036``), up to
1.2 mm from any row. With the west part left open and no buffer moves, they
were legalized into that part, and the wires from them climbed over
``u_tile2`` (third row of the table). Legalization may now move a cell
1.5 mm (``-max_displacement 1500``), and the later stages get the same
reach through ``array_legalize.tcl``, which also moves cells that the tree
builder or repair left over the tiles to the nearest strip or channel first.

Placement after the change, slow corner::

    detailed place: wns -0.463 (4 endpoints, mbist_start[1])
    array_place_repair.tcl: wns max 0.00

Scan chains
-----------

``array_scan_stitch.tcl`` runs ahead of the tree on the placed cells. All
6,314 top flops are scan flops on ``VDD_AON``. 557 hang on ``clk_axil``
(the output of the test clock mux) and 5,757 on ``clk``, directly or behind
clock gates. Each flop gets a distance along the U of strips, from the north
end of the west strip down, along the south strip and up the east strip.
The ``clk_axil`` flops come first and the ``clk`` flops after them, so the
two clocks meet once, and the U is crossed in bands of 50 um. The order is
cut into four equal chains on ``scan_in[16]`` to ``scan_in[19]``::

    Scan: 6314 flops, 557 on clk_axil and 5757 on clk
    Scan chain 16: 1578 flops, 1 lockup latch, control_data\[10\]$_DFFE_PP_ to u_stream_in.pin_data\[18\]$_DFF_P_, 39135 um between cells
    Scan chain 17: 1579 flops, 0 lockup latch, u_stream_in.pin_data\[22\]$_DFF_P_ to u_mbist_turn.cursor\[0\]$_DFFE_PN0P_, 37721 um between cells
    Scan chain 18: 1578 flops, 0 lockup latch, u_mbist_turn.cursor\[8\]$_DFFE_PN0P_ to u_corner_turn.fifo\[3\]\[327\]$_DFFE_PP_, 37586 um between cells
    Scan chain 19: 1579 flops, 0 lockup latch, u_corner_turn.fifo\[3\]\[324\]$_DFFE_PP_ to cmd_step\[27\]$_DFFE_PP_, 32550 um between cells

The one lockup latch (``scan_lockup_16``, ``sg13g2_dllrq_1`` with
``RESET_B`` on a tie cell) sits in chain 16 where it passes from the last
``clk_axil`` flop to the first ``clk`` flop, and its ``GATE_N`` is on the
launching flop's clock net. No chain ends on the first stage of
``u_clkrst.u_reset_sync``, which is the only synchronizer at the top. The
chains are 1,578 and 1,579 flops long, above the specification's "about
1,000" for four chains, with no further scan ports. Chain 19 ends at the
north end of the east strip, so its ``scan_out`` wire crosses the die.

Power taps
----------

The grid's TopMetal2 straps run east to west over the whole die, one of
each rail every 90 um, so the taps are feed points on the outermost strap
of each rail and need no pins of their own. The split follows where each
rail draws its current:

* ``VDD_ARRAY`` feeds only the tiles, whose cluster sits north and centre.
  The north tiles touch the north edge, and the south tiles reach the south
  edge only through the strips' TopMetal1, so three taps go north (over
  the tile centres and the column channel) and two south (under the tile
  centres).
* ``VDD_AON`` feeds the top, whose heaviest part is the south strip with
  the four SRAMs. Three taps go south (west strip, centre, east strip) and
  two north (west and east strips).
* ``VSS`` carries both. The south tiles and the south strip draw more than
  the north tiles alone, so three taps go south and two north.

.. list-table::
   :header-rows: 1

   * - rail
     - TopMetal2 strap, north / south (y, um)
     - north taps (x, um)
     - south taps (x, um)
   * - ``VDD_ARRAY``
     - 2,763.78 / 63.78
     - 1,322.2, 2,137.3, 2,952.3
     - 1,322.2, 2,952.3
   * - ``VDD_AON``
     - 2,793.78 / 93.78
     - 261.1, 4,013.7
     - 261.1, 2,137.3, 4,013.7
   * - ``VSS``
     - 2,823.78 / 33.78
     - 1,322.2, 2,952.3
     - 261.1, 2,137.3, 4,013.7

This is a first estimate from the current split only. No drop was computed,
and sign-off's ``ir`` check has not been run on it.

Sign-off's ``ir`` check later found 2.88% on ``VSS`` and 2.84% on
``VDD_ARRAY`` with these taps. The grid and the taps that replace them are
in *Top power grid*.

Clock tree
----------

The tree is the stock builder's, with clusters of 8, buffers 300 um apart,
hold repair at both corners with a margin of 0.1 ns, and the SDC read again
after the tree (``array_post_cts.tcl``). The builder balances latency
across the gated branches, the tile clock gates among them (``CTS-0033``),
and added 466 delay buffers for that. The divider flop is moved one level
up its branch after the tree.

Flat insertion delay and skew over every register, latch and SRAM clock
pin of the top and the tiles' registers (tile pin plus the view's own
``min_clock_tree_path`` and ``max_clock_tree_path``), at the late arrival,
one corner a session (``make array-report-clock``), with placement
parasitics. The divider flop is left out::

    corner slow  tile pin u_tile0/clk     4.868 ns, tile registers  6.826 to  7.152 ns
    corner slow  tile pin u_tile3/clk     4.596 ns, tile registers  6.554 to  6.880 ns
    corner slow  earliest  6.076 ns at u_sequencer.tile_mbist_done[3]$_DFF_PN0_/CLK
    corner slow  latest   10.176 ns at u_axil_regs.coef_data[18]$_DFFE_PP_/CLK
    corner slow  insertion 10.176 ns, skew  4.100 ns, divider flop  6.082 ns
    corner fast  earliest  2.998 ns at u_sequencer.tile_mbist_done[3]$_DFF_PN0_/CLK
    corner fast  latest    4.877 ns at control_entry[2]$_DFFE_PP_/CLK
    corner fast  insertion  4.877 ns, skew  1.879 ns, divider flop  3.004 ns

.. list-table:: Arrivals at the slow corner by group (ns)
   :header-rows: 1

   * - group
     - sinks
     - earliest
     - latest
   * - root buffer ``clkbuf_0_clk``
     - 1
     - 1.26
     - 
   * - earliest tile clock gate, ``CLK``
     - 
     - 3.71
     - 
   * - tile ``clk`` pins
     - 4
     - 4.60
     - 5.10
   * - tile registers, from the views
     - 
     - 6.55
     - 7.38
   * - SRAM clock pins
     - 12
     - 6.74
     - 7.19
   * - all top flops
     - 6,314
     - 6.08
     - 10.18
   * - test clock mux output (``clk_axil``)
     - 1
     - 8.64
     - 

The tree misses both budgets, 5.1 ns of insertion and 0.7 ns of skew, by
far:

* The builder draws an H-tree over the whole die. Its centre and upper
  branch points fall on the tiles or in the channel between the tile
  columns, which has no rows, and the chain of delay buffers starts there.
  Legalization had to move 182 of its cells to the nearest strip or to the
  channel between the tile rows, which broke the balance that the builder
  had computed. With 100 um between buffers the
  legalization failed outright (``DPL-0036`` on 86 tree buffers), and the
  estimate before it gave 11.2 ns of insertion.
* The ``clk_axil`` registers are not balanced against ``clk`` at all: they
  hang behind the divider's clock-to-output, the clock buffer and the test
  mux (8.64 ns), 2.6 ns after the divider's own clock pin. Moving the
  divider one level up gained nearly nothing: its clock pin sits at
  6.08 ns, with the earliest register.
* Trying to keep the tree out of the column channel with hard blockages
  made it worse and was dropped. ``report_clock_latency`` after the tree,
  both corners loaded, read 3.74 to 13.69 ns on ``clk`` with them and 2.71
  to 8.08 ns without.

The next pass needs a trunk of our own, as the specification's clock plan
has it: buffers placed along the south strip from the southwest corner to a
branch point at the centre of the south strip, equal branches to the west
and east strips, a branch to the four tile clock gates about 2.5 ns ahead
of the top's leaves (the tiles' own trees take 1.96 to 2.28 ns at the slow
corner), the divider flop on the trunk ahead of the ``clk_axil`` branch,
and the builder run only below the taps (``-clk_nets``).

Post-tree repair, both corners loaded, placement parasitics::

    [INFO RSZ-0094] Found 212 endpoints with setup violations.
        final |  16 | 114 | 89 | 0 | 0 | +0.0% | -0.794 | -241.8 | -16.7 | 108 | u_corner_turn.sram_out\[0\]\[42\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 6055 endpoints with hold violations.
        final |   0 |   6 |  0 | +0.8% | -5.590 | -4169.371 | u_axil_regs.w_data[21]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold cannot be repaired against a skew of 4 ns, so the repair stopped
after 6 buffers. The nets from the tile outputs to the clamps are kept out
of repair (``dont_touch``, set for the clamp rule), and a pin swap on a
clamp stopped the first repair (``ODB-0372``), so pin swapping is off
(``SKIP_PIN_SWAP = 1``).

Global route after the tree
---------------------------

``array_pre_global_route.tcl`` puts an ``sg13g2_antennanp`` beside every
tile input pin and beside every gate that a tile output drives, 1,073 in
all, then runs ``global_connect`` and legalization. The nets from the tile
outputs to the clamps are ``dont_touch``, which stopped the first attempt
(``ODB-0373``), so the flag is lifted for each diode's connection only.

With the layer adjustments of the placed trial (0.3 on Metal3) the route
after the tree did not converge. The tree had added 466 delay buffers and
a clock gate clone whose enable runs 1.7 mm along the south strip. 131
overflows on 125 gcells remained, nearly all horizontal: about 95 in the
south strip at x = 1,000 to 1,500 um, above corner turn 0 and the twiddle
SRAM, and 26 in the west part of the channel between the tile rows. The router began a third round,
dropping the non-default rule of one clock net a round, and was stopped.
From the router's congestion reports::

    round 1: 1,150 / 831 / 275 / 76 congested gcells at iterations 5, 10, 15 and 20
    round 2, NDR off clknet_0__09405_: 131 overflows on 125 gcells at iteration 25

Metal3 then took 0.2, and the route converged at the seventeenth
iteration::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          477713        118236           24.75%             0 /  0 /  0
    Metal3          975375        252306           25.87%             0 /  0 /  0
    Metal4          816248        166097           20.35%             0 /  0 /  0
    Metal5         1112787        187273           16.83%             0 /  0 /  0
    Total          3382123        723912           21.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5921820 um
    [INFO GRT-0303] Global routing runtime = 00:03:51

The repair that follows in the same step then ran with global-route
parasitics, both corners loaded::

    repair_design: 54 slew, 18 fanout and 10 capacitance violations, 80 buffers in 77 nets
    setup:    0* | ... |   -2.856 |  -265.0 |  -25.7 |  113 | kt_addr\[22\]$_DFF_P_/D
           final | ... |   -1.699 |  -236.0 |   -5.5 |   65 | kt_addr\[22\]$_DFF_P_/D
    [INFO RSZ-0046] Found 2034 endpoints with hold violations.
          1520 |  12 |   2 |  0 | +0.1% |  -5.750 | -4476.576 | u_axil_regs.w_data[21]$_DFFE_PP_/D
    [INFO DPL-0035]  rebuffer25844
    [INFO DPL-0035]  rebuffer25843
    [ERROR DPL-0036] Detailed placement failed.

The hold repair made no progress against the skew, and the legalization
inside it (the stock reach of 500 sites, not ``array_legalize.tcl``) could
not place two repair buffers that it had put over the tiles. We stopped the
step there, so no ``5_1_grt.odb`` was written, and antenna repair after
global routing did not run. ``4_cts.odb`` is the last database.

Detailed route without timing repair
------------------------------------

A tree of this skew cannot be repaired, and the next pass replaces it, so
we took ``4_cts.odb`` on to a GDS without timing repair, for a sign-off run
of every check on a complete layout (six threads, ORFS's ``do-route``,
``do-finish`` and ``do-gds`` with ``SKIP_INCREMENTAL_REPAIR=1``). The tile
views were made again from the final tile (its ECO variant), whose LEF
equals the one the top was placed with.

* The first attempt stopped in the third antenna round after global
  routing, where the legalizer inside ``repair_antennas`` could not place a
  diode within its stock reach (``DPL-0036`` on ``ANTENNA_539``). The
  second ran two rounds (``MAX_REPAIR_ANTENNAS_ITER_GRT=2``: 623, then 79
  violations, 612 diodes and 340 jumpers) and no round after detailed
  routing (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), so that no such stop could
  end the run. Antennas are left to sign-off's check.
* Global routing ended without overflow (5.91 m of wire) in 13 minutes.
  The detailed router took 74 minutes and nine iterations: 24,215, 5,814,
  5,239, 370, 59, 31, 17, 17 and 0 violations.
* The final report stopped on its drop analysis, which looks for the
  platform's one supply ``VDD`` (``PSM-0028``). It is now skipped
  (``PWR_NETS_VOLTAGES`` empty), and sign-off's ``ir`` judges the three
  rails at their taps.
* The lockup latch and its net shared the name ``scan_lockup_16``, so the
  SPEF reader lost the net (``STA-1652``) and a Verilog reader would refuse
  the netlist. The top now runs ``final_names.tcl`` before its final
  database, as the tile does (one net renamed).

The flow's final report, nominal RC and both corners, confirms the timing
picture of the tree::

    worst slack max -2.40
    setup violation count 235
    hold violation count 1209
    max slew violation count 218
    max fanout violation count 56
    max cap violation count 25

.. image:: img/ifp_array_route.png

Not checked
-----------

* Timing repair after the tree and after global routing, and antenna
  repair after detailed routing, were not run on the routed layout.
* The power taps are an estimate from where each rail draws current; the
  top's sign-off run judges them in its ``ir`` check.
* The scan shift simulation through the four top chains, and timing of the
  lockup latch in the shift mode.
* Timing in the ``off`` and ``shift`` modes. The flow times the functional
  mode with ``scan_en`` free.
* Clock latency and skew are from placement parasitics, and the tiles' own
  trees come from their views, not from flat timing.

Commands, four threads::

    make -f flow/array.mk array-tile-abstract
    make -f flow/array.mk array-place
    make -f flow/array.mk array-cts array-report-clock array-cts-image
    make -f flow/array.mk array-grt

and for the route without repair, six threads, in ORFS's own folder::

    make DESIGN_CONFIG=flow/ifp_array/config.mk WORK_HOME=build/ifp_array NUM_CORES=6 \
      SKIP_INCREMENTAL_REPAIR=1 MAX_REPAIR_ANTENNAS_ITER_GRT=2 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
      do-route do-finish do-gds
