Release build
=============

The release build is ``make signoff`` from a fresh clone of commit 7b886d5
with an empty build folder, on a new machine whose build folders had all
been lost. It rebuilds both levels to GDS with every ECO round (three on the
tile, three on the top), runs ``signoff run`` at each level and the
project's own checks with their negative runs. The clone and its build
folder sit together under the machine's cache, so that a build stopped by
the end of a session keeps its results and their dates, and ``make
signoff`` started again in the same clone resumes. The tile's stages, both
levels' ECO rounds and the tile's views for the top stand when the content
of their inputs is unchanged.

Tile
----

The tile came out as tile-r5 did. Its stage times, from the logs' dates:

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - took
   * - start
     - 04:40
     -
   * - synthesis to detailed placement
     - 04:51
     - 11 min
   * - tree, global and detailed routing
     - 05:48
     - 57 min
   * - fill and GDS
     - 05:54
     - 5 min
   * - ECO round one (``eco``)
     - 06:34
     - 41 min
   * - ECO round two (``eco2``)
     - 06:55
     - 21 min
   * - ECO round three (``eco3``)
     - 07:21
     - 26 min
   * - the tile's views for the top, three corners
     - 07:23
     - 2 min

The first round's log reads as tile-r5's did::

    eco start      slow  max worst  -0.382 ns, 72 endpoints below 0
    eco first      slow  max worst   0.010 ns, 0 endpoints below 0
    eco first      fast  min worst   0.051 ns, 0 endpoints below 0

and the third ends at +0.123 ns (slow, setup) and +0.051 ns (fast, hold).
The CI dry run of 7b886d5 ran beside the tile's first hour and passed in
33 minutes.

