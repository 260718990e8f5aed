Top clock trunk
===============

The stock tree of the first pass (*Top route, first pass*, section *Clock
tree*) missed both clock budgets by far: 10.18 ns of insertion and 4.10 ns
of skew at the slow corner, against 5.1 and 0.7 ns. The builder drew an
H-tree over the whole die, and its centre and upper branch points fell on
the tiles and in the channel between the tile columns, where no cell can
stand. Legalization moved 182 of its cells and undid the balance, and the
``clk_axil`` registers were not balanced against ``clk`` at all.

We now lay the specification's clock plan by script
(``array_clock_trunk.tcl``, sourced at the end of ``array_pre_cts.tcl``)
and leave the builder only the nets below the taps. After the tree,
``array_clock_balance.tcl`` (sourced by ``array_post_cts.tcl``) measures
every tap and sets it back by delay cells. Every object is found by
structure: the ``clk`` port, the tile instances' ``clk`` pins, the clock
gate master (``CLOCK_GATE_CELL``), the SRAM masters (``RM_*``) and the
divider buffer (``DIVIDER_BUFFER``).

Design of the trunk
-------------------

The far tile clock pins are the latest sinks by their place. From the port
at the southwest corner to the clock pin of ``u_tile1`` the wire runs at
least 6.0 mm, and the tile's own tree adds 1.98 to 2.38 ns at the slow
corner (its view), so the top's part must stay near 2.6 ns. A trial chain
on the placed die gave these delays at the slow corner, with the flow's
clock wire model and the SDC's 5% derate:

.. list-table::
   :header-rows: 1

   * - chain
     - spacing (um)
     - delay (ns/mm)
   * - ``sg13g2_buf_16``
     - 400 / 600 / 1,000
     - 0.46 / 0.42 / 0.43
   * - ``sg13g2_inv_8``
     - 300
     - 0.39
   * - ``sg13g2_inv_16``
     - 300 / 450 / 600
     - 0.36 / 0.34 / 0.35

The trunk and the tile branches are therefore inverter chains with about
500 um between stages, and the rest of the clock plan uses buffers:

* Trunk: six ``sg13g2_inv_16`` from the port (9.6, 18.9) up to the logic
  band above the SRAM row (y = 344 um) and east to the branch point at the
  centre of the south strip (2,137, 344). The branch point is reached at
  1.01 ns at the slow corner.
* Tile branches: from the branch point four ``sg13g2_inv_16`` each way to
  the south corners of the side strips, 25 um outside the tile cluster
  (x = 497 and 3,777 um). Both tile clock gates of a side
  (``u_power_ctrl.g_gate[*].u_gate.u_cell``) stand there. Behind each gate
  an ``sg13g2_inv_8`` and three (south tile) or five (north tile)
  ``sg13g2_inv_16`` run up the strip's edge, and the last one drives the
  tile's 0.13 pF clock pin. The two sides are mirror images, and the south
  tiles' gates are set back after the tree to match the north ones.
* Leaf branches: nine ``sg13g2_buf_16`` each way, 490 um apart, along the
  south strip and up the middle of each side strip to the highest sink.
* Region taps: the ``clk`` sinks are binned by 500 um along the south strip
  and up each side strip, and every bin gets an ``sg13g2_buf_8`` tap for
  its registers and another for its clock gates, fed by the nearest leaf
  buffer (36 taps). The registers behind a gate come a gate and a tree later,
  so gates and registers are balanced apart. The four SRAMs get a tap each
  above their clock pins, with no tree below. Below the test clock mux the
  ``clk_axil`` registers and gates get a tap each.
* Divider flop: clocked from the nearest trunk inverter of true polarity
  (x = 1,154 um), because the ``clk_axil`` registers come about 3.5 ns
  after its clock pin: clock-to-output, divider buffer, test clock mux and
  their own tree.
* Clock gates whose registers spread over more than 1,000 um get a copy in
  each region that holds some of them (15 copies). The builder otherwise
  clones such a gate after it has read its list of nets, and the clone's
  output gets no tree: in a first trial 85 registers behind one clone came
  at 9.5 ns.

The builder then runs with ``-clk_nets`` on the 38 tap nets and the 165
nets behind the gates on them, with clusters of 8 and buffers 100 um apart.
At 300 um the roots of 39 gated trees drove 16 buffers each, above
Liberty's fanout limit of 8.

After the tree, ``array_clock_balance.tcl``:

* puts the ``axil_aclk`` port buffer back on the test clock mux output
  (it is taken off for the build, or the builder skips that net,
  ``CTS-0105``);
