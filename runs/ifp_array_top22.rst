Global route detours and top-22
===============================

Top-21 placed with no setup miss and routed with no violation, but its
routed setup at slow was -5.528 ns, through nets of 1.3 to 1.7 pF that
the router laid 480 to 1,070 um long in the west strip (*Top-21 and
tile-r9*, Detoured nets). This record traces those detours to the global
route, gives the trials on top-21's database that chose the change, and
the start of top-22, the top laid out with it.

Cause
-----

The global route of top-21 ran sixty rounds against overflow
(``-congestion_iterations 60``) and cleared the overflow after 55. Each
round raises the cost of the crowded gcells and sends nets round them, so
the nets through the west strip came out long. The flow's own report at
the end of the stage (``5_global_route.rpt`` of top-21, estimated from
the route in the same session) reads::

    global route report_tns      tns max -1388.08
    global route report_wns      wns max -8.79

Nothing acted on it. The flow's repair after global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``, since its incremental route did not end on
a route with overflow), and the project's stage report read +0.416 ns:
it read the guides file before estimating, which left the estimator
without the route (GRT-0008), so its figures were placement's. The
detailed router then followed the guides, and top-21 routed at -5.528 ns.
Top-20's 604 and 526 fF nets, which set its sign-off miss, came from the
same global route settings.

Trials
------

On top-21's database after global routing (``5_1_grt.odb``, moved to
``/var/cache/rangpur-ifp/top21_base`` after the trials), in a scratch
folder, one corner (slow) loaded and the clock nets' non-default rules
taken off. Setup at slow with ``scan_en`` low, and slew counted against
the flow's 0.75 ns limit, on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (gcells)
     - setup (ns)
     - TNS (ns)
     - pins over 0.75 ns
   * - the flow's route, sixty rounds
     - 0
     - -8.787
     - -1,343
     - 1,086
   * - its parasitics written as SPEF and read over placement estimates
     - 
     - -8.676
     - -1,331
     - 994
   * - after ``repair_design``
     - 
     - -7.628
     - -95.1
     - 62
   * - after ``repair_timing -setup``
     - 
     - +0.248
     - 0
     - 38
   * - legalized (1,938 new, resized or moved cells)
     - 
     - +0.254
     - 0
     - 45
   * - the repaired placement routed again, sixty rounds
     - 4
     - -9.851
     - -665.6
     - 420
   * - the repaired placement, twenty rounds
     - 107
     - -1.344
     - -5.6
     - 302
   * - the repaired placement, eight rounds
     - 130
     - +0.174
     - 0
     - 259
   * - the unrepaired placement, eight rounds
     - 106
     - -0.056
     - -0.1
     - 929

A repair on the global route's parasitics closes setup, but sixty new
rounds detour other nets and lose it again. With eight rounds the route
keeps placement's timing and leaves about a hundred gcells over, none by
more than four tracks. The ECO's global route already runs eight rounds for
the same reason (*Top on the new outline*, ECO rounds on top-13).

``repair_design`` on the global route's own estimate stopped at
legalization inside the command (DPL-0036: the stock legalizer could not
place 47 of its long-wire buffers), so the trials and the flow repair on the
route's parasitics written out and read back, as the ECO repairs on
extracted ones. Jumpers on a route with overflow leave the estimator
without the route (EST-0005), while ``write_guides`` still works; the
routing layer adjustments' record gives the same for an earlier top
(GRT-0116, EST-0005).

Change
------

fe053c2: ``GLOBAL_ROUTE_ARGS`` runs eight rounds. After the route,
``array_post_global_route.tcl`` writes the route's parasitics, reads them
back over placement estimates, repairs design limits (``test_mode``
freed) and setup (``scan_en`` low), legalizes with the top's reach,
routes the whole top again with the same arguments and reports each
step; then the antenna check as before. The stage report estimates from
the route in the database.

b02634a takes the antenna jumpers out of the hook. On
top-22's first global route session they went on 150 nets of the route
with 128 gcells over; the database then held no route, and detailed
routing stopped at once (``grt::have_routes`` false in ORFS's
``detail_route.tcl``). Every antenna net after global routing now goes to
the ECO's diode rounds.

Top-22
------

Top-22 is top-21's database through the tree and hold repair (flow of
02ac594, tile-r9's views) with the global route of fe053c2 and b02634a, in the main build
folder; top-21's later results were moved aside. The global route
session, both corners loaded and the clock nets' non-default rules kept,
reads (its own lines)::

    Total  2399276  719622  29.99%   3 /  4 / 102
    grt routed       setup -0.099 ns (TNS -0.140), slew 1007, capacitance 0
    grt design       setup 0.639 ns (TNS 0.000), slew 16, capacitance 0
    grt setup        setup 0.639 ns (TNS 0.000), slew 16, capacitance 0
    Total  2399276  722007  30.09%   4 /  4 / 128
    grt rerouted     setup 0.226 ns (TNS 0.000), slew 270, capacitance 0

In that first session 173 jumpers went on 150 nets and 174 nets stayed
over the antenna ratio, and detailed routing stopped at once. The stage
ran again without jumpers from 17:49 UTC (about 8 minutes). It left 322
nets over the antenna ratio for the ECO's diode rounds. The stage report on its database (``make
array-report-grt``, now estimating from the route) reads setup +0.226 ns
at slow with no failing endpoint, as the session did, and hold misses at
both corners (-1.030 ns on 153 endpoints at slow, -0.758 ns on 276 at
fast) of the kind that top-21's report read with both corners in one
session (-1.127 and -0.718 ns, *Top-21 and tile-r9*). Detailed routing
started at 17:55 UTC on fourteen threads: 54,764 violations after
iteration 0 (8 min 51 s; top-21: 58,566 after 15 min 54 s) and 3,348
after the fourth, at 18:36 UTC. It had not ended when this record was
last written, so top-22 has no routed figure, no ECO round and no
sign-off yet.