With nothing pending at the tile, ``signoff run signoff/ifp_tile.toml -j 6
--release`` ran on the release build's tile from a worktree of 7b886d5
(22 minutes, beside the top's flow)::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=40259 die_area_um2=1.9829e+06 ... cell_area_um2=6.7607e+05
      power_mw=78.909 period_ns=8.695 setup_slack_ns=0.12261 hold_slack_ns=0.050717

These are tile-r5's figures.

Top
---

The top's synthesis started at 07:23, placement ended at 07:39 and hold
repair after the tree at 07:44 (1,963 hold buffers at the fast corner,
3 at the slow). Global routing then failed after its sixty rounds against
overflow, at 08:14::

    Metal2          442557        144864           32.73%             0 /  1 /  6
    Metal3          625464        276148           44.15%             1 /  0 / 12
    Metal5          649429        184449           28.40%             1 /  0 /  8
    Total          2235121        730342           32.68%             2 /  1 / 26
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow did not converge. Counted every five rounds it read 98, 99,
96, 90, 68, 33, 39, 19, 21, 59, 43 and 35 gcells, and the 26 left, each
over by one track, lie at the west mouth of the channel between the tile
rows (x = 187 to 252 um, y = 1,512 to 1,584 um) and in the west strip at
y = 1,058 to 1,094 um. Top-14, from the same committed inputs up to the
tree, had ended its sixty rounds with no overflow. This placement is not
top-14's: the trunk step moved the divider to (372.0, 355.0) um, the
middle of the same 59 ``clk_axil`` sinks, against (373.0, 356.0) on
top-14. So the top's flow does not repeat exactly from run to run. We did
not trace whether the placer's threads or the tile's views make the
difference.

The failed ``make signoff`` went on with the tile's sign-off and the own
checks, and every own check failed on its missing inputs, as it should
(``FAIL missing input ...``). The tile's sign-off was stopped, since the
``--release`` run above had covered it.

Global routing now leaves such a remainder to the detailed router
(``-allow_congestion``), as the ECO's global route already does, and
detailed routing, fill, GDS and the ECO's route sessions run on fourteen
threads (f4ead70). ``make signoff`` was started again in the same clone
at f4ead70 at 08:30. The tile's stages and its three ECO rounds stood for
their inputs (only the final report ran again), the tile's views stood,
and the top's stages up to the tree stood by their dates, so the build
resumed at global routing.

Global routing again ended with 26 gcells over after its sixty rounds, and
after a second set of sixty with one clock net's non-default rule given up
(``GRT-0273``), and went on into the flow's repair. Its incremental route
after ``repair_design`` then gave up the non-default rule of
``clknet_0_clk_tap_west_strip_1_registers`` and routed again, the pattern
that had not ended on top-13's ECO (three nets in 17 minutes), so the step
was stopped 52 minutes in. The repair after global routing is now skipped
(``SKIP_INCREMENTAL_REPAIR``, f401667), and the ECO rounds repair on
extracted parasitics after detailed routing. ``make signoff`` was started
again in the same clone at f401667 at 09:26.

The resumed global route ended as before (26 gcells over, 28 minutes),
and the step then failed in the flow's incremental route after power
recovery, which changes nothing here but ends in an error on any overflow,
because only the first global route takes ``GLOBAL_ROUTE_ARGS``::

    [WARNING GRT-0115] Global routing finished with congestion.
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

A CI dry run of f401667 from a fresh clone with an empty home passed in 33
minutes beside the global route.

The pre-route script now adds ``-allow_congestion`` to every incremental
route (148da46), and ``make signoff`` resumed in the clone at 12:40. The
global route gave the same 26 gcells (30 minutes), the incremental route
after power recovery passed, and the antenna jumpers of
``array_post_global_route.tcl`` then ran (454 nets in violation, 283
jumpers on 229 nets, 235 nets left), but the estimate after them found no
global routes::

    [INFO GRT-0302] Inserted 283 jumpers for 229 nets.
    [INFO ANT-0002] Found 235 net violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

On top-14, with no overflow, the same script had passed. We did not find
why the jumpers leave no routes behind when overflow remains, since the
router's source is not on this machine.

The congestion report of that route shows what the 26 gcells are. 13 of
them carry one net, ``net21850``, the buffered ``scan_in[3]`` of
``u_tile0`` from (52, 81) um to its pin at (194.3, 1,990.4) um. Its route
turns east into tile 0's south-west corner at y = 1,584 um, where the
gcells have no capacity, and down into the channel at x = 252 um: a detour
round the crowded mouth. Eleven horizontal ones at that mouth (x = 187 to
245 um, y = 1,512 to 1,555 um) are one track over at 28 to 31 tracks, with
the input stream's data (``u_stream_in.pin_data``), ``kernel_data`` and
``kernel_valid`` among their nets. Two upright ones in the west strip (x =
130 to 151 um, y = 1,073 um) are one over at 26 and 18 tracks. The layer
adjustments held back 0.1 of Metal3 and 0.05 of Metal4 and Metal5 there,
one or two tracks a gcell. Metal3 to Metal5 now give all their tracks to
the global router and Metal2 keeps 0.2 for pin access (99ad528), and
``make signoff`` resumed at 99ad528 at 13:30. Two global routes of the
same placement ran beside it in folders of their own, one with no
adjustment on any layer and one with 0.1, 0.05, 0 and 0 on Metal2 to
Metal5. All three routed with no overflow, and each whole step passed
(``5_1_grt.log`` of each)::

    adjustments (Metal2..5)  route   overflow  wirelength   jumpers (nets)  antenna nets left  step
    0.2, 0, 0, 0 (release)   188 s   0         5,799,045 um 257 (201)       206                10 min 54 s
    0, 0, 0, 0               37 s    0         5,680,008 um 303 (229)       168                9 min 5 s
    0.1, 0.05, 0, 0          93 s    0         5,733,784 um 306 (235)       222                10 min 4 s

against 26 gcells over, 6,079,096 um and 30 minutes with 0.2, 0.1, 0.05
and 0.05. The release build kept its own route and went on into detailed
routing at 13:44.

The detailed route (fourteen threads, ``-droute_end_iter 64``) is much
slower than top-14's, which took 85 minutes on eight threads with the
earlier adjustments. Its violations after each iteration, with the
iteration's time (``5_2_route.log``)::

    iteration   0       1       2       3      4      5      6      7     8     9     10    11    12
    violations  48,303  23,304  20,784  5,091  2,605  1,575  1,038  666   503   413   124   106   95
    minutes     11      11      12      18     17     15     11     10    23    15    19    31    14

From the fourth iteration on, few of the fourteen threads were busy (load
about 2). The router's report after the tenth iteration
(``5_route_drc.rpt-10.rpt``) puts 83 of the 124 violations in the
south-west corner where the south strip meets the west strip (x = 150 to
200 um, y = 385 to 420 um, at ``u_tile2``'s outer corner, (193.92,
412.02) um; the tile's pins are far north of it, at y = 839 to 1,084 um), with the sequencer's configuration, ``interp_step``, the
MBIST done signal and ``clk_tile_0_gate`` among their nets, and 25 in the
matching south-east corner (x = 3,810 to 3,860 um), with the corner turn's
queue and clock nets. After the fifth iteration, 1,575 violations were
spread over both side strips. With no adjustment on Metal3 to Metal5, the
global router fills those corners to the last track, where the earlier
adjustments held one or two tracks a gcell back. Whether the adjustments
or this placement's crowding at the corners cause the slow route was not
tested; a blockage or lower placement density over the two corners is the
next candidate, since their cells sit where every wire between the south
and side strips turns.

At 17:52, four hours after it began, the route was in its fourteenth
iteration with 95 violations left, and the release build's top still had
no routed database when this record was written. A CI dry run of 1dc6f38
from a fresh clone with an empty home passed in 30 minutes beside it.

To find where the top's flow stops repeating, its global placement was run
again in a folder of its own from the release build's
``3_2_place_iop.odb`` (``make do-3_3_place_gp``, four threads, 11
minutes). The database it wrote has the same SHA-1 as the release build's
``3_3_place_gp.odb``, and no instance moved. So the global placer repeats
exactly from the same input, and the difference from top-14 lies in what
comes before it: synthesis, the floorplan and pin placement, or the
tile's views. Top-14's build folder is gone with the earlier machine, so
we could not compare them.

The session ended with the route in that iteration, and the run stopped
with it. The router keeps no state between sessions, so the next ``make
signoff`` would have begun the detailed route again from the start.

Corners
-------

The route's guides (``route.guide``, 7.2 um gcells) and the placed
database show what the two corners hold. In the gcell row just below
``u_tile2`` (y = 403.2 to 410.4 um) at x = 165.6 to 194.4 um, 24 and 25
nets have guides on Metal3, which has 17 tracks a gcell, and 21 to 25 on
Metal2, which has 15, against 15 to 20 a gcell further from the corner.
These counts take every net with a guide in the gcell, so they include
nets that only change layer there. Across the strips there is room: 265
nets cross y = 420 um in the west strip on Metal2 and 274 on Metal4, of
404 tracks on each, and 320 cross x = 200 um in the south strip on Metal3
and 268 on Metal5, of 981. Cells covered 54% of the 64 x 80 um beside
``u_tile2``'s corner (203 cells) and 83% of the 60 x 80 um beside
``u_tile3``'s (155 cells, four of them ``sg13g2_buf_16`` of one clock
tree). The violations' nets include repair buffers' wires from the south
strip into the west strip, such as ``net18301`` from (1,041, 393) um to
(155, 518) um. Every monotone path between the two strips has the same
length, so nothing but the placer's pull and the global router's pattern
routes puts the turns at the tile's corner.