* cuts the built nets that drive more than 8 pins or reach their
  registers with more than 0.14 ns of slew at the slow corner, in the
  middle for fanout and at the widest gap between the loads for slew, and
  drives the second part from a copy of the buffer (13 nets in three
  rounds);
* brings every group to the latest tile's figure (the tile ``clk`` pin plus
  the mid-range of the view's ``min_clock_tree_path`` and
  ``max_clock_tree_path``) with ``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1``
  and ``sg13g2_buf_2`` cells, in front of the tap buffers, the clock gates'
  clock pins, the divider's clock pin and the south tiles' gates. A group's
  figure is the latest mid-range arrival of the registers in it or in the
  groups below it. Four rounds, each legalized and measured again.

Two traps of the flow needed care. ``repair_clock_inverters``, which ORFS
runs between the hook and the builder, cloned every trunk inverter next to
its loads and moved the first tile inverters 230 um up the strip, so the
trunk script replaces it by an empty procedure (the top has no other
clock inverter). A second ``clock_tree_synthesis`` in the same session, to
build below the builder's clones, stopped with ``CTS-0065``, and in a fresh
session without ``-dont_use_dummy_load`` it crashed in
``writeDummyLoadsToDb``, which is why the gates are copied ahead of it.

Results
-------

Flat insertion and skew from ``array_clock_report.tcl``, one corner a
session (``make -f flow/array.mk array-report-clock``, now with the
typical corner too), placement parasitics, with the SDC's 5% late derate on
the top's part and the tile views' own trees. The divider flop is left out.
The stock tree's typical figure comes from the same report on a copy of its
``4_cts.odb``.

.. list-table:: Flat insertion and skew (ns)
   :header-rows: 1

   * - corner
     - stock tree, insertion
     - stock tree, skew
     - trunk, insertion
     - trunk, skew
   * - slow, 1.08 V, 125 C
     - 10.176
     - 4.100
     - 5.043
     - 0.528
   * - typical, 1.2 V, 25 C
     - 6.786
     - 2.708
     - 3.695
     - 0.601
   * - fast, 1.32 V, -40 C
     - 4.877
     - 1.879
     - 2.911
     - 0.618
   * - limit
     - 5.1
     - 0.7
     - 5.1
     - 0.7

.. list-table:: Arrivals by group with the trunk (ns)
   :header-rows: 1

   * - group
     - pins
     - slow
     - typical
     - fast
   * - trunk at the branch point
     - 2
     - 1.01
     - 0.83
     - 0.72
   * - divider flop, left out
     - 1
     - 1.15
     - 0.87
     - 0.71
   * - tile clock gates, ``CLK``
     - 4
     - 1.57 to 1.88
     - 1.30 to 1.50
     - 1.13 to 1.27
   * - ``clk_axil`` mux output
     - 1
     - 2.25
     - 1.51
     - 1.10
   * - tile ``clk`` pins
     - 4
     - 2.54 to 2.66
     - 1.97 to 2.14
     - 1.62 to 1.83
   * - tile registers, from the views
     - 
     - 4.52 to 5.04
     - 3.27 to 3.70
     - 2.54 to 2.91
   * - SRAM clock pins
     - 12
     - 4.74 to 4.85
     - 3.24 to 3.29
     - 2.39 to 2.45
   * - top registers on ``clk``
     - 5,756
     - 4.70 to 4.95
     - 3.20 to 3.62
     - 2.34 to 2.84
   * - top registers on ``clk_axil``
     - 558
     - 4.52 to 4.87
     - 3.09 to 3.41
     - 2.29 to 2.58

From the slow corner's report::

    corner slow  tile pin u_tile1/clk     2.664 ns, tile registers  4.646 to  5.043 ns
    corner slow  tile pin u_tile2/clk     2.539 ns, tile registers  4.521 to  4.918 ns
    corner slow  earliest  4.515 ns at control_data[1]$_DFFE_PP_/CLK
    corner slow  latest    5.043 ns at u_tile1/clk + 2.37870
    corner slow  insertion  5.043 ns, skew  0.528 ns, divider flop  1.150 ns

Register clock pins reach at most 0.096 ns of slew at the typical corner
and 0.106 ns at the slow one (the stock tree: 2.47 ns at the slow corner,
77 pins above 0.15 ns), the tile clock pins 0.05 to 0.08 ns at the typical
corner, and no clock net drives more than 8 pins (the stock tree: 28 nets).

