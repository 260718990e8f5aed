Tile ECO
========

The first route of the tile (``MULTS`` = 4, *Tile route*)
ended with a router-clean layout and a few timing and electrical misses.
We wrote an ECO stage that mends such misses on the routed database,
developed it on a copy of that layout, and then ran a second version of it
on the ``MULTS`` = 5 route (run tile-r3).

The stage is ``make tile-eco`` (``flow/flow.mk``), which copies
``6_final.odb`` and ``6_final.sdc`` of a routed variant into a new
variant (``eco``) and runs ``flow/scripts/eco.tcl`` there on four threads.
The flow's own ``do-6_report`` and ``do-gds`` then write ``6_final.odb``,
the final report and ``6_final.gds`` of that variant. The script removes
the fillers and then:

* clones any clock buffer over the fanout limit and shares its sinks
  among the copies by position,
* estimates every net from placement and reads the extracted parasitics
  of each corner over the estimates,
* gives every output port that no buffer drives a buffer of its own,
* runs a repair pass, legalizes the new and resized cells with every other
  cell locked, estimates the changed nets again, runs a second repair pass
  and legalizes again,
* removes the wires of every net with a new, moved or resized pin, and
  routes those nets again (global route incremental, then detailed route),
* repairs antennas, with another detailed route for each round, and fills.

A repair pass is ``repair_design`` (10% slew and capacitance margin), a
buffer right beside any pin still over its slew or capacitance limit, new
buffers on nets of more than four loads sized up to ``sg13g2_buf_4``,
``repair_timing`` for setup (0.02 ns margin) and then for hold (0.05 ns),
and a delay cell at any hold endpoint still failing. When
``ECO_SETUP_BUFFER_SLEW`` is given, setup repair is followed by a buffer
at the slowest driver of each path still under the setup margin.

First version, on the first route
---------------------------------

The first version read only the extracted parasitics, ran one repair pass
without the port buffers and the size floor, and buffered only drivers.
It ran on three threads.

Parasitics
~~~~~~~~~~

The ECO extracts the routed tile with the platform's rules and the LEF's
via resistance, and scales the capacitance to 1.12 at the slow corner and
0.88 at the fast one. Apart from the date line, the two files equal the
SPEF that sign-off wrote for the same layout, so the ECO starts from
sign-off's figures::

    eco routed   slow  max worst   0.169 ns, 0 endpoints below 0
    eco routed   slow  min worst   0.059 ns, 0 endpoints below 0
    eco routed   fast  max worst   3.900 ns, 0 endpoints below 0
    eco routed   fast  min worst  -0.057 ns, 10 endpoints below 0
    eco routed   slew 4, capacitance 3, fanout 7

Sign-off had read -0.057 ns on 10 endpoints, 4 slew and 3 capacitance
misses. Nets that the ECO changes lose their extracted parasitics, and the
resizer times them with a wire-load estimate (EST-0027) until the final
report extracts the layout again.

Repairs
~~~~~~~

The clock tree's root buffer on the MBIST clock gate's branch
(``clkbuf_0__34733_``) drove 16 tree buffers against a limit of 8.
``repair_design`` leaves clock nets alone, so the ECO adds a copy of the
buffer beside it on the same input and moves one half of the sinks, split
by position, to the copy.

``repair_design`` mended the slew misses on the bank inputs and the data
fanout misses (15 buffers in 19 nets), but left two capacitance misses on
bank 3 outputs (``A_DOUT[30]``, ``B_DOUT[1]``). Its own wire estimate of
those nets stays under the limit while the routed wire does not. A
``sg13g2_buf_4`` right at each of those pins now drives the routed wire.

Hold repair at a 0.05 ns margin found 128 endpoints and inserted 125
buffers. None was left for the delay-cell step::

    [INFO RSZ-0046] Found 128 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 125 hold buffers.
    eco repaired fast  min worst   0.050 ns, 0 endpoints below 0

Legalization moved the 143 new and resized cells (at most 49 um), and 285
nets lost their wires.

Routing
~~~~~~~

The detailed route of the changed nets redoes pin access for the whole
tile (about 10 minutes on three threads) and sweeps the whole tile in its
first iterations, so it costs nearly as much as a fresh route::

    [INFO DRT-0199]   Number of violations = 921.
    [INFO DRT-0199]   Number of violations = 601.
    ...
    [INFO DRT-0199]   Number of violations = 0.

