Runs
====

One row a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates and 0.26 ns of setup uncertainty, with
ideal clocks before the tree. Hold is not repaired before the tree, and
DRC counts come only from detailed routing, so those columns stay empty
until then. Utilization is the specification's figure (standard cells over
the core less macros and halos), from ``scripts/check_floorplan.py``.

Physical runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level and outline (um)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - tile-1
     - tile, 1,420 x 960, ``MULTS`` = 6
     - global placement (detailed placement failed, 186 cells)
     - 
     - 
     - 
     - 
     - 
     - 652,188
     - 94.0%
     - *Tile placement*
   * - tile-2
     - tile, 1,420 x 960, ``MULTS`` = 6, shared ties
     - detailed placement
     - -1.49
     - -11.2
     - 
     - 
     - 
     - 623,246
     - 89.8%
     - *Tile placement*
   * - tile-3
     - tile, 1,800 x 1,200, ``MULTS`` = 4
     - detailed placement, trial global route
     - 0.000
     - 0.000
     - -0.72 (not repaired)
     - 0
     - 
     - 599,955
     - 40.1%
     - *Tile placement*
   * - tile-4
     - tile, 1,600 x 1,200, ``MULTS`` = 4
     - detailed placement, trial global route
     - 0.000
     - 0.000
     - not repaired
     - 0
     - 
     - 597,188
     - 47.6%
     - *Tile placement*
   * - tile-5
     - tile, 1,600 x 1,200, ``MULTS`` = 5
     - detailed placement
     - 0.000
     - 0.000
     - not repaired
     - 
     - 
     - 585,465
     - 46.6%
     - *Tile placement*
   * - tile-r1
     - tile, 1,600 x 1,200, ``MULTS`` = 4
     - scan stitching, tree, routing, fill and GDS
     - +0.169
     - 0
     - -0.057 at fast (10 endpoints)
     - 0
     - 0 (router)
     - 
     - 
     - *Tile route*
   * - tile-r2
     - tile, 1,600 x 1,200, ``MULTS`` = 5 (tile-5)
     - scan stitching, tree, routing, fill, GDS, whole sign-off run
     - -0.089 (3 endpoints, sign-off)
     - -0.184
     - +0.003 at fast
     - 0
     - 0 (router), 20 DRC markers at the abutted banks
     - 666,235
     - 53.1%
     - *Tile route*
   * - tile-r3
     - tile, 1,600 x 1,200, ``MULTS`` = 5, banks one halo apart, register arrays mapped word by word
     - synthesis to GDS, sign-off run stopped after 17 checks
     - -0.456 (7 endpoints, sign-off)
     - -1.498
     - +0.019 at fast
     - 0
     - 0 (router)
     - 
     - 
     - *Tile route*
   * - tile-r1-eco
     - tile, 1,600 x 1,200, ``MULTS`` = 4, ECO on tile-r1
     - ECO repairs, three detailed routes, fill, final report and GDS
     - -0.026 (2 endpoints)
     - -0.044
     - +0.045
     - 
     - 0 (router)
     - 680,032
     - 
     - *Tile ECO*
   * - tile-r3-eco
     - tile, 1,600 x 1,200, ``MULTS`` = 5, ECO on tile-r3, second version
     - ECO repairs, one detailed route, no antenna round, fill, final report and GDS, whole sign-off run
     - -0.008 (2 endpoints, sign-off)
     - -0.013
     - +0.053 at fast
     - 
     - 0 (sign-off drc and routing), 2 antenna nets
     - 673,010
     - 53.8%
     - *Tile ECO*
   * - tile-r3-eco2
     - tile, 1,600 x 1,200, ``MULTS`` = 5, second ECO round on tile-r3-eco (final tile)
     - ECO repairs, one detailed route, one antenna round, fill, final report and GDS, whole sign-off run
     - +0.148 (sign-off)
     - 0
     - +0.053 at fast
     - 
     - 0 (sign-off drc and routing), no antenna net
     - 673,052
     - 53.8%
     - *Tile ECO*
   * - tile-r4
     - tile, 1,600 x 1,200, ``MULTS`` = 5, frozen RTL, ``make tile-final-eco`` from a clean checkout (final tile)
     - synthesis to GDS, two ECO rounds, whole sign-off run
     - +0.220 (sign-off)
     - 0
     - +0.053 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net
     - 671,938
     - 
     - *Tile from a clean checkout*
   * - top-1
     - top, 4,275 x 2,850, abstract of the ``MULTS`` = 4 tile (tile-4)
     - detailed placement and setup repair, trial global route
     - 0.000 (-0.27 before repair)
     - 0 (-0.65 before repair)
     - -0.70 (not repaired)
     - 3,767
     - 
     - about 580,000
     - 
     - *Top placement with the tile abstract*
   * - top-2
     - top, 4,275 x 2,850, tile abstract of tile-5 (``MULTS`` = 5)
     - detailed placement and setup repair
     - 0.000 (-0.12 before repair)
     - 0 (-0.19 before repair)
     - not repaired
     - 
     - 
     - 
     - 
     - *Top placement with the tile abstract*
   * - top-3
     - top, 4,275 x 2,850, 40 um channel between the tile rows, views of the routed tile (``MULTS`` = 5)
     - scan stitching, clock tree, global route (repair stopped)
     - -1.699 at global route (-0.794 after the tree)
     - -5.5 at global route
     - -5.75 (2,034 endpoints, flat skew 4.1 ns)
     - 0
     - not routed
     - 
     - 
     - *Top route, first pass*
   * - top-3r
     - top-3's tree, views of tile-r3-eco
     - global and detailed route without timing repair, fill, GDS, whole sign-off run
     - -2.40 (flow's report, nominal RC)
     - 
     - 1,209 endpoints miss (flow's report)
     - 0
     - 0 (router)
     - 
     - 
     - *Top route, first pass*
   * - top-4
     - top-3's placement, own clock trunk
     - scan stitching, clock tree, timing repair
     - -0.275 after repair (-3.89 before)
     - -0.7 after repair
     - met with the 0.1 ns margin
     - 
     - not routed
     - 
     - 
     - *Top clock trunk*
   * - top-5
     - top, frozen RTL, new power grid, clock trunk, a reset copy for each tile, views of tile-r3-eco2
     - synthesis to GDS, sign-off run cut short by the machine's replacement
     - -1.75 (flow's report), -1.345 at sign-off on 41 endpoints
     - 
     - -0.093 at fast (7 endpoints, sign-off)
     - 0
     - 0 (router)
     - 
     - 
     - *Top, second pass*
   * - top-6
     - top, top-5 with the answers' hold exception, the test clock on the divider's net, a register for each tile's MBIST start, antenna round by script, views of tile-r4
     - synthesis to GDS, whole sign-off run
     - -0.943 (sign-off, 103 endpoints)
     - -37.3
     - -0.017 at fast (3 endpoints, sign-off)
     - 0
     - 0 (router), 138 antenna nets
     - 
     - 53.7% (tile)
     - *Top, third pass*
   * - tile-r5
     - tile, 1,790.4 x 1,107.54, banks at the east end, 6 um TopMetal1 straps, RTL without duplicate registers
     - synthesis to GDS, three ECO rounds, whole sign-off run
     - +0.123 (sign-off)
     - 0
     - +0.051 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net
     - 676,067
     - 51.6%
     - *Tile on the new outline*
   * - tile-r5 rebuilt
     - tile-r5 from an empty build folder at 750fdb6 (``make signoff-tile``)
     - synthesis to GDS, three ECO rounds, whole sign-off run (SIGNOFF PASS, 30 checks)
     - +0.123 (sign-off)
     - 0
     - +0.051 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net
     - 676,067
     - 
     - *Tile on the new outline*, rebuilt
   * - tile-r5 rebuilt again
     - tile-r5 from an empty build folder at 51d71e7 on a new machine (``make array-views-final``), signed off at b6ba7f2
     - synthesis to GDS, three ECO rounds, views, whole sign-off run (SIGNOFF PASS, 30 checks)
     - +0.123 (sign-off)
     - 0
     - +0.051 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net
     - 676,067
     - 
     - *Tile on the new outline*, rebuilt
   * - top-7
     - top, 4,005 x 2,670, third-pass RTL, placed tile-r5 as view
     - detailed placement and setup repair
     - -8.05 (-12.68 before repair)
     - -177 (-482 before repair)
     - 
     - 
     - 
     - 
     - 
     - *Top on the new outline*
   * - top-8
     - top, 4,005 x 2,670, registered crossings, clamps and crossing registers fixed by script, hold after the tree one corner a session, views of tile-r5
     - placement, tree and hold repair, global route (stopped, did not converge)
     - 0.00 after placement repair; -0.267 after the hold sessions (flow, slow)
     - 0
     - +0.090 at fast, +0.165 at slow (flow)
     - over 20,000 congested gcells after 20 iterations, west strip and row channel
     - not routed
     - 
     - 51.6% (tile)
     - *Top on the new outline*
   * - top-9
     - top, as top-8 with the input stream's pins at the west mouth and the issue lanes beside their tiles (tiles 1 and 3 at the south end of the east strip)
     - placement, trial global route
     - -3.119 after placement repair (MBIST refusal path)
     - -7.05
     - 
     - 40 congested gcells after ten rounds (``make array-trial-route``)
     - not routed
     - 
     - 
     - *Top on the new outline*
   * - top-10 to top-12
     - top-9 with the sequencer's registers north of the west mouth, then changes to placement repair and the channel fence
     - placement, trial global route
     - -4.311 (top-10), 0.00 (top-12)
     - 
     - 
     - 638 (top-10), 636 (top-11), 174 (top-12)
     - not routed
     - 
     - 
     - *Top on the new outline*
   * - top-13
     - top, 4,005 x 2,670, as top-12 with the divider search, layer adjustments 0.2, 0.1, 0.05, 0.05, sixty global-route rounds and jumpers only after global routing, views of tile-r5 ``eco3``
     - routed and signed off before its ECO (``-D variant=base``)
     - -1.260 (func, slow); -50.25 in shift on ``scan_en``
     - -39.75 (func, flat)
     - -0.010 at fast (func), -0.110 (shift)
     - none after sixty rounds
     - sign-off ``drc`` pass
     - 786,060
     - 51.6% (tile)
     - *Top on the new outline*
   * - top-13-eco
     - top-13 with the ECO's first round (``eco``): ``scan_en`` tree, ``clk_axil`` register tap delay, clock gate leaf buffers, shift hold session, full global route of the changed nets with eight rounds
     - routed, four antenna rounds, GDS, signed off (``-D variant=eco``)
     - -1.353 (func, slow); recovery -0.649
     - -16.01 (recovery included)
     - +0.047 at fast (func), +0.044 (shift); removal -0.120 at slow
     - 
     - sign-off ``drc`` pass, 1 antenna net
     - 803,355
     - 
     - *Top on the new outline*, ECO rounds
   * - top-13-eco2
     - second round on sign-off's extraction of ``eco``
     - routed, three antenna rounds, GDS, signed off with ``--record``
     - -0.371 (func, slow); recovery -1.583
     - -45.69 (recovery included)
     - +0.053 at fast
     - 
     - sign-off ``drc`` pass, no antenna net
     - 804,539
     - 
     - *Top on the new outline*, ECO rounds
   * - top-13-eco3
     - third round on sign-off's extraction of ``eco2``, moving eleven stray core reset buffers to their loads
     - routed, four antenna rounds, GDS; sign-off stopped after timing (worse than ``eco2``, not used)
     - -0.159 (func, slow); recovery -1.344 (155 endpoints), -0.363 in shift
     - 
     - 
     - 
     - no antenna net
     - 
     - 
     - *Top on the new outline*, ECO rounds
   * - top-14 first tree
     - top, RTL of 7348db8 (corner turn and output stream on the south core reset), views of tile-r5 rebuilt, empty build folder on a new machine
     - synthesis to detailed routing, stopped there once the second tree was on its way
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - *Top on the new outline*, Top-14
   * - top-14
     - top-14's placement, tree built again with the divider among the ``clk_axil`` registers (8d5302d)
     - tree to GDS, ECO round one with the tile clock balance (c68041d) running; sign-off ``--only slack,electrical,clocks`` before the ECO
     - -0.428 (sign-off, 9 endpoints, no recovery miss)
     - -1.564
     - -0.014 at fast (1 endpoint)
     - 0
     - 0 (router), 457 antenna nets for the ECO
     - 
     - 
     - *Top on the new outline*, Top-14
   * - top-14-eco
     - ECO round one on the routed top-14, run again at 0aca50d with the first antenna round before the first detailed route
     - repairs one corner a session, three detailed routes (428, 86 and 14 nets over the antenna ratio), GDS in 2 h 16 min; whole sign-off ``-D variant=eco``
     - -0.449 (sign-off, 3 endpoints)
     - -0.563
     - +0.049 at fast
     - 
     - sign-off ``drc`` pass, no antenna net; 25 slew and 8 capacitance pins at slow
     - 809,206
     - 
     - *Top on the new outline*, ECO round one
   * - top-14-eco2
     - second round on the ECO's own extraction of ``eco``
     - routed, two antenna rounds (8 nets), GDS in 1 h 20 min; whole sign-off with ``--record`` (SIGNOFF OPEN, 28 checks pass)
     - -0.235 (sign-off, 5 endpoints)
     - -0.656
     - +0.044 (shift, slow), +0.050 at fast
     - 
     - sign-off ``drc`` pass, no antenna net; 9 slew and 2 capacitance pins at slow
     - 810,434
     - 
     - *Top on the new outline*, ECO round two
   * - top-14-eco3
     - third round on ``eco2`` with margins of 0.3 ns (setup), 25% (slew) and 20% (capacitance)
     - repair pass only (estimate +0.310 ns, 410 nets to route again); stopped by the end of a session in its first detailed route, and again soon after its restart when the machine and its build folder were lost, so no result
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - *Top on the new outline*, ECO round two
   * - tile-r5 (release build)
     - tile-r5 from a fresh clone of 7b886d5 with an empty build folder on a new machine (``make signoff``)
     - synthesis to GDS, three ECO rounds, views; ``signoff run --release`` (SIGNOFF PASS, 30 checks)
     - +0.123 (sign-off)
     - 0
     - +0.051 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net
     - 676,067
     - 51.6%
     - *Release build*
   * - top-15
     - top of the release build, 7b886d5, views of tile-r5 (release build)
     - global routing failed (GRT-0116); resumed at f4ead70 with the overflow left to the detailed router, stopped in the incremental route after repair; resumed at f401667 without that repair, failed again (GRT-0116) in the empty incremental route after power recovery; resumed at 148da46, failed in the estimate after the antenna jumpers (EST-0005); resumed at 99ad528 with no adjustment on Metal3 to Metal5, global routing passed and detailed routing ran (95 violations after thirteen iterations, over four hours on fourteen threads, stopped at the session's end); rebuilt from the floorplan at af80565 with a placement blockage and a global routing region at each south corner: global routing passed, detailed routing ended with no violation (3 h 14 min); before the ECO setup -3.049 ns (66 endpoints) and hold -0.724 ns at slow, 528 antenna nets (partial sign-off); ECO rounds eco and eco2 left setup -1.346 and -1.145 ns by their own logs; eco3 and sign-off not yet run
     - 0.00 (placement at af80565)
     -
     -
     - 26 gcells after sixty rounds; none at 99ad528 and at af80565
     -
     -
     -
     - *Release build*
   * - tile-r5 (second release build)
     - tile-r5 from a fresh clone of 145f2ca with an empty build folder on a replaced machine (``make signoff``)
     - synthesis to GDS, three ECO rounds, views in 2 h 26 min; ``signoff run --release`` at 3445994 (SIGNOFF PASS, 30 checks)
     - +0.123 (sign-off)
     - 0
     - +0.051 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net
     - 676,067
     - 51.6%
     - *Release build*, Second release build
   * - top trials, repeatability and gaps
     - two builds of the top at 145f2ca from the placed tile's views, compared stage by stage; then with the channel hook in name order (1765697), and with gaps between the crossing registers (3445994)
     - placement and the tree (hold repair stops on the placed tile's views, RSZ-0060); trial route of ten rounds
     - 0.00 (placement, every build)
     -
     -
     - trial route 7 gcells without gaps, none with them
     -
     -
     -
     - *Release build*, Second release build
   * - top-16
     - top of the second release build, 3445994, views of tile-r5 (second release build)
     - placement (03:56), tree and hold repair (1,909 buffers at fast, 2 at slow), global routing with no overflow after 43 rounds (04:20); detailed routing from 04:21, 1,371 violations after iteration 5 (06:09) and 16 after iteration 16 (08:18), running
     - 0.00 (placement)
     -
     -
     - 0
     -
     -
     -
     - *Release build*, Second release build
   * - tile-r6
     - tile-r5's outline and flow from the RTL with the block-shift mend, in the third release build (fresh clone of 1cb8449 with an empty build folder on a replaced machine), with the last round (``eco4``: one clock buffer beside four output registers, 217 input diodes) of 6ad70a1
     - synthesis to GDS, four ECO rounds, views; ``signoff run --release`` at 6ad70a1 (SIGNOFF PASS, 30 checks)
     - +0.099 (sign-off)
     - 0
     - +0.063 at fast
     - 0
     - 0 (sign-off drc and routing), no antenna net; strict deck on the tile with 1,500 um input wires: 3 of 217 inputs and 3 inner nets over
     - 674,423
     - 
     - *Release build*, Third release build
   * - top-17
     - top of the third release build, 6ad70a1 (RTL with the four mends), views of tile-r6
     - placement (20:52), tree and hold repair (20:57); global routing stopped with 58 tracks over, 43 of them at the west mouth of the channel between the tile rows, and the flow then failed (EST-0005); again from the tap-cell step with the whole channel blocked (37bcc34): placement WNS -0.48, no track over at the mouth and 56 to 300 beside the south-west blockage in the route's reports, where the AXI4-Lite input ports' hold buffers stood beside the crossing between the south and west strips; the route gave up clock nets' non-default rules one at a time and was still in its rounds when the machine's session ended
     - -0.37 (placement); -0.57 after the tree
     -
     -
     - 58 tracks; then 56 to 300 (south-west)
     -
     -
     -
     - *Release build*, Third release build
   * - top-18
     - dd1f14f (the AXI4-Lite pins from y = 60 um instead of 250 um), views and GDS of tile-r6; built in a worktree with its own build folder
     - placement, tree and hold repair (2,139 buffers at fast, 36 at slow), global routing with no overflow, detailed routing with no violation (1 h 22 min on fourteen threads), three ECO rounds (``eco`` to ``eco3``); ``signoff run`` on ``eco3`` passed every check but ``drc``, ``lvs`` and the strict antenna deck, which had not ended when the machine was replaced, and ``electrical`` and ``slack``, failed only on pending rows with nothing left to stand for; databases and logs lost with the machine
     - 0.00 (placement); -0.01 after the tree and hold repair; -1.52 at global route (estimate); -1.002 routed, +0.328 after ``eco3`` (the round's own figure)
     -
     - -0.346 routed; +0.001 at fast after ``eco3`` (the round's own figure)
     - 0
     - 0 (detailed route of ``eco3``), no antenna net
     -
     -
     - *Release build*, The south-west corner
   * - tile-r6 again
     - tile-r6's commit and flow in the fourth release build (fresh clone of c32399c with an empty build folder on a replaced machine)
     - synthesis to GDS, four ECO rounds, views; ``signoff run signoff/ifp_tile.toml -j 6`` from a worktree of 002d25a (SIGNOFF PASS, 30 checks)
     - +0.099 (sign-off)
     - 0
     - +0.063 at fast
     - 0
     - 0 (sign-off drc and routing)
     - 674,423
     -
     - *Release build*, Fourth release build
   * - top-19
     - top of the fourth release build, c32399c (top-18's pins), views of tile-r6 from the same build
     - placement, tree and hold repair (2,139 buffers at fast, 36 at slow), global routing with no overflow (06:43); detailed routing from 06:45, stopped with its session at 563 violations after the ninth iteration; run again from iteration 0 at 09:42, no violation after 27 iterations (12:47, 3 h 5 min on fourteen threads); three ECO rounds (``eco`` 12:51 to 14:00, ``eco2`` to 14:38, ``eco3`` to 15:15), each routed with no violation, ``eco3`` with no antenna net; ``signoff run`` on ``eco3`` from 15:15: ``slack`` (60 items) and ``electrical`` (28) passed, the run stopped with its session before ``drc``, ``lvs`` and the rest ended, and the databases were lost with the machine
     - 0.00 (placement); -0.01 after the tree and hold repair; -1.52 at global route (estimate); -1.002 routed; the rounds start at -1.002, -0.151 and +0.153, +0.328 after ``eco3``'s repair (the rounds' own figures); +0.244 (sign-off)
     -
     - -0.346 routed; +0.051 at fast after ``eco3``'s hold pass (the round's own figure); +0.050 at fast (sign-off)
     - 0
     - 0 (detailed route and each round's route); no antenna net after ``eco3``
     -
     -
     - *Release build*, Fourth release build
   * - tile-r6, fifth build
     - tile-r6's flow in the fifth release build (fresh clone of 46ec4e6, the same tile inputs as dff4295, with an empty build folder on a replaced machine)
     - synthesis to GDS, four ECO rounds, views (1 hour); ``signoff run signoff/ifp_tile.toml -j 4`` from a worktree of dff4295 (SIGNOFF PASS, 30 checks)
     - +0.099 (sign-off)
     - 0
     - +0.063 at fast
     - 0
     - 0 (sign-off drc and routing)
     - 674,423
     -
     - *Release build*, Fifth release build
   * - top-20
     - top of the fifth release build, dff4295 (the ``COEF_ADDR`` step at the ``COEF_WHI`` response), views of tile-r6 from the same build
     - placement, tree and hold repair (1,990 buffers at fast, none at slow), global routing with no overflow; detailed routing 01:19 to 04:00 (2 h 41 min on fourteen threads), no violation after 53 iterations; three ECO rounds (``eco`` to 04:22, ``eco2`` to 04:33, ``eco3`` to 04:51), each routed with no violation and no antenna net; ``signoff run`` on ``eco3`` from 04:51: ``slack`` fails, ``lvs``, ``equiv``, ``rtl``, ``electrical``, ``ir`` and others pass
     - -0.12 at global route (estimate, TNS -0.14); -1.245 routed (27 endpoints); the rounds start at -1.245, -0.947 and -0.631 and end at +0.012, -0.342 and -0.368 (their own figures); -0.526 on 8 endpoints (sign-off)
     - -1.959 (sign-off)
     - -0.103 at fast routed; +0.054 after ``eco3``'s hold pass (its own figure); +0.020 at fast (sign-off)
     - 0
     - 0 (detailed route and each round's route); no antenna net after each round
     -
     -
     - *Release build*, Fifth release build
   * - tile-r7, first diode round
     - tile-r6's flow from an empty build folder on a replaced machine at 9ae2a8c, with the diode round as its last round (``eco4``: one clock buffer, 1,726 diodes on the tile inputs' gates, the bank inputs and the bank outputs' gates)
     - synthesis to GDS, three ECO rounds, the diode round routed with no violation; ``signoff run signoff/ifp_tile.toml -j 6`` with the strict deck: SIGNOFF FAIL (28 passed; ``drc`` on one net through the strict deck, ``electrical`` on 39 bank input slews at slow)
     - +0.103 (sign-off)
     - 0
     - +0.066 at fast
     - 0
     - 0 (router); strict deck on the tile: 1 net over (200.9), against 3 on tile-r6
     - 682,637
     - 52.1% (sign-off's cell area over the free core)
     - *Tile antenna diodes*
   * - tile-r7
     - the same ``eco3`` with the diode round of 41f7f0e (variant ``diodes``: 1,727 diodes, one on a named flop input) and a fourth ECO round (``eco4``)
     - diode round and ``eco4`` routed with no violation and no antenna net; ``signoff run signoff/ifp_tile.toml -j 6`` with the strict deck: SIGNOFF PASS (30 checks)
     - +0.103 (sign-off)
     - 0
     - +0.066 at fast
     - 0
     - 0 (sign-off drc and routing); strict deck on the tile: no net over; with 1,500 um input wires: 3 of 217 inputs over
     - 683,951
     - 52.2% (over 52%)
     - *Tile antenna diodes*
   * - tile-r8
     - tile-r7's ``eco3`` with the diode round of a0b927b (bank pins of one net within 20 um share a diode: 1,211 diodes) and a fourth ECO round (``eco4``), in a worktree
     - diode round and ``eco4`` routed with no violation and no antenna net; ``signoff run signoff/ifp_tile.toml -j 8`` with the strict deck: SIGNOFF PASS (30 checks)
     - +0.103 (sign-off)
     - 0
     - +0.066 at fast
     - 0
     - 0 (sign-off drc and routing); strict deck on the tile: no net over; with 1,500 um input wires: 3 of 217 inputs over
     - 680,498
     - 51.9%
     - *Tile antenna diodes*
   * - tile-r9
     - the committed tile flow of 49a1e05 on tile-r7's ``eco3``: the diode round with its early-sink buffer (one register, 0.619 ns before the latest sink) and ``eco4``
     - diode round and ``eco4`` routed with no violation and no antenna net; ``signoff run signoff/ifp_tile.toml -j 6`` from the main checkout at 02ac594 with the strict deck: SIGNOFF PASS (30 checks), own skew 0.448 ns (tile-r8: 0.557)
     - +0.103 (sign-off)
     - 0
     - +0.066 at fast
     - 0
     - 0 (sign-off drc and routing); strict deck on the tile: no net over; with 1,500 um input wires: 3 of 217 inputs over
     - 680,522
     - 51.9%
     - *Top-21 and tile-r9*
   * - top-21
     - top of 02ac594 (the 0.75 ns drive limit from placement on, the ECO's clock groups and its buffer sizing), views of tile-r9, in the main build folder
     - placement (1,778 and 359 repair buffers), tree and hold repair (2,130 buffers at fast, none at slow), global routing with no overflow after 55 of sixty rounds (09:03); detailed routing 09:05 to 12:39 (3 h 34 min on fourteen threads), no violation after 45 iterations; the first ECO round (``eco``): repair, three detailed routes with antenna rounds between them (1 h 19 min, 2 h 36 min, then a short one ending with 10 shorts), GDS at 18:01; sign-off ``-D variant=eco``: SIGNOFF FAIL on ``slack``, ``routing``, ``lvs``, ``clocks``, ``drc`` (strict antenna deck: 8 to 16 markers in the top, none in the tile) and ``record``; flat ``clk`` skew 0.664 ns at slow, pass at every corner
     - 0.00 (placement); -8.79 at global route (the flow's own report; the stage report's +0.416 was placement's, GRT-0008); -5.528 routed (377 endpoints, the flow's report); -6.654 at the ECO's start (444 endpoints); -0.656 after the first round (sign-off, 4 endpoints)
     - -452.3 routed; -1.748 after the first round
     - -0.067 at slow at the ECO's start; -0.067 at fast after the first round (sign-off, 4 endpoints)
     - 0
     - 0 (detailed route); 416 antenna nets at the ECO's start; 10 shorts and no antenna net after the first round
     -
     -
     - *Top-21 and tile-r9*
   * - top-22
     - top-21 through the tree, with the global route of fe053c2: eight rounds against overflow, repair on the route's parasitics and a second route
     - global routing with 102 gcells over, repair (setup +0.639), second route with 128 gcells over and 322 antenna nets (no jumpers, b02634a); detailed routing from 17:55 UTC, not ended when the record was written
     - -0.099 at global route, +0.226 after the repair and second route (the stage's own figures)
     - -0.140 at global route, 0 after
     -
     - 128
     -
     -
     -
     - *Global route detours and top-22*
   * - top-6-eco
     - top-6 with the top's scripted ECO (``make array-eco``)
     - ECO repairs one corner a session, detailed route, four antenna rounds, GDS; sign-off ``--only antenna,slack,electrical``
     - -0.339 (sign-off, 5 endpoints)
     - -0.692
     - +0.014 at fast
     - 0
     - 0 antenna nets
     - 
     - 
     - *Top ECO*


Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - record
   * - bench
     - ``signoff run signoff/ifp_array.toml --only lock,design,bench`` (and the tile's)
     - PASS at both levels, 12 runs, ``bench_range_cycles`` = 5,362 at ``MULTS`` = 5 (5,874 at 4)
     - 
   * - mutants
     - ``signoff run signoff/ifp_array.toml --only mutants``
     - PASS, 27 of 30 and 18 of 20
     - *Testbench mutants*
   * - coverage
     - ``signoff run signoff/ifp_array.toml --only coverage``
     - PASS, 100% of lines and branches at both levels, five points excluded with reasons
     - *Coverage closure*
   * - cell count
     - ORFS synthesis of ``ifp_tile`` at ``MULTS`` = 4, 5, 6 and 8
     - about 31,500 cells without buffers at 5, chosen because 4 breaks the 11-cycle loop
     - *Tile cell count*
   * - netlist checks
     - ``tests/scan/run.sh``, ``tests/reset/run.sh``, ``tests/power/run.sh`` on the placed top and the routed tile, ``scripts/check_clamps.py``
     - scan (a copy of the placed top stitched for the trial), reset and power pass; clamps fail on the placed top, 5 to 16 outputs buffered ahead of their clamps
     - *Own checks on netlists*
   * - final checks
     - ``make -k own-checks-final`` on sign-off's final netlists and SPEFs of tile-r3-eco and top-3r
     - scan (20 chains), reset, power and clamps pass; flat timing, flat clock tree and outline fail
     - *Sign-off of the first pass*
   * - final checks, third pass
     - ``make -k own-checks-final`` on sign-off's final netlists and SPEFs of tile-r4 and top-6
     - scan (20 chains, after the bench kept the divider's Q delay in test mode), reset, power and clamps pass; flat timing, flat clock skew at slow and outline fail
     - *Top, third pass*
   * - unit bench
     - ``tests/top/run.sh`` on the RTL with the registered crossings
     - all assertions pass, and each of the 10 negative runs fails its assertion
     - *Top on the new outline*
   * - mutants, registered crossings
     - ``signoff run signoff/ifp_array.toml --only mutants`` in the CI dry run at d5af46a
     - PASS, 26 of 30 and 17 of 20, seven survivors listed in the README
     - 
   * - tile mutants, MBIST and interpolation timed
     - ``signoff run signoff/ifp_tile.toml --only mutants`` before and after the bench change of b6ba7f2
     - PASS, 28 of 30 and 16 of 20 before (six survivors), 28 of 30 and 19 of 20 after (9, 30 and 92 left, none visible at the ports)
     - *Testbench mutants*, Tile mutants
   * - top mutants and unit bench, south core reset
     - ``signoff run signoff/ifp_array.toml --only mutants``, ``--only lock,design,bench,coverage`` and ``tests/top/run.sh`` at 7348db8
     - PASS, 27 of 30 and 17 of 20 (survivors 1, 5, 9, 99, 109, 112), 12 runs and coverage pass, every unit assertion passes and each negative run fails
     - *Top on the new outline*, The east core reset at placement
   * - gate-level registers
     - sign-off ``gatesim`` on the top, traced against the RTL in a copy of its build
     - fails on both netlists from a zero-delay order at shared ``clk`` and ``clk_axil`` edges; an RTL change is proposed
     - *Sign-off of the first pass*