The tree step (``do-cts``: scan stitching, trunk, builder, balance and
timing repair, four threads) took 5 min 11 s, and 4 min 29 s in a second
run with the same result, against 8 min 22 s for the stock tree. In the
first: 55 s for the hook before the tree (scan stitching and trunk),
9 s for the builder, about 2 min 10 s for the balance, most of it in
legalization between its rounds, and 50 s for timing repair. The tree holds
6 trunk inverters, 8 inverters to the tile clock gates, 4 ``sg13g2_inv_8``
and 16 ``sg13g2_inv_16`` behind them, 18 leaf branch buffers, 38 region and
``clk_axil`` taps, 4 SRAM taps, 15 clock gate copies, 2,161 buffers of the
builder, 13 buffer copies from the cuts and 485 delay cells (99
``sg13g2_dlygate4sd3_1``, 67 ``sd2``, 36 ``sd1`` and 283 ``sg13g2_buf_2``).

Timing repair after the tree, both corners loaded, placement parasitics::

    [INFO RSZ-0094] Found 49 endpoints with setup violations.
           0* | ... |   -3.893 |     -167.3 |      -25.7 |     49 | clk_gate_copy_4/GATE
        final | ... |   -0.275 |     -143.4 |       -0.7 |      4 | u_tile1/scan_en
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1538 endpoints with hold violations.
        final |       0 |     687 |            0 |    +0.4% |   0.100 |   0.000 | u_stream_in.fifo[3][67]$_DFFE_PP_/SCD
    [INFO RSZ-0032] Inserted 687 hold buffers.

Hold is met with the flow's margin of 0.1 ns (the stock tree: -5.59 ns
over 6,055 endpoints, 6 buffers). Before repair the worst setup paths ran
into the enables of the clock gate copies, which stand far from their
enable logic and are clocked a tree level early. What is left, in a session
with the slow corner alone, is -0.32 ns (TNS -2.58 ns) on the data inputs of
``u_stream_in.fifo_read``, the tiles' ``scan_en`` pins and scan enables in
``u_corner_turn``.

On the rebuilt top
------------------

The figures above come from top-3's placement. The top was then placed
again from the frozen RTL with the new power grid (*Top power grid*), each
tile's reset from its own copy of the reset register (the shared one missed
setup at ``u_tile1`` by 1.6 ns after this tree), and the views of the final
tile (top-5). The same scripts gave, with placement parasitics::

    corner slow  insertion  5.021 ns, skew  0.493 ns, divider flop  1.588 ns
    corner typ   insertion  3.678 ns, skew  0.694 ns, divider flop  1.060 ns
    corner fast  insertion  2.896 ns, skew  0.819 ns, divider flop  0.764 ns

.. list-table:: Arrivals on the rebuilt top by group (ns)
   :header-rows: 1

   * - group
     - slow
     - typ
     - fast
   * - top registers on ``clk`` (5,764)
     - 4.67 to 4.88
     - 3.16 to 3.55
     - 2.32 to 2.78
   * - top registers on ``clk_axil`` (558)
     - 4.58 to 4.74
     - 2.98 to 3.15
     - 2.08 to 2.25
   * - SRAM clock pins (12)
     - 4.71 to 4.78
     - 3.20 to 3.29
     - 2.37 to 2.46
   * - tile registers, from the views
     - 4.53 to 5.02
     - up to 3.68
     - up to 2.90

The balance is measured at the slow corner only. The ``clk_axil``
registers hang behind the divider's clock-to-output and the test clock mux,
which speed up less from slow to fast than the buffer chains do, so they
are the earliest sinks at typ and fast, and the skew at fast (0.819 ns)
misses the 0.7 ns limit. Balancing every corner at once, or setting the
``clk_axil`` taps later within the slow window (0.2 ns is free there),
has not been tried.

Not checked
-----------

* The tree was not routed. All figures rest on placement parasitics and the
  platform's clock wire model, and the tiles' own trees on their views.
* Sign-off's ``clocks`` and ``timing`` checks were not run on this tree, so
  port skew against the budgets is not judged. The forwarded clock
  ``axil_aclk`` still leaves from the test clock mux output, 2.3 to 2.6 ns
  ahead of the ``clk_axil`` registers at the slow corner.
* The divider flop's clock pin comes 3.4 ns before the earliest register at
  the slow corner, more than the specification's "about one leaf level",
  because the ``clk_axil`` registers sit that far behind it. Paths out of
  it, its scan path among them, carry hold buffers for that.
* Insertion at the slow corner is set by ``u_tile1``: its clock pin at
  2.66 ns plus the view's 2.38 ns leaves 0.06 ns to the limit, and routing
  can take that. The figures carry the SDC's 5% late derate on the top's
  part, as the report has always measured them.
* The scan chains, the gate copies and the clock structure were not
  simulated or checked for equivalence.

Commands, four threads::

    make -f flow/array.mk array-place
    make -f flow/array.mk array-cts array-report-clock
