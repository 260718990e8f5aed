Top-21 and tile-r9
==================

Top-20, the first top of the current RTL (dff4295), failed sign-off's
``slack`` at slow by 0.526 ns on 8 endpoints, worse than the -0.235 ns on
5 endpoints of top-14 before the mends, and its flat ``clk`` skew at slow
was 0.775 ns against the 0.7 ns limit (0.643 ns on top-14). It held
tile-r6. This record gives the causes, the changes to the flow, the tile
with its antenna diodes built and signed off from a committed checkout
(tile-r9), and the top laid out with it (top-21).

Causes
------

Setup. The worst path of top-20 ran from ``u_sequencer`` ``step_index[2]``
through a 604 fF routed net between two of the ECO's pin buffers
(``eco_drive25576``, a sg13g2_buf_4, to ``eco_load25565``: 1.96 ns) and
a 526 fF net that a sg13g2_buf_2 from placement drove with 1.57 ns of slew
(0.84 ns in it, 1.58 ns in the NOR2 behind it). Both are legal under the
Liberty's limits (2.5 ns of slew; 0.6 pF on a sg13g2_buf_2), so neither
design repair nor the ECO's electrical repair touched them, and timing
repair on the routed top could not rebuffer them. The ECO's pin buffers
sit beside the pins of a net over its limit; when both ends of a long wire
are over, the wire between the two buffers stays as long as before.

Clock. Flat arrivals at slow ran from 4.184 ns at
``u_tile1/u_mult.g_lane[3].partial_low[25]`` to 4.959 ns at
``u_sequencer.issue_offset[74]``. The first is a tile register that the
tile's tree builder hung on a branch buffer (``clkbuf_3_0_0``) above the
leaves: on tile-r8's sign-off parasitics it took the clock at 2.134 ns,
0.11 ns before every other register (2.243 to 2.691 ns, the bank clock
pins at 2.731 ns), and it alone set the low end of the tile's own skew.
The second is a top register. The balance after the tree sets the groups
of sinks to the latest tile at placement parasitics, and the ECO then
moved only the tile clock pins towards the latest tile pin, so nothing
brought the top's groups and the tiles back together after routing.

Changes
-------

* ``constraints/ifp_array_drive.sdc`` (flow only): every net at most
  0.75 ns of slew, from the repair after global placement on, after the
  tree and in the ECO. The global placer keeps the Liberty's limits: with
  the tight one in the flow's SDC its own repair inside global placement
  had not ended after 13 minutes on a trial placement.
* The ECO sizes up a buffer that drives a pin over its limit (up to
  sg13g2_buf_16) in place of putting a second buffer beside it.
* The ECO's step for the tile clock pins becomes one for every group of
  ``clk`` sinks: the region and SRAM taps with the clock gates below them,
  and each tile from its clock pin and its view's latest register. On the
  routed parasitics at slow each group is delayed while its latest sink is
  more than about a cell's delay ahead of the latest sink of all
  (``ECO_CLOCK_GROUP_DELAYS``), so the latest sink, and with it the
  insertion delay, stays where it is. The balance and the ECO share the
  group procedures (``flow/scripts/array_clock_groups.tcl``).
* The tile's diode round reads the routed tile's parasitics and puts a
  buffer in front of every register or SRAM clock pin more than
  ``TILE_CLOCK_WINDOW`` (0.55 ns at slow, with the 5% late derate) ahead
  of the latest sink.

Trials
------

A top placed and clocked in a scratch folder with tile-r8's views gave:

* the drive limit in the flow's SDC: global placement's timing-driven
  repair had not ended after 13 minutes, so the limit moved to its own
  file, read from the repair after global placement on;
* with the limit from there: the repair after global placement found 1,640
  slew violations and inserted 1,770 buffers in 1,642 nets;