After the route one antenna violation was left on one net. Each round
puts in one diode and routes again, and the violation was still counted
after the first and the second diode, so the run went into its third and
last round. Each round costs another 18 to 25 minutes, mostly pin access
and the first sweep. A first version of the loop tested the return value
of ``repair_antennas``, which was true with no violation left, so it
routed once more for nothing. The loop now runs only while
``check_antennas`` counts a violation.

Results
~~~~~~~

The whole target took 86 minutes 51 seconds on three threads: about 2
minutes of repairs, three detailed routes of 35, 18 and 25 minutes, and 6
minutes of final report and GDS. Figures from the flow's final report
(``6_report``, one extracted SPEF for both corners):

.. list-table::
   :header-rows: 1

   * - figure
     - routed tile
     - after the ECO
   * - setup WNS, TNS (ns)
     - +0.289, 0
     - -0.026, -0.044 (2 endpoints)
   * - hold WNS, TNS (ns)
     - -0.053, -0.098 (5 endpoints, fast)
     - +0.045, 0
   * - slew violations
     - 2
     - 11
   * - capacitance violations
     - 1
     - 0
   * - fanout violations
     - 7
     - 1
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - standard cells
     - 39,207
     - 39,351

Hold, capacitance and the clock fanout are mended, but the ECO broke
setup and slew elsewhere. The fanout repair split ``place13615`` with an
``sg13g2_buf_1`` (``fanout15296``) that drives 8 clock-gate test enables
at a slew of 1.46 ns, so the ``test_mode`` path to clock gate ``_69978_``
misses by 0.03 ns::

    8    0.23    1.46    1.35    9.24 ^ fanout15296/X (sg13g2_buf_1)
                                  -0.03   slack (VIOLATED)

The new slew misses are at the fast corner's 0.38 ns limit on bank 0
``A_BIST_BM[0]`` to ``[6]`` and bank 2 ``A_DIN[0]`` to ``[3]``, and
``fanout15293`` drives 9 pins. The resizer sized every new cell with no
wire on its new nets (EST-0027), because only the extracted nets carry
parasitics in the session. The next step is a second ``repair_design``
and setup pass on placement estimates after the first legalization,
before the nets lose their wires.

Not checked
~~~~~~~~~~~

* Sign-off was not run on the result. The before figures of sign-off are
  in *Tile route*.
* The fallback for DRT-1231 (every signal net routed again along its
  guides) did not trigger here and is untested.
* This layout belongs to the ``MULTS`` = 4 netlist.

Second version
--------------

The first version sized every new buffer for a net with no wire, because
only the extracted nets carried parasitics in the session (EST-0027). We
changed the script as follows.

* Every net is estimated from placement first, with the wire capacitance
  scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off
  extracts them, and the SPEF is read over the estimates. The resizer
  then estimates each net that it changes.
* Legalization moves cells without telling the estimator. A buffer moved
  by 400 um kept the 0.18 pF of its old place until its net was estimated
  again (0.22 pF). After each legalization the changed nets are therefore
  estimated again (``est::estimate_parasitic_net``), and a second repair
  pass runs on those figures before the nets lose their wires.
* The clock clones are made before the first estimate, because an odb
  edit under placement estimates stops the next ``repair_design`` with
  ``EST-0104 inconsistent parasitics state``.
* A load pin left over its limit gets a buffer beside it, as a driver
  did before. The first version skipped loads, which left bank 2
  ``A_DIN[0]`` to ``[3]`` of tile-r3 at 0.47 ns against 0.38.
* A new buffer on a net of more than four loads is at least
  ``sg13g2_buf_4``. On the copy of the first route (repairs only, not
  routed) this sized up five buffers, and every eight-load fanout buffer
  came out as ``sg13g2_buf_4``.
* An output port that no buffer drives gets one. The scan chains are
  stitched after the flow has buffered the ports, so the four ``scan_out``
  leave straight from a flop, which sign-off's ``port_buffers`` fails.
* The setup margin is 0.02 ns, and the target pins four threads.

Run on tile-r3
--------------

We ran the second version on the routed ``MULTS`` = 5 tile with
sign-off's parasitics. The three antenna rounds were switched off for
this run to keep it inside its time slot::

    make tile-eco ECO_SPEF_DIR=build/signoff/ifp_tile/parasitics ECO_ANTENNA_ROUNDS=0