Two changes act on that cause (af80565). A placement blockage of 70 x 60
um at each corner (from 50 um west of ``u_tile2`` to 20 um east of it,
and mirrored at ``u_tile3``, from 40 um below the tile to 20 um above its
lower edge) keeps the cells out; the placement script that removes the
channel's blockage before legalization now leaves these in place. Global
routing keeps 0.4 of Metal2 to Metal5 back within 40 um of each corner,
in regions that leave out the gcells the tile reaches into. A first trial
of the region on the release build's placement, 0.5 within 30 um with the
region over the tile's edge, routed with no overflow, but 27 nets then
had guides over the tiles' corners, most of them in the gcell row at y =
439.2 um over ``u_tile2``: a region's capacity is taken from its tracks
alone, and the tile's obstruction no longer counts there. A second trial
with the regions as committed (0.4 within 40 um, outside the tiles), still
on that placement with its cells in the corners, left 10 gcells over by
one track after 23 minutes, five of them inside the regions, where the
cells' own pins must be reached.

``make signoff`` was started again in the same clone at af80565 at 19:01,
with the top's results from the tap cells on removed, so that the top's
flow ran again from its floorplan's third step.

The floorplan's third step placed the two blockages (``FLW-0946``: from
(143.92, 372.02) um and (3,791.20, 372.02) um). Placement ended at 19:24
with WNS 0.00 at slow, and the 64 x 80 um beside ``u_tile2``'s corner now
holds 936 um2 of cells (2,747 before) and the 60 x 80 um beside
``u_tile3``'s 1,070 um2 (3,977). Hold repair after the tree put in 1,976
buffers at fast (-0.955 to -0.018 ns) and 2 at slow. The global route
needed 32 rounds against overflow (counted every five rounds: 48, 18, 18,
18, 6 and 7 gcells, each one track over, at the corners' regions and at
the die's west edge) and ended with none, in 7 min 23 s; the whole step,
with 270 antenna jumpers on 219 nets and 226 nets left for the ECO's
diodes, took 17 min 34 s and ended at 19:48. In the gcell row below
``u_tile2`` at x = 151.2 to 187.2 um, 1 to 3 nets now have guides on
Metal2 and 1 to 4 on Metal3, against 21 to 25 before. Detailed routing
began at 19:48.

This detailed route's first iterations match the earlier one's
(``5_2_route.log``)::

    iteration   0       1       2       3      4      5
    violations  51,018  23,877  21,661  4,812  2,354  1,485
    minutes     14      15      14      18     20     13

The report after the fifth iteration (``5_route_drc.rpt-5.rpt``) shows
where the violations went. Of 1,485, 382 lie at the west mouth of the
channel between the tile rows (x = 100 to 200 um, y = 1,500 to 1,600 um;
the input stream's entries and pin data, ``tile_mbist_fail[2]``,
``kernel_data``, the corner turn's capture data), and 309 just south and
west of the south-west blockage (x = 100 to 200 um, y = 300 to 400 um;
the AXI4-Lite register file's ``w_data`` and ``irq_enable`` among their
nets), 239 of those on Metal2; none lie inside either blockage. At the
mouth the fixed crossing registers fill their rows: cells cover 105% of
the 80 x 60 um there (cells reaching across the window's edge count
whole), and 81% of the 70 x 90 um west of the south-west blockage, where
the placement density aims at 55%. So the corners' cells moved to the
next free rows, and the violations followed them; the rows that the
script fills at the channel's mouth were crowded before. Lower density
at those rows (the crossing registers stacked with gaps, and the strip's
cells spread from the blockage) is the next candidate; it changes the
placement, so it waits for a build of its own.

A CI dry run of 930878d from a fresh clone with an empty home passed in
33 minutes beside the route.

The detailed route ended with no violation at 23:02, after 3 h 14 min
(iterations 9 to 19: 309, 87, 77, 77, 18, 17, 17, 12, 12, 11, 11, then
single figures down to 0; the later iterations took seconds each). Fill
and GDS followed by 23:05. The earlier route of the same flow without the
corner fix had 95 violations after 3 h 30 min.

Sign-off's timing, electrical, clock and antenna checks ran on the routed
top before its ECO (``signoff run signoff/ifp_array.toml -j 3 -D
variant=base -D stage=5_route --only slack,electrical,clocks,antenna``,
581 s, from a worktree of 930878d; a partial run, so no sign-off)::

    SIGNOFF FAIL ifp_array (not signed off): 0 passed; failed: antenna, clocks; open: slack, electrical
    setup func slow  -3.0492 ns, step_index[1] to control_error; 66 of 15961 endpoints
    hold  func slow  -0.72372 ns, u_power_ctrl.off_pulse[1] to u_axil_regs.irq_status[1]; 39 endpoints
    hold  shift fast -0.22479 ns, scan_in[16] to control_entry[1]; 93 endpoints
    slew  slow 192 pins (worst 5.75 ns), capacitance slow 118 pins (worst 1,268 fF)
    clock slew typ 216.19 ps at m_axis_tlast's clock pin (at most 150), 1 pin
    antenna 528 nets

These are the figures the ECO rounds start from. The rounds' own logs
(``6_eco_1_repair.log``, on each round's extraction at slow) read::

    round  ended  start of the round (the result of the one before)
    eco    23:57  setup -3.049 ns (71 endpoints), hold -0.242 ns, slew 192, cap 120, antennas 528
    eco2   00:23  setup -1.346 ns (28 endpoints), hold +0.134 ns, slew 16, cap 8, antennas 0
    eco3   running setup -1.145 ns (11 endpoints), hold +0.109 ns, slew 2, cap 1, antennas 0

Each round took 26 to 52 minutes, against 1 h 20 min to 2 h 16 min on
top-14. The third round, the top's whole sign-off, the tile's and the own
checks were still to run when this was written.

Second release build
--------------------

The machine was replaced before the third ECO round of the top had ended,
and its build folders went with it, so no verdict of the first release
build exists. ``make signoff`` was started again from a fresh clone of
145f2ca with an empty build folder at 01:12 UTC on 2026-12-24.

Repeatability
~~~~~~~~~~~~~

While the tile ran, we built the top twice through placement from the
placed tile's views, in two clones of the same commit with build folders
of their own, and compared every stage's result byte for byte. Synthesis
(apart from the source paths in its attributes), the floorplan, global
placement and resizing came out the same, the detailed placement did not
(28,617 cells against 28,616). Its hook moved one cell more out of the
channel between the tile rows in one of the two::

    [INFO FLW-0908] Moved 554 buffers ..., 390 into the channel, and 65 cells out of it. The channel now holds 355 cells.
    [INFO FLW-0908] Moved 554 buffers ..., 390 into the channel, and 66 cells out of it. The channel now holds 354 cells.

``array_place_buffers.tcl`` sorted the channel's cells by their odb
handles, whose text holds addresses, and judged each cell after moving the
ones before it, so the order of the list changed the result. With the
cells in name order and all judged before any moves (1765697), the two
builds gave the same ``3_place.odb`` and ``4_cts.odb``. Hold repair after
the tree stops on the placed tile's views (``RSZ-0060``, since they carry
a planned 2 ns insertion delay in place of the tree), so the comparison
ends at the tree. This is why the first release build did not place as
top-14 had.

Gaps between the crossing registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release build's last detailed-route violations sat in the rows
at the west mouth of the channel between the tile rows, where the
placement script stacks the crossing registers edge to edge. With a gap of
each register's own width (3445994), the same placement from the placed
tile's views compares as follows (trial route of ten rounds on
``3_place.odb``, and cell area in 40 um bins outside the macros):

.. list-table::
   :header-rows: 1

   * - figure
     - registers stacked edge to edge
     - with gaps
   * - WNS after placement
     - 0.00 ns
     - 0.00 ns
   * - trial route overflow
     - 7 gcells (4 west horizontal, 1 west vertical, 1 east, 1 south)
     - none
   * - trial route wirelength
     - 4,888,166 um
     - 4,853,988 um
   * - bins over 90% and 80% of their area
     - 23 and 41
     - 17 and 34
   * - bins at the mouths (x 120 to 160 and 3,880 to 3,920 um, y 1,520 to 1,560 um)
     - 116% and 105%
     - 85% and 81%

The bins at the west edge of the cluster read over 100% because cells
whose middle lies in a bin reach into the next one, which a tile covers.
Both changes are in the top's flow only, so the release clone took
3445994 while the tile was in its detailed route. The tile's inputs are
the same at both commits, so its stages and views stand for 3445994, from
which the top is built.

Tile
~~~~

The tile came out as tile-r5 again, in 2 h 26 min:

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - placement
     - 01:24
   * - detailed routing
     - 02:15
   * - fill and GDS
     - 02:19
   * - ECO rounds ``eco``, ``eco2``, ``eco3``
     - 02:57, 03:19, 03:37
   * - the tile's views for the top, three corners
     - 03:38

Its first ECO round's log reads ``-0.382 ns, 72 endpoints`` at its start
and ``0.010 ns`` after its first repair, as before. ``signoff run
signoff/ifp_tile.toml -j 6 --release`` ran on this tile from a worktree of
3445994 beside the top's placement (1,524 s)::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=40259 die_area_um2=1.9829e+06 ... cell_area_um2=6.7607e+05
      power_mw=78.909 period_ns=8.695 setup_slack_ns=0.12261 hold_slack_ns=0.050717

Its ``rtl`` check passes with a note that it is not a full proof::

    note: not a full proof: 67 of 15328 compare points rest on 20000 random cycles
      (u_mult.g_lane[0].partial_high[10], u_mult.g_lane[0].partial_high[11], ...)

The 67 points are bits 7 to 21 of the five multiplier lanes'
``partial_high`` registers (12 to 15 bits a lane), which the equivalence
engine left undecided within its conflict limit (``points.txt`` lists
each as ``undecided registers``).
These registers hold the upper partial products, and a multiplier's cone
is a hard case for SAT. Every one of the 67 is listed as undecided, none
as unmatched.

A CI dry run of 3445994 from a fresh clone with an empty home passed in
1,936 s beside the tile's first ECO round.

Top
~~~

The top (top-16) began at 03:38, from 3445994 and the tile's views. Its
synthesis and floorplan ended at 03:40 and its placement at 03:56, with
WNS 0.00 and the hooks reading::

    [INFO FLW-0916] Placed 483 crossing, issue lane and sequencer registers at the mouths of the channel ...
    [INFO FLW-0908] Moved 558 buffers from over the tiles onto routes around them, 393 into the channel,
      and 78 cells out of it. The channel now holds 349 cells.

The tree ended at 04:02, and hold repair in one session a corner added
1,909 buffers at fast and 2 at slow. After the tree, with placement
parasitics and both corners in one session (``make array-report-cts``),
setup read -0.438 ns on one endpoint at slow. Global routing ended at
04:20 with no overflow after 43 of its 60 rounds (8 min 56 s). Its
overflow, counted every five rounds, read 61, 31, 28, 28, 13, 9, 3 and 1
gcells; at round 20 they lay at the south-west corner (x 150 to 210 um, y
367 to 417 um) and in one gcell row of the east strip (y 842 um). The
antenna step then put 239 jumpers on 208 nets and left 223 nets, which the
ECO rounds repair with diodes after detailed routing. The detailed route
began at 04:21 and read 50,913 violations after its first iteration (16
minutes), against 51,018 in the first release build.

Its iterations compare with the first release build's as follows (each
from the route log, ``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - first release build (af80565)
     - 51,018
     - 23,877
     - 21,661
     - 4,812
     - 2,354
     - 1,485
   * - second release build (3445994)
     - 50,913
     - 23,273
     - 22,340
     - 4,327
     - 2,117
     - 1,371

Iteration 5 ended at 06:09, 1 h 48 min into the route. Its
report (``5_route_drc.rpt-5.rpt``) puts 313 of the 1,371 violations in
x 100 to 200 um, y 300 to 400 um and 201 more in x 0 to 100 um at the same
height, beside the south-west blockage, and 292 at the west mouth of the
channel between the tile rows (x 100 to 200 um, y 1,500 to 1,600 um),
against 309 and 382 in the first release build. The gaps between the
crossing registers took the mouth's share down by about a quarter, and
the rows beside the south-west blockage gained.

Iterations 6 to 16 read 860, 669, 625, 517, 236, 73, 42, 41, 40, 40 and
16 violations, against 735, 575, 472, 309, 87, 77, 77, 18, 17, 17 and 12 in the
first release build, whose route ended with none 3 h 14 min in. At 08:18,
3 h 57 min in, the route was still running, and the session ended before
the fill, the GDS, the ECO rounds and the sign-off had run.

Third release build
-------------------

The second release build's folders were lost with its machine. The third
one is a fresh clone of 7c535be (the block-shift mend in the tile
controller) with an empty build folder, started at 18:05 UTC on
2026-12-24 with ``make array-views-final``, so that the tile and its views
came first while the top's mends were written. The clone took 6a7e3c5
(the sequencer's mends) and then 1cb8449 and 6ad70a1 (the tile's last
round) before the top began; the tile's stages and first three ECO rounds
stand for each of them by their stamps.

Tile
~~~~

From the stage logs: synthesis 52 s, global placement 3 min 5 s, the tree
1 min 34 s, global route 4 min 34 s, detailed route 18 min 42 s. The
three ECO rounds ended at 18:51, 19:02 and 19:14, and the views at 19:14
(4,175 s from the start). The first round's log reads::

    eco start      slow  max worst  -0.169 ns, 2 endpoints below 0
    eco start      slew 11, capacitance 10, fanout 2
    eco second     slow  max worst   0.120 ns, 0 endpoints below 0

and the second and third rounds start and end at +0.076 and +0.086 ns with
no slew, capacitance or fanout miss.

The strict antenna deck (``make antenna-check``) on the base variant's
GDS alone took 7.2 minutes on four threads and found three nets over 200
that the flow's own check passes: an input of bank 3's SRAM at 266.7,
joined to its driver only through a piece of Metal5; an input of bank 2's
SRAM at 201.2 (220.2 on the later variants), mostly the SRAM's own Metal2;
and ``u_banks.port_b_data[1][26]`` at 200.9.

A first last round (``eco4``, ``tile_input_diodes.tcl`` of 1cb8449)
placed 217 diodes, one beside the gate nearest each input, 34 of
them legalized more than 10 um from their gate, and routed clean in 593 s.
``signoff run --release`` on it (924 s) failed ``clocks`` alone::

    fail slew/func/typ_1p20V_25C: 178.47 ps (at most 150), u_banks.ul_data[31]$_DFFE_PP_/CLK; 4 of 4645 pins over

with setup +0.099 ns, hold +0.063 ns and the other 29 checks passing. The
four registers (``u_banks.ul_data[29]`` to ``[31]`` and ``ul_last``) were
the only sinks of a leaf net driven by an ``sg13g2_buf_16`` about 1 mm
away (0.200 ns of slew at slow). The same sign-off of ``eco3`` (``--only
clocks``) read the same miss and the same ``clock_skew_ns`` of 0.557 ns,
so the miss and the skew come from the tile's tree, not from the round.

The last round of 6ad70a1 (``tile_last_round.tcl``) gives that net one
``sg13g2_buf_8`` at the centre of its four sinks, then places the diodes,
and routed clean in 717 s. Timed with its extraction at slow, the
registers' clock arrives 0.172 ns later (2.513 to 2.685 ns) and their
outputs about 0.09 ns later; at typical the worst clock-pin slew of the
tile is 0.103 ns. The round's own closing estimate from placement still
counts the four sinks over 0.15 ns; the extraction does not.

``signoff run signoff/ifp_tile.toml -j 6 --release`` at 6ad70a1 from a
worktree under the project's parent folder (so that the lock is compared)
took about 15 minutes::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.0987 ns, hold +0.0628 ns, 31,338 logic cells, 78.74 mW,
IR drop 0.065%, clock skew 0.557 ns and clock latency 2.425 ns at slow.
The skew is over the tile's 0.4 ns share of the flat 0.7 ns that the
specification plans (tile-r5: 0.396 ns). Its ``rtl`` check notes::

    note: not a full proof: 68 of 15331 compare points rest on 20000 random cycles (u_mult.g_lane[0].partial_high[10], u_mult.g_lane[0].partial_high[11], u_mult.g_lane[0].partial_high[12] and 65 more)

``make antenna-tile-pins`` (594 s) on that tile, with a 1,500 um Metal3
wire and no diode on each of the 217 inputs, reads::

    TILE PINS FAIL: 3 of 217 inputs over the limit: cmd_offset[6] coef_data[23] ld_exp[7]

with the three inner nets above. The three inputs' diodes were legalized
about 10 um from their gates and are joined only through Metal4. Without
the last round (``eco3``) the same check finds 151 of 217 inputs over,
up to 2,877.7 on ``scan_in[0]``.

Top
~~~

The top (top-17) began at 20:39 from 6ad70a1 and tile-r6's views.
Placement ended at 20:52 with WNS -0.37 ns (TNS -0.65 ns) after the
placement hook's setup repair, where top-16 had 0.00, and the hooks read
484 crossing registers at the mouths (483 on top-16) and::

    [INFO FLW-0908] Moved 562 buffers from over the tiles onto routes around them, 392 into the channel, and 81 cells out of it. The channel now holds 348 cells.

The tree ended at 20:56 (report: WNS -0.57 ns) and hold repair at 20:57.
Global routing took 8 min 56 s (the step 13 min) and ended with its
overflow rising again (GRT-0230): 58 tracks over in 45 gcells, 13 on
Metal2, 26 on Metal3, 5 on Metal4 and 14 on Metal5. Its reports every five
rounds listed 69, 21 and 30 congested gcells after 5, 20 and 35 rounds. 43 of the tracks lie at the west mouth of the channel between
the tile rows (x 150 to 250 um, y 1,450 to 1,600 um), where the input
stream's pin registers, the kernel and issue values and the west strip's
clock leaves cross into the channel, 13 beside the south-west blockage
(x 0 to 250 um, y 350 to 450 um), and 2 at the west edge (y 800 to
850 um). The first two are the places where the
second release build's detailed route spent its last iterations. The
flow's incremental route after power recovery then stopped with
EST-0005, and ``make signoff`` went on to the tile's sign-off; the run was
stopped there.

The west mouth
~~~~~~~~~~~~~~

Read from the route's guides on ``4_cts.odb`` with the pre-route hook
applied (the tiles' west edge is at x = 193.92 um): 198 nets cross the
mouth on Metal3 and Metal5 in the channel's rows, against about 186 free
tracks there once the tiles' obstructions and the via stacks of the
channel's first two straps are counted. 138 of them run on across the
die (76 input-stream pin registers to the east copy, 26 sequencer
commands and kernel writes, 11 load-queue flags and discards, 8 east-strip
status registers and others). 52 of the rest serve 14 of the input
stream's pin registers (``u_stream_in.pin_data``), which the global placer
had put into the channel's west end at x 210 to 425 um, because the
channel's placement blockage began only 400 um west of the column channel.
A trial global route of that database with only those 14 registers moved
into the west strip ended with no overflow after 45 rounds, against 68
tracks over for the same route as placed; it also took 22 nets off the
south-west corner.

The blockage now covers the whole channel (37bcc34). The release clone
took that commit and ran the top again from the floorplan's tap-cell step
(21:51). Placement ended with WNS -0.48 ns, and the channel held 269 cells
after the buffer hook (348 before). The global route's reports every five
rounds show no track over at the west mouth, but 56 to 300 tracks over
beside the south-west blockage (x 0 to 300 um, y 300 to 500 um), where
the bus from the south strip turns into the west strip; the placement of
that corner was not read. At 22:42 the route was still in its rounds.
The top has no detailed route on the current RTL.

The south-west corner
~~~~~~~~~~~~~~~~~~~~~

The route of that placement had not ended when the machine's session ended.
Read from its ``4_cts.odb``: 532 nets join cells of the west strip above
tile 2's south-west corner (y = 410 um) to cells below it, and every one
crosses the 190 um of the west strip there. The AXI4-Lite pins ran from
y = 250 to 476 um, so their input ports' hold buffers (about 250 of the
2,081 that the fast corner's hold repair put in) stood in the corner, where
cells came to 80 to 100% of the area, while the corner square below
(x 0 to 250 um, y 0 to 200 um) held almost none. The global route's reports
after 20 and 55 rounds put 149 and 71 tracks over there, and the router
gave up clock nets' non-default rules one at a time and began its rounds
again after each. A trial route of ten rounds (``array-trial-route`` on
``4_cts.odb``) gave up 15 of them and had not ended after 25 minutes; on
``3_place.odb``, before the tree and hold repair, the same trial left one
track over.

The AXI4-Lite pins now run from y = 60 um (dd1f14f), so the input ports'
hold buffers stand in the empty corner square. The top was built again
from synthesis on that commit, with tile-r6's views and GDS (top-18):
placement ended with no setup miss, the tree and hold repair with -0.01 ns
at slow (2,139 hold buffers at fast, 36 at slow), the same ten-round trial
route on ``4_cts.odb`` with no overflow, and the flow's global route with
no overflow and no non-default rule given up. Its estimate at global route
is -1.52 ns of setup (TNS -6.77 ns): from ``u_sequencer.results`` to
``top_mbist_start`` through a repair buffer driving 0.67 pF with a 3.8 ns
slew, then AXI4-Lite port paths (-1.29 ns from ``s_axil_rready``, -0.89 ns
to ``s_axil_irq``) and a path into the reference SRAM (-0.49 ns). The
scripted ECO rounds repair on extracted parasitics after the route.

Top-18's detailed route ended with no violation after 25 iterations
(49,690 at the first) in 1 hour 22 minutes on fourteen threads. Its three
ECO rounds (``make signoff``'s ``eco`` to ``eco3``) read, from their logs::

    eco   start  slow setup -1.002 ns (22 endpoints), hold -0.346 ns,
                 slew 99, capacitance 49, antenna nets 559; after repair +0.031 ns
    eco2  start  slow setup -0.151 ns (1 endpoint), slew 20, capacitance 3,
                 fanout 14; after repair +0.124 ns
    eco3  start  slow setup +0.153 ns, slew 4, capacitance 2, fanout 1;
                 after repair hold +0.001 ns at fast, setup +0.328 ns at slow

and ``eco3`` routed with no violation and no antenna net. ``signoff run``
on it had passed every check but three when the machine's session ended:
``electrical`` and ``slack`` failed only because their four pending rows
(setup at slow in func and off, slew and capacitance at slow) had nothing
left to stand for, and ``drc``, ``lvs`` and the strict antenna deck had
not ended. The machine was then replaced, and top-18's databases and logs
went with it; the figures above were read from the logs before that.

CI dry runs from fresh clones with an empty home: 6ad70a1 passed in
1,339 s, 658b78f in 1,434 s and 37bcc34 in 1,452 s.

Fourth release build
--------------------

The third release build's folders and top-18's were lost with their
machine. The fourth release build is a fresh clone of c32399c (top-18's
pins) with an empty build folder on the replaced machine, started at 03:32
UTC on 2026-12-25 with ``make signoff``. CI dry runs from fresh clones
with an empty home passed beside it: c32399c in 2,199 s (beside the
tile's first hour) and 99c5de4 in 2,632 s (beside the top's detailed
route).

Tile
~~~~

From the stage logs: synthesis 1 min 20 s, global placement 5 min 53 s,
the tree 3 min 0 s, global route 7 min 45 s and detailed route 35 min 38 s
(the CI dry run shared the machine for the first 37 minutes). The three
ECO rounds ended at 04:57, 05:20 and 05:40, the last round at 06:05 and
the views at 06:07. The rounds read as tile-r6's did: the first starts at
-0.169 ns on 2 endpoints with 11 slew, 10 capacitance and 2 fanout misses
and ends at +0.120 ns, the second and third start and end at +0.076 and
+0.086 ns.

``signoff run signoff/ifp_tile.toml -j 6`` from a worktree of 002d25a
under the project's parent folder, with the release build's tile linked
in, took 2,777 s (06:06 to 06:52) beside the top's flow::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... bench_range_cycles=5368 synth_cells=40254 die_area_um2=1.9829e+06 ...
      cell_area_um2=6.7442e+05 power_mw=78.742 period_ns=8.695 setup_slack_ns=0.098716 hold_slack_ns=0.062811

Setup, hold, cell area (674,423 um2), power, IR drop (0.065%), clock skew
(0.557 ns) and the mutants (28 of 30, 19 of 20) are tile-r6's to the
figure, so the tile's flow repeated on the new machine.

.. image:: img/ifp_tile_r6_route.png

The routed tile after its last round (``eco4``), drawn by
``flow/scripts/save_layout_image.tcl`` as ``make tile-route-image`` draws
the base variant, with ``IMAGE_DATABASE`` set to ``eco4/6_final.odb``.

Top
~~~

The top (top-19) began at 06:07 from the tile's views. Placement, the
tree and hold repair ended by 06:35, and its global route ended with no
overflow and the same estimate as top-18's, -1.52 ns of setup: the same
figures as top-18 at every stage so far (2,139 hold buffers at fast and 36
at slow, -0.01 ns after the tree). Detailed routing began at 06:45 on
fourteen threads and read the same 49,690 violations after its first
iteration, then 22,439, 21,104, 5,585, 2,904, 1,811, 1,086, 758 and 563
after the ninth, at 08:50; from the sixth iteration on the machine's load
stood near one thread. Top-18's route had ended after 25 iterations in
1 hour 22 minutes; this one had taken 2 hours 5 minutes to its ninth, the
first hour beside a CI dry run.

The build was stopped there, with its session. From 09:40 the same steps
ran on in the release build's folder from the global route (``make
array-gds`` and the three ``make array-eco`` rounds of ``make signoff``,
in its order, by hand). Detailed routing started again from iteration 0
on fourteen threads and read the same counts after each of the first nine
iterations, then 225, 75, 55, 45, 43, 43, 43, 4, 4, 4 and 2 to none after
its 27th (iteration 22 skipped), at 12:47: 3 hours 5 minutes. The
machine's load read 1.6 to 2.8 at four readings during iterations 3 to 8,
whose last tenth one worker held for minutes at a time. The route has 297,655 vias.

The ECO rounds read, from their logs::

    eco   start  slow setup -1.002 ns (22 endpoints), hold -0.346 ns (11),
                 slew 99, capacitance 49, antenna nets 559; after repair
                 +0.031 ns; ended 14:00 with one antenna net left
    eco2  start  slow setup -0.151 ns (1 endpoint), slew 20, capacitance 3,
                 fanout 14, antenna nets 1
    eco3  start  slow setup +0.153 ns, slew 4, capacitance 2, fanout 1,
                 no antenna net; after repair +0.328 ns at slow; hold at
                 fast +0.001 ns before its hold pass and +0.051 ns after

as top-18's did. The rounds ended at 14:00 (one antenna net left), 14:38
(none) and 15:15 (none), each routed with no violation, so a round took
73, 38 and 37 minutes. ``signoff run signoff/ifp_array.toml -j 8`` on
``eco3`` started at 15:15 from a worktree of f5a0bb1 under the project's
parent folder, with the release build's folders linked in and the four
``ifp_array`` rows taken out of signoff/pending in that worktree only, so
that ``slack`` and ``electrical`` report any miss instead of failing on rows
with nothing to stand for. By 15:27 it read::

    PASS  lock, design, size, placement, structure, antenna (136 s),
          parasitics, electrical 28 of 28, slack 60 of 60 (409 s),
          corners, grid, crossings, bench (659 s)

with the worst setup slack in its reports +0.244 ns at slow (func and off)
and the worst hold +0.050 ns at fast (func, off and shift). ``drc``,
``lvs``, the strict antenna deck and the other checks were still running
when this was written, and the project's own checks were to follow on its
netlists. A CI dry run of f5a0bb1 from a fresh clone with an empty home,
with the same four rows taken out, passed in 2,227 s beside the ECO
rounds.

The sign-off run stopped with its session before ``drc``, ``lvs``, the
strict antenna deck and the rest ended, and the machine was replaced
before the next session, so top-19 has no verdict, and its databases and
logs are lost.

.. image:: img/ifp_array_top19_route.png

The routed top-19 after its third round (``eco3``), drawn by ``make
array-route-image ARRAY_IMAGE_VARIANT=eco3``.

Fifth release build
-------------------

The fourth release build's folders and top-19's were lost with their
machine before top-19's sign-off run ended. The fifth release build is a
fresh clone of 46ec4e6 (the RTL of c32399c) with an empty build folder on
the replaced machine, started at 23:53 UTC on 2026-12-25 with ``make
tile-final-eco``. The tile's inputs are the same at dff4295, which
changes only the top's AXI4-Lite registers, so the clone was brought
forward to dff4295 after the tile's last round and before the top began,
and the tile's stages stood by their stamps.

Tile
~~~~

The tile took 1 hour on this machine, against 2 h 35 min on the last one:
global placement 2 min 21 s, the tree 1 min 11 s, global route 3 min 5 s
and detailed route 15 min 27 s, and the views were written at 01:03.
``signoff run signoff/ifp_tile.toml -j 4`` from a worktree of dff4295
under the project's parent folder, with the release build's tile linked
in, took 28 minutes (01:08 to 01:36)::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... bench_range_cycles=5368 synth_cells=40254 die_area_um2=1.9829e+06 ...
      cell_area_um2=6.7442e+05 power_mw=78.742 period_ns=8.695 setup_slack_ns=0.098716 hold_slack_ns=0.062811

These are tile-r6's figures again, to the last digit.

Top
~~~

The top of dff4295 (top-20) began at 01:03 from the tile's views.
Placement, the tree and hold repair (1,990 hold buffers at fast, none at
slow) ended by 01:14, and the global route ended with no overflow at an
estimated -0.12 ns of setup at slow (TNS -0.14 ns). Detailed routing ran
on fourteen threads from 01:19 to 04:00 (2 h 41 min) and read 48,290
violations after iteration 0, 22,133 after the first, 4,351 after the
third, 1,372 after the fifth, 318 after the eighth, 138 after the tenth
and 28 after the twentieth, then 2 from the 32nd to the 41st, 1 from the
42nd on, and none after the 53rd, a "stubborn tiles" iteration of 13
minutes. The machine's load read 1.0 to 2.4 at six readings from 02:01
to 02:52 (iterations 4 to 13), with nothing else running. The reports
that the router writes every five iterations put the violations in the
side strips: of 1,372 after the fifth, 957 lie west of x = 250 um and 415
east of x = 3,750 um, and the last two were on clock nets in the west
strip. The route has 292,317 vias.

The ECO rounds read, from their logs (setup at slow, hold at fast)::

    eco   start  setup -1.245 ns (27 endpoints), hold -0.103 ns (18),
                 slew 99, capacitance 51, fanout 2, antenna nets 554;
                 after repair +0.012 ns, hold +0.053 ns after 30 buffers
    eco2  start  setup -0.947 ns (12 endpoints), hold -0.047 ns (1),
                 slew 10, capacitance 11, fanout 11, no antenna net;
                 after repair -0.342 ns (4 endpoints), -0.193 ns in the
                 slow hold session
    eco3  start  setup -0.631 ns (6 endpoints), hold -0.007 ns (2);
                 after repair -0.368 ns (5 endpoints), -0.218 ns (4) in
                 the slow hold session; hold +0.054 ns after its pass

The rounds ended at 04:22, 04:33 and 04:51, each routed with no violation
and with no antenna net, so a round took 11 to 20 minutes here. Unlike
top-19's, the second and third rounds left setup misses that their own
repair could not mend (``RSZ-0062 Unable to repair all setup
violations``).

``signoff run signoff/ifp_array.toml -j 8`` on ``eco3`` started at 04:51
from the worktree of dff4295, with the release build's folders linked in.
By 05:01 it read::

    PASS  lock, design, size, antenna, structure, placement, grid,
          electrical 28 of 28, parasitics, corners, routing, equiv,
          coverage, bench, crossings, exceptions, clocks, constrained, sdc
    FAIL  slack  58 of 60 items passed, 333 s
      fail setup/func/slow_1p08V_125C: -0.52631 ns (at least 0),
        step_index[2]$_DFFE_PN0P_/Q to control_error$_DFFE_PN0P_/D;
        8 of 15968 endpoints miss, by 1.959 ns in all
      fail setup/off/slow_1p08V_125C: the same

with the worst hold in its reports +0.020 ns at fast (func and off) and
every other mode and corner meeting setup (shift at slow +3.158 ns).

Both registers of the worst path hang on the west strip's clock tap, but
the path from ``step_index[2]`` runs through a 604 fF net
(``eco_drive25576``, a sg13g2_buf_4, to ``eco_load25565``: 1.96 ns) and
a net of 526 fF that a
sg13g2_buf_2 from placement drives with 1.57 ns of slew (0.84 ns, then
1.58 ns in the NOR2 behind it), before the decode of ``control_error``.
The other endpoints are ``control_ack``, ``u_power_ctrl.pass``,
``top_mbist_start`` and ``mbist_start[2]``, the control answer and MBIST
start logic that reads the running step. Top-14 missed on the same kind
of path (``step_index[0]`` to ``u_sequencer.kernel_valid[0]``). The two
rows stand in signoff/pending. By 05:24 the run had also passed ``ir``
(0.41% on VDD_AON, 0.78% on VDD_ARRAY, 0.64% on VSS at 392 mW), ``rtl``,
``lvs`` (12 items, the tile as its own passed run), ``gatesim``,
``power``, ``macros`` and ``mutants``, and was still running ``drc`` with
the strict antenna deck, so it had no verdict yet.

``make -k own-checks-final-negative`` and ``make flat-timing-slow`` from
the same worktree on sign-off's netlists and parasitics of both levels
read::

    PASS 20 chains shift random patterns, 15167 bits compared, none unknown
    PASS no unknown control output after the reset
    PASS no top register or output went unknown over the power cycle (7172 watched)
    PASS every tile output reaches the top through one of 205 clamps
    PASS flat timing at fast in func and shift: setup and hold met, every endpoint constrained
    FAIL slow func: setup WNS -0.526 ns, TNS -1.958 ns on 8 endpoints
    FAIL slow: clk skew 0.775 ns, u_tile1/u_mult.g_lane[3].partial_low[25]$_DFFE_PP_/CLK
         to u_sequencer.issue_offset[74]$_DFFE_PP_/CLK (at most 0.7)
    PASS outline check: tile utilization 51.5% (at most 52%), channels at most 40 um, die 3:2

and each negative run that follows a passing check failed as it should
(3,536 scan bits wrong, 422 reset outputs, 107 and 91 power-cycle bits, 1
unclamped output, -93.8 ns of flat setup, one channel of 56.48 um). The
flat clock's negative run was not made. ``clk`` insertion at slow is
4.184 to 4.959 ns against 5.1 ns, with 0.482 ns of skew at typical and
0.407 ns at fast. A CI dry run of 4ae5bd7 from a fresh clone with an empty
home passed in 1,161 s beside the sign-off run, and one of de9afe6 in
1,203 s beside the ECO rounds.

.. image:: img/ifp_array_route.png

The routed top-20 after its third round (``eco3``), drawn by ``make
array-route-image ARRAY_IMAGE_VARIANT=eco3``.