* the ECO's clock step run alone on that tree at placement parasitics,
  with the groups set to their mid-range arrival: span 0.722 ns before
  and 0.688 ns after 103 delay cells, the latest sink moved from 5.055 to
  5.115 ns (derated), since a group wider than the latest one passes it;
  set to each group's latest sink instead: 0.722 ns before, 0.650 ns
  after 160 delay cells, latest sink 5.067 ns, every top group within
  0.14 ns and the tiles 0.595 ns wide by tile-r8's view.

Tile-r9
-------

Tile-r9 is the committed tile flow of 49a1e05 in the main build folder.
Its stages through ``eco3`` stood by their stamps: they are those of the
build from an empty folder at 9ae2a8c (tile-r7 and tile-r8 share that
``eco3``). The diode round ran again with the early-sink step:

.. code-block:: text

    diode round: u_mult.g_lane[3].partial_low[25]$_DFFE_PP_/CLK takes the clock at 2.177 ns, 0.619 ns before the latest sink
    diode round: 1 clock buffers in front of early sinks
    diode round: 1 clock buffers beside slow sinks
    diode round: 222 diodes beside the gates of the tile inputs
    diode round: 732 diodes in front of the bank inputs, 516 more inputs share one
    diode round: 256 diodes beside the gates of the bank outputs
    diode round: 1211 diodes on 882 nets

It routed with no violation and no antenna net, and ``eco4`` inserted 44
buffers and routed with no violation. ``signoff run signoff/ifp_tile.toml
-j 6`` from the main checkout at 02ac594 (clean, the tile's flow inputs
as at 49a1e05) ran from 08:29 to 09:03 UTC::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
      setup_slack_ns=0.10315 hold_slack_ns=0.06555 power_mw=78.817 cell_area_um2=6.8052e+05
      clock_skew_ns=0.448 (tile-r8: 0.557), clock_latency_ns=2.433, ir_drop_pct=0.065
      drc: own/antenna_strict pass