The ECO read the same setup figure as sign-off at the start. The first
pass left two slew misses of its own (bank 1 ``B_REN`` and ``A_WEN``),
which the second pass mended with load buffers::

    eco start      slow  max worst  -0.456 ns, 7 endpoints below 0
    eco start      fast  min worst   0.019 ns, 0 endpoints below 0
    eco start      slew 13, capacitance 7, fanout 3
    eco first      slow  max worst   0.038 ns, 0 endpoints below 0
    eco first      slew 2, capacitance 0, fanout 0
    eco second     slow  max worst   0.023 ns, 0 endpoints below 0
    eco second     fast  min worst   0.052 ns, 0 endpoints below 0
    eco second     slew 0, capacitance 0, fanout 0
    eco: 122 nets to route again

The first pass inserted 29 buffers in 34 nets, four load buffers at bank
2 ``A_DIN[0]`` to ``[3]``, two driver buffers at bank 3 ``A_DOUT[23]``
and ``[24]``, four port buffers and 8 hold buffers, and setup repair
resized 5 cells and added 2 buffers. The detailed route went from 807
violations to none in five iterations and left two antenna violations,
which no round repaired.

The whole target took 30 minutes 13 seconds on four threads: 3 minutes
of repairs, 7 minutes of pin access, 15 minutes of detailed routing, and
4.5 minutes of final report and GDS. We then ran sign-off on the
``eco`` variant with a copy of ``signoff/ifp_tile.toml`` whose
``[files]`` name the variant's ``6_final.odb`` and ``6_final.gds``::

    signoff run build/eco_signoff/ifp_tile.toml -j 4 --out build/signoff/ifp_tile.eco \
      --only parasitics,slack,electrical,routing,antenna

