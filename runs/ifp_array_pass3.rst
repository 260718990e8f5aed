Top, third pass
===============

The top was built again with ``make array-tile-abstract array-gds`` on the
views of tile-r4 (run top-6). It carries four changes that the second pass
called for:

* The window answers' hold check at the rising edge that ``clk`` and
  ``clk_axil`` share is cut in the functional modes (constraints, section
  WINDOW ANSWERS). ``tests/formal/axil_answers.sby`` proves by k-induction
  that the answers never change at a rising edge of ``clk_axil``.
* The test clock mux takes the divider's balanced clock net behind two
  delay cells (0.592 ns at the slow corner, the divider's clock-to-output
  and buffer) in place of a region tap.
* ``mbist_start`` reaches each tile through a register of its own beside
  the tile's pins (*RTL freeze* in the README).
* The antenna round after global routing runs in
  ``array_post_global_route.tcl``, jumpers first, and a stopped diode
  round is legalized with the top's reach.

Trial placements
----------------

We judged the first two changes on trial builds with the views of the
placed tile, in a work area of their own, up to the tree. With the tree of
the first trial, no top endpoint missed hold in ``shift`` at either corner
(placement parasitics, one corner a session), where the second pass had
missed by 0.93 ns at sign-off. Tile pins missed there, against the placed
tile's planned 2 ns insertion, which the routed tile's views replace.

The trials also placed each tile output's clamp beside its pin, as the
floorplan has it. That split the logic that reads the east tiles' outputs
across the die. The first placement of this pass ended at -1.90 ns with a
TNS of -526 ns (-0.99 and -169 without it), and a trial global route
overflowed by 271, nearly all in the channel between the tile rows. The
change was taken out, so the nets from the east tiles' outputs to their
clamps still run unbuffered across the die.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 16,646 cells
     - 
   * - placement
     - -0.99 ns, TNS -169 ns, ideal clocks
     - 10 min (global placement)
   * - tree
     - balance target 4.779 ns at slow, 383 delay cells in four rounds;
       after repair -0.605 ns on ``u_tile1/scan_en`` (128 endpoints, all
       timed at the mission period only in the flow), hold met
     - 6 min 49 s
   * - global route
     - no overflow; after repair -0.222 ns on three ``scan_en``
       endpoints, hold +0.086 ns
     - 10 min 32 s
   * - antennas
     - 530 violations, 258 after 339 jumpers on 276 nets; the diode round
       stopped (DPL-0036), and its diodes were legalized (1,228 um at
       most); 39 nets left
     - 
   * - detailed route
     - eight iterations (21,890, 4,499, 4,094, 104, 51, 28, 28, 0
       violations), 5.09 m of wire; 138 nets over the antenna ratio after it
     - 28 min 52 s on eight threads
   * - final report
     - worst slack -1.38 ns, 87 setup and 228 hold endpoints, 102 slew, 14
       capacitance and 3 fanout pins (nominal RC, both corners loaded)
     - 2 min 34 s

The flow's final report is not the sign-off's. Its worst path runs from
``s_axil_aresetn`` into a clock gate's enable on ``clk_axil`` through six
hold delay cells (4.3 ns). With both corners in one session the flow gives
``clk_axil`` the slow corner's latency at the fast corner as well, so hold
repair mends misses at the AXI4-Lite ports that sign-off, one corner at a
time, does not see, and the cells it adds then cost setup.

Sign-off
--------

``signoff run signoff/ifp_array.toml -j 12 --record`` on the GDS of this
pass, with the pending rows of the first pass still in place. ``rtl`` (the
corner-turn address tie is gone), ``gatesim`` (the ``registers`` run
passes on both netlists), ``ir`` and ``levels`` (the tile's run passes
now) failed only on those stale rows, and the run ended in SIGNOFF FAIL
on them. The rows are removed. ``drc`` passes over the four tiles flat in
the die (56 minutes), and ``lvs`` passes. ``antenna``, ``slack``,
``clocks`` and ``electrical`` stay open under rows with the figures below.
The shift mode's timing passes at every corner.

.. list-table::
   :header-rows: 1

   * - check
     - top-5 (cut short)
     - top-6
   * - setup, func, slow
     - -1.345 ns, 41 endpoints
     - -0.943 ns, 103 endpoints
   * - recovery, func, slow
     - 
     - -0.066 ns, 7 endpoints
   * - hold, func, fast
     - -0.093 ns, 7 endpoints
     - -0.017 ns, 3 endpoints
   * - hold, shift
     - -0.93 ns (slow), -0.45 ns (fast)
     - met at every corner
   * - electrical
     - 9 of 28 items passed
     - 9 of 28 items passed
   * - clocks
     - 18 of 21 items passed
     - 15 of 21 items passed
   * - antenna
     - open
     - 138 nets
   * - IR drop
     - not reached
     - 0.85% VDD_ARRAY, 0.80% VSS, 0.25% VDD_AON

The worst setup path runs from ``line_len[1]`` in the west strip to
``cmd_len[3]``, the driver of the south-east tile, across the die. The
clock gate enable after ``s_axil_aresetn`` follows at -0.835 ns with its six
hold delay cells (4.35 ns). ``clocks`` fails on two clock pins at 157.67 ps
of slew at typ and on the divider flop's port skew in ``shift``. The
divider is clocked early by design, and ``scan_en`` makes it a port
register in that mode.

Own checks
----------

``make -k own-checks-final`` on sign-off's netlists and SPEFs of tile-r4 and
this top:

* reset, power and clamps pass (205 clamps);
* scan shift first failed chain 17, whose 256 compared bits came out 118
  wrong, and a copy of the bench showed the chain shifting as 1,580 flops
  against the 1,581 traced (no mismatch at that length). The divider flop
  is the chain's 691st, and the bench gives a flop that drives a clock the
  kit's model without its Q delay, so it raced the next flop. In test mode
  the test clock mux passes ``clk`` and the divider drives no clock, so the
  scan bench now keeps the Q delay for it (``CLOCK_SOURCE_MODELS=0``). All
  20 chains then pass in 212 s, and the negative run fails with 2,704 of
  11,833 bits wrong;
* flat timing: setup -0.943 ns (110 endpoints) at slow, hold -0.022 ns on 3
  endpoints into ``u_tile3`` at fast;
* flat clock tree: ``clk`` 3.92 to 4.70 ns of insertion and 0.773 ns of skew
  at slow, 0.576 ns at typ and 0.469 ns at fast; ``clk_axil`` 0.21 ns at
  slow;
* outline: tile utilization 53.7% against 52%, channels 30.08 and 39.84 um.

Not run
-------

* No ECO ran on the routed top, for antennas, electrical limits or timing.
* The negative runs of the own checks, other than the scan shift's, were not
  repeated on these netlists.

.. image:: img/ifp_array_route.png