The tile part of ``scripts/check_outline.py`` reads 51.9% (680,522 um2 of
cells). The tile's slow view gives its own tree from 1.941 to 2.429 ns
(tile-r8's: 1.834 to 2.428 ns).

Top-21
------

Top-21 is the top of the current RTL laid out with the flow of 02ac594
and tile-r9's views in the main build folder, from an empty top folder
(the views at 08:29 UTC, synthesis on).

* Placement: the repair after global placement found 1,633 slew
  violations under the 0.75 ns limit and inserted 1,778 buffers in 1,636
  nets; the repair after detailed placement inserted 359 more in 215
  nets. Setup at placement (ideal clocks): WNS 0.00, TNS 0.00.
* Tree: the balance set the groups to 4.807 ns at slow (target set by
  tile 0's clock gate) with 208, 103, 95 and 5 delay cells in its four
  rounds; hold repair after the tree inserted 2,130 buffers at fast
  (1,680 endpoints) and none at slow.
* Global route (09:03): no overflow on any layer after 55 of its sixty
  rounds. The flow's own report at the end of the stage
  (``5_global_route.rpt``, estimated from the route in the same session)
  reads setup -8.79 ns at slow (TNS -1,388 ns). The project's stage
  report read +0.416 ns with no failing endpoint: it read the guides
  file, which left the estimator without the route (GRT-0008), and its
  figures were placement's (corrected in fe053c2). The same
  report, with both corners in one session, reads hold misses at both
  corners (-1.127 ns at slow, -0.718 ns at fast), where ``clk_axil``
  takes the slow corner's latency up to its divider at the fast corner
  too; the flow repairs hold one corner a session.
* Detailed route: 09:05 to 12:39 UTC (3 h 34 min on fourteen threads,
  the machine's load 3 to 12), 45 iterations, no violation at the end:
  58,566 violations after iteration 0, 26,348 after the first, 3,162
  after the fourth, 646 after the eighth, 54 from the 13th to the 15th, 8
  after the 16th, 3 from the 28th (Metal2 spacing in the east strip at
  about (3,903, 437) um) and none after the 45th. Of the 1,994 left after
  the fifth, 1,692 lay in the west strip (x below 250 um), 221 in the
  east strip and 81 in the south strip. The route has 332,103 vias.
* Routed timing (the flow's final report, both corners in one session):
  setup at slow -5.528 ns on 377 endpoints (TNS -452.3 ns), against
  -8.79 ns on the global route's own estimate. The worst
  path, ``step_index[0]`` to ``u_sequencer.kernel_valid[3]``, runs
  through ``place18608``, a sg13g2_buf_2 from placement, on a net of
  1.44 pF (3.67 ns of slew, then 4.39 ns of wire to ``wire23376``).

Detoured nets
-------------

The routed top has 78 nets over 0.5 pF and 256 over 0.3 pF in its SPEF.
The 28 largest (1.32 to 1.68 pF) all lie in the west strip, between x =
15 and 410 um, and join 2 to 9 pins at 480 to 1,070 um of half-perimeter,
most of them upright along the strip: about ten times the wire that
their pins need. Their drivers are placement's own buffers
(``place*``: sg13g2_buf_2 and sg13g2_buf_4) and the long-wire buffers of
design repair (``wire*``: sg13g2_buf_8), which were sized for the
estimate along the pins. So the drive limit in placement cannot reach
them: the wire that the router lays in the crowded west strip is many
times the one that placement estimates, as on top-20, whose worst nets
(604 and 526 fF) were of the same kind. The detours were already in the
global route, whose rounds against overflow laid them and whose own
estimate read -8.79 ns (*Global route detours and top-22*). The ECO starts from the routed
parasitics: ``eco start slow setup -6.654 ns (TNS -689.876, 444
endpoints)``, with 3,820 pins over the 0.75 ns slew limit.

The clock groups at the start of the first ECO round, on the routed
parasitics at slow with the 5% derate and the tiles from tile-r9's view,
span 4.228 ns (tile 3's earliest register) to 4.854 ns (below
``clk_tap_west_strip_1_gates``), 0.627 ns. The round's clock step added
145 delay cells, after which they span 4.299 to 4.868 ns, 0.569 ns (the
round's own figures, before its repairs and routing).

First ECO round
---------------

The round's repair session reads, at slow with the routed parasitics
scaled as sign-off scales them (its own figures, estimates for the nets
it changes)::

    eco start          slow setup  -6.654 ns (TNS -689.876, 444 endpoints), hold  -0.067 ns (1 endpoints)
    eco start          slew 3820, capacitance 26, fanout 1
    eco unpadded       slow setup  -6.094 ns (TNS -696.888, 443 endpoints), hold   0.063 ns (0 endpoints)
    eco pass_1_limits  slow setup  -0.344 ns (TNS   -0.482, 3 endpoints), hold  -0.118 ns (2 endpoints)
    eco pass_1_limits  slew 2, capacitance 0, fanout 0
    eco pass_1_setup   slow setup   0.052 ns (TNS    0.000, 0 endpoints), hold  -0.118 ns (2 endpoints)
    eco legalized_2    slow setup   0.003 ns (TNS    0.000, 0 endpoints), hold  -0.153 ns (2 endpoints)

Design repair under the 0.75 ns limit took the detoured nets from
-6.094 ns to -0.344 ns in one pass, and setup repair closed the rest on
the round's estimates. Its hold sessions left hold at +0.051 ns at fast
and +0.085 ns at slow (their own figures), and 5,356 nets went to the
route session. That session was stopped when the machine's session
ended at 13:12 UTC, and was run again from the hold sessions' database
(the same inputs) from 13:39 UTC. Its global route of the 5,550 changed
nets, with eight rounds, left 1,841 gcells over. Its first detailed
route went from 54,178 violations after iteration 0 to none after 39
iterations (1 h 19 min on fourteen threads). The antenna check then found
174 nets over the ratio, of which one had violated before, and the
second antenna round placed 263 diodes; the detailed route after it
started at 6,560 violations, spent iterations 46 to 62 at 3 to 6 shorts
on Metal2 and Metal3, the stubborn-tile iterations taking about 15
minutes each, and ended after its 64th iteration with 3 shorts left (2 h
36 min). The third antenna round found 5 nets and placed 7 diodes; its
detailed route ended with 10 shorts left (3 on Metal3 and 7 on Metal4),
and the fourth antenna check found no net over the ratio. The session
ended at 17:59 UTC, and the final report and GDS at 18:01.

``signoff run signoff/ifp_array.toml -D variant=eco --out
build/signoff/ifp_array.eco -j 6`` from the main checkout at e0cda61
(the top's RTL, constraints and ECO scripts as at 02ac594) started at
18:02 UTC and ended at 18:47 UTC with SIGNOFF FAIL (25 checks passed;
``routing``, ``drc``, ``lvs``, ``slack``, ``clocks`` and ``record``
failed):

* ``slack`` FAIL: setup -0.656 ns at slow in func and off on 4 of 15,968
  endpoints (1.748 ns in all), ``u_stream_in.push_index[1]`` to
  ``mbist_start[2]``, through the MBIST start decision and long-wire
  buffers across the die; hold -0.067 ns at fast on 4 endpoints
  (``u_corner_turn`` half 0 SRAM ``B_DIN[19]``), -0.051 ns at typ on 1
  and -0.015 ns at slow on 2 (``u_tile2/ul_data[7]`` to
  ``u_corner_turn.capture_data[71]``).
* ``routing`` FAIL: 7 shorts on Metal4 between top nets and tile 2
  (``inst:u_tile2``) at x = 1,165.44 um; ``lvs`` FAIL: 10 places where a
  top wire touches tile 2's inner Metal4, on the same edge. They are the
  shorts that the round's last detailed route left.
* ``clocks`` FAIL: clock slew 176.82 ps at typ (at most 150) on 4 pins,
  the worst at ``discard_beats[9]``; every other clock item passes.
* ``drc`` FAIL on the strict antenna deck only: 8 markers over the ratio
  of 200 on cumulative Metal3 and 16 on each of Metal4 to TopMetal2, all
  in ``ifp_array`` and none inside the tile (top-20: 14 to 20, and 2 inside
  tile-r6 on Metal2, whose pending row the check now finds stale).
* ``record`` FAIL: cell area 882,038 um2, wire 5,390,473 um and 2,547
  excepted endpoints, against top-20's recorded 816,371, 5,229,960 and
  2,541.
* Passing: ``lock``, ``design``, ``size``, ``structure``, ``placement``,
  ``crossings``, ``bench``, ``grid``, ``antenna``, ``parasitics``,
  ``electrical``, ``corners``, ``coverage``, ``macros``, ``equiv``,
  ``power``, ``constrained``, ``exceptions``, ``sdc``, ``gatesim``,
  ``rtl``, ``ir`` and ``mutants``.

The project's own checks on that run's netlists and parasitics (``make
-k own-checks-final-negative SIGNOFF_TOP=build/signoff/ifp_array.eco``,
then ``make flat-timing-slow`` and ``scripts/check_outline.py
--top-odb`` on the round's database):

* Flat clock (``scripts/clock_tree.py``): pass at every corner. ``clk``
  insertion 4.159 to 4.823 ns and skew 0.664 ns at slow (top registers
  4.310 to 4.823, tiles 4.159 to 4.706, SRAM clock pins 4.345 to 4.747);
  0.427 ns at typ and 0.408 ns at fast; ``clk_axil`` 3.880 to 4.136 ns,
  skew 0.257 ns at slow. The negative run fails (2.316 ns).
* Flat timing: setup -0.656 ns on 4 endpoints in func at slow, hold
  -0.013 ns on 1 endpoint at slow and -0.067 ns on 4 at fast, as
  sign-off.
* Scan shift (20 chains, 15,167 bits), reset, the power cycle with the
  core reset pulse (7,172 registers and outputs watched), the clamps (205)
  and the outline (tile utilization 51.9%, channels 36.48 and 37.80 um,
  die 3:2): pass, and each negative run fails. The flat timing negative
  run was not made, since make runs it only after a passing run at fast.