Sign-off figures in mode ``func`` (mode ``shift`` gives the same
electrical misses and passes its timing in both runs):

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r3
     - after the ECO
   * - setup WNS at slow (ns), endpoints, TNS
     - -0.456, 7, -1.498
     - -0.008, 2, -0.013
   * - hold WNS at slow, typical, fast (ns)
     - 0.121, 0.092, 0.019
     - 0.122, 0.099, 0.053
   * - slew, pins over at slow, typical, fast
     - 9, 7, 4
     - 0, 0, 0
   * - capacitance, pins over at slow, typical, fast
     - 7, 6, 2
     - 0, 0, 0
   * - ``port_buffers``
     - 4 ports
     - 0
   * - routing (rules, shorts, opens)
     - pass
     - pass
   * - antenna
     - pass
     - fail, 2 nets
   * - standard cells, fill left out (flow's report)
     - 39,464
     - 39,515

The worst slew and capacitance after the ECO are 0.549 ns on bank 2
``B_BIST_ADDR[7]`` at slow (limit 0.5952) and 62.05 fF on bank 0
``A_DOUT[3]`` (limit 64). The flow's own final report, with one nominal
SPEF for both corners, reads WNS -0.09 before and 0.00 after, which is
0.37 ns kinder at slow than sign-off's figure before the ECO.

What still fails
~~~~~~~~~~~~~~~~

* Setup at slow misses by 0.008 ns on two endpoints of the multiplier
  (``u_mult.g_lane[2].operand_y[7]`` to ``partial_low[23]``). The ECO
  read +0.023 ns on placement estimates of the rerouted nets, and the
  routed wires cost 0.03 ns. A setup margin of about 0.05 ns should cover
  that.
* The ECO made the antenna check worse. Two rerouted nets break the
  Metal3 ratio: ``net14815`` at ``place12688/A`` (214.5) and ``net14813``
  at ``_71939_/SCE`` (315.8), against 200. The stage's own antenna rounds
  (three, each a further detailed route of 18 to 25 minutes on the first
  route) were off for this run.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

The ECO variant is the tile's final layout, so sign-off's ``[files]`` name
it, and ``signoff run signoff/ifp_tile.toml -j 5 --record`` ran every check
on it (52 minutes, next to the top's detailed route). 25 checks passed,
among them drc (the banks one halo apart leave no marker), lvs, equiv,
gatesim on both netlists, mutants, coverage, electrical, clocks, grid, ir
and power. Three failed, each listed in signoff/pending::

    fail setup/func/slow_1p08V_125C: -0.007564 ns (at least 0), u_mult.g_lane[2].operand_y[7]$_DFFE_PP_/Q to u_mult.g_lane[2].partial_low[23]$_DFFE_PP_/D; 2 of 9979 endpoints miss, by 0.01252 ns in all
    fail nets: 2 nets break an antenna rule: net14815 on Metal3 at place12688/A (ratio 214.50, at most 200.00), net14813 on Metal3 at _71939_/SCE (ratio 315.78, at most 200.00)
    fail registers: 135 of 4657 registers' next states differ from the RTL
    fail macros: 256 of 1248 macro inputs differ from the RTL

Mapping register arrays word by word took the ``rtl`` check from 235
differing registers on tile-r2 to 135. The others hang on 106 RTL registers
that synthesis merged or renamed (``u_ctrl.request_unit`` and
``issue_unit``, ``bist_write_data``, ``u_addr.write_word``) and that the
check pairs with none. The final netlist is proved equal to the synthesized
one, and every bench run passes on both, so we read this as a naming fault
that is not resolved yet.

Not checked
~~~~~~~~~~~

* The fallback for DRT-1231 did not trigger here either.
* ``make tile-eco`` rebuilds with three antenna rounds, as configured,
  where this run had none, so a rebuild will differ from this layout in
  the antenna repair.

Second round on the final tile
------------------------------

The whole sign-off run on the ``eco`` variant left two misses in the
layout: setup at the slow corner (-0.0076 ns on two endpoints) and two
antenna nets. We ran the stage again with that variant as its source and
sign-off's parasitics of it, into a new variant ``eco2``. The antenna
rounds kept their configured three::

    make tile-eco ECO_SOURCE_VARIANT=eco ECO_VARIANT=eco2 ECO_SPEF_DIR=build/signoff/ifp_tile/parasitics \
      ECO_SETUP_MARGIN=0.07 ECO_SETUP_BUFFER_SLEW=0.6

Setup margin
~~~~~~~~~~~~

In the first round the ECO ended its repairs at +0.023 ns, with the 122
rerouted nets timed on placement estimates, and sign-off read -0.008 ns
on the routed result. The routed wires therefore cost about 0.03 ns more
than their estimates. Where the ECO reads sign-off's SPEF it agrees with
sign-off, and this round started from exactly sign-off's figures::

    eco start      slow  max worst  -0.008 ns, 2 endpoints below 0
    eco start      fast  min worst   0.053 ns, 0 endpoints below 0

A margin of 0.07 ns should leave about +0.04 ns at sign-off. Only the
worst endpoint lies in the multiplier. The second is
``u_butterfly.slot_data[0][96]`` (-0.005 ns, from ``u_ctrl.pass_class[2]``).

Script changes
~~~~~~~~~~~~~~

Setup repair at the new margin found three endpoints but could not insert
a buffer, because every rebuffering move failed on the routed nets. It
resized four cells, swapped pins on three and stopped at +0.028 ns on
``partial_low[23]``::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _38419_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver place9528/X
    [WARNING RSZ-0062] Unable to repair all setup violations.

The last stage of that path is an ``sg13g2_xor2_1`` that drives its flop
290 um away. The kit has no stronger XOR, and the slow edge also lengthens
the flop's setup time::

     1    0.0853    1.1138    0.9015   10.2734 ^ _60638_/X (sg13g2_xor2_1)
                    1.1141    0.0179   10.2913 ^ u_mult.g_lane[2].partial_low[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                             -0.5829   10.2837   library setup time

We changed ``flow/scripts/eco.tcl`` in two places.

* When ``ECO_SETUP_BUFFER_SLEW`` is given, a new step follows setup
  repair in each pass. On the worst path of every endpoint still under
  the setup margin, the driver with the slowest transition above that
  limit gets an ``sg13g2_buf_4`` at its pin. Both nets of the buffer are
  estimated at once, because ``insert_buffer`` leaves the load side
  without a wire. With a limit of 0.6 ns it found only ``_60638_``
  (1.114 ns). Without the setting the step does not run, so the stage
  from ``base`` to ``eco`` is unchanged.
* ``repair_design`` in the second pass stopped a trial of the repairs on
  a copy of the layout::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9482/X' and net 'net9482' at grid (1062000, 493200): found route to 1 pins, expected 8

  The global route of that net, loaded from the source database, reaches
  only one of its eight pins. The script now reports the error and goes
  on, and the pin buffers that follow still take every net over its
  limit. The second pass found none. The first round never met this
  error, so it runs as before.

Run
~~~

::

    eco: driver _60638_/X (transition 1.114 ns) gets a buffer at its pin
    eco first      slow  max worst   0.154 ns, 0 endpoints below 0
    eco: repair_design stopped (RSZ-0074)
    eco second     slow  max worst   0.154 ns, 0 endpoints below 0
    eco second     fast  min worst   0.053 ns, 0 endpoints below 0
    eco second     slew 0, capacitance 0, fanout 0
    eco: 19 nets to route again

The buffer took ``partial_low[23]`` to +0.88 ns on estimates, and the
worst endpoint is now ``slot_data[0][96]``, which setup repair had
resized. Hold repair found nothing to do.

The detailed route went from 325 violations to none in four iterations
and left sign-off's two antenna nets. The first antenna round put in two
diodes and routed again (27 violations to none), after which no antenna
violation was left, so the other two rounds did not run::

    [INFO GRT-0015] Inserted 2 diodes.
    [INFO ANT-0002] Found 0 net violations.

The whole target took 48 minutes 25 seconds on four threads: about 3
minutes of loading and repairs, 23 minutes for the first route (7.5 of
them pin access), 18.5 minutes for the antenna round (7 of them pin
access) and 4 minutes of final report and GDS.

The flow's final report (one nominal SPEF) reads setup +0.337 ns and hold
+0.054 ns, and one fanout violation. ``fanout14817`` drives seven
clock-gate test enables and two diodes on ``net14813``, 9 against 8.
Sign-off's fanout report does not list it (its largest fanout is 8, on
``_35975_/Y``), and its electrical check passes.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

We ran every check on ``eco2`` with a copy of ``signoff/ifp_tile.toml``
whose ``[files]`` name that variant, in 49 minutes 38 seconds on four
threads::

    signoff run build/eco2_signoff/ifp_tile.toml -j 4 --out build/signoff/ifp_tile.eco2

A quicker run of ``parasitics``, ``slack``, ``electrical`` and ``antenna``
alone had read the same setup and hold figures. Sign-off figures, mode
``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco``
     - ``eco2``
   * - setup WNS at slow (ns), endpoints, TNS
     - -0.0076, 2, -0.0125
     - +0.148, 0, 0
   * - hold WNS at slow, typical, fast (ns)
     - 0.1217, 0.0987, 0.0534
     - 0.1220, 0.0989, 0.0532
   * - antenna
     - fail, 2 nets
     - pass
   * - electrical, routing, drc, lvs
     - pass
     - pass
   * - clock skew, port skew (ns)
     - 0.399, 0.201
     - 0.398, 0.199
   * - power (mW)
     - 78.33
     - 78.33
   * - placed cells, cell area (um2)
     - 39,515, 673,010
     - 39,518, 673,052
   * - utilization (``scripts/check_outline.py``)
     - 53.8%
     - 53.8%

Every check that passed on ``eco`` passes on ``eco2``. Hold at the fast
corner is 0.2 ps lower, and the other figures that got worse (setup in
mode ``shift``, clock slew, power) moved by less than 0.2 ps or 0.001 mW.
The run ends in SIGNOFF FAIL for reasons outside the layout:

* ``slack`` and ``antenna`` fail only on their rows in signoff/pending,
  under which nothing fails any more::

      fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ifp_tile:slack:setup/func/slow_1p08V_125C: remove the row
      fail pending/nets: nothing fails under the pending row ifp_tile:antenna:nets: remove the row

* ``record`` fails on the bench's inverse-transform window, which moved
  from 386,507 to 408,769 ns (start) and from 404,183 to 426,445 ns
  (end). The recorded figures came from the whole run on ``eco``, and the
  RTL and testbench changed after it (the top's register answers, the
  tile controller's issue delay and a new bench run). The window comes
  from the RTL simulation, so the layout plays no part in it.
* ``rtl`` stays open under its pending row, at 113 of 4,662 registers
  (135 of 4,657 before). The tile's netlist was synthesized before the
  freeze and still has ``u_ctrl.issue_delay``, which the frozen RTL no
  longer has, so those registers find no partner either. ``equiv`` passes.

Not checked
~~~~~~~~~~~

* A rebuild from a clean checkout runs this round with the ECO's own
  extraction in place of sign-off's SPEF. That was not run.
* The fallback for DRT-1231 did not trigger.
* The top was not built again with the views of ``eco2``.
