Top, second pass
================

The top was built again from the frozen RTL (run top-5), with the power grid
of *Top power grid*, the clock trunk of *Top clock trunk* and the views of
the final tile (tile-r3-eco2). Synthesis, floorplan and placement ran on
four threads, the tree and routing on six and eight. Figures are at the
slow corner unless a corner is named.

Synthesis and placement
-----------------------

Synthesis gave 16,631 cells, the new answer registers of the register file
among them. The first placement met every path but two after its setup
repair, with ideal clocks::

    -1.207 ns  tile_hold$_DFFE_PN1P_/Q -> u_tile1/rst_n   (16 cells)
    -0.798 ns  u_sequencer.unload_pending[1]$_DFF_PN0_/Q -> mbist_start[1]$_DFF_PN0_/D

The tree made the first one worse (-1.600 ns at ``u_tile1/rst_n``): one
register of the power sequencer drives the reset of all four tiles through
an inverter and the test-mode gate, 6.4 ns across the die against a clock
pin that the trunk reaches 2.3 ns before the top's leaves. Each tile now
gets its own copy of that cone, register included, placed beside its reset
pin before global placement (``array_drivers.tcl``). Two legalization
failures came with the new placement, and both scripts now handle them:

* A repair buffer on the wire to ``u_tile1/ld_valid``, whose pin lies where
  the two channels meet, had no route of the shapes that
  ``array_place_buffers.tcl`` tries and stayed in the column channel, which
  has no rows. Such a buffer now goes into the channel between the tile rows,
  beside its loads.
* The setup repair after placement put five buffers over the tiles, and its
  legalization had the stock reach. ``array_place_repair.tcl`` now uses
  ``array_legalize.tcl`` as the later stages do.

Placement then ended at -1.05 ns (TNS -6.05 ns) with ideal clocks, on
``mbist_start[1]`` and the scan enables, which the flow times at the
mission period.

Tree
----

The trunk script found 1,391 sinks on region taps, four SRAM taps and the
four tile clock gates, and copied 16 clock gates whose registers lie in
several regions. The balance took four rounds to a target of 4.822 ns and
added 429 delay cells. Setup repair after the tree left -1.328 ns on five
endpoints (``mbist_start[1]`` and ``[3]``), and hold repair met the 0.1 ns
margin with 1,547 buffers. The step took 8 min 14 s. Flat insertion and
skew are in *Top clock trunk* (section *On the rebuilt top*): 5.02 and 0.49
ns at slow, 3.68 and 0.69 at typ, 2.90 and 0.82 at fast.

Global route
------------

Global routing converged without overflow in 2 min 54 s (5.75 m of wire)::

    Metal2   473552   112731   23.81%   0 / 0 / 0
    Metal3   960981   250422   26.06%   0 / 0 / 0
    Metal4   800064   158691   19.83%   0 / 0 / 0
    Metal5  1078631   180606   16.74%   0 / 0 / 0

The repair that follows met setup (+0.004 ns, with global-route
parasitics). Hold repair stopped at -0.508 ns on scan enable pins of the
``clk_axil`` registers (``u_axil_regs.w_data[9]$_DFFE_PP_/SCE``), which the
flow times with ``scan_en`` free at the mission period; sign-off holds
``scan_en`` at 0 in the functional modes and judges it in the shift mode.

Antenna repair found 574 violations. With two rounds, the second round's
diodes failed legalization (``DPL-0036`` on ``ANTENNA_58`` and
``ANTENNA_42``) and the step stopped after 22 minutes without a database.
With one round, 369 jumpers on 295 nets and 439 diodes left 59
violations, which are left to an ECO on the routed top
(``MAX_REPAIR_ANTENNAS_ITER_GRT`` = 1, ``SKIP_ANTENNA_REPAIR_POST_DRT`` = 1).
The step took 21 min 41 s.

Detailed route and finishing
----------------------------

The detailed router took 49 minutes on eight threads and nine iterations
(22,117, 4,814, 4,103, 130, 15, 11, 6, 6 and 0 violations), for 5.15 m of
wire and 248,682 vias. Fill, the final report (2 min 26 s) and the GDS
merge with the final tile followed. The flow's final report, with nominal
RC and both corners loaded::

    worst slack max -1.75
    setup violation count 53
    hold violation count 72
    max slew violation count 45
    max fanout violation count 8
    max cap violation count 16

The worst path runs from ``u_axil_regs.coef_ack`` (the ``clk`` register
that now carries the window acknowledge to the register file) to
``s_axil_rdata[2]`` on ``clk_axil``. It carries two hold buffers
(``hold22110``, 0.77 ns, and ``hold24368``, 0.64 ns) that hold repair put
in for the check at the shared rising edge of ``clk`` and ``clk_axil``, and
a weak ``sg13g2_xnor2_1`` at 1.68 ns of slew. That register loads only on
a ``clk`` edge at which ``clk_axil`` falls, so it never changes at a
rising edge of ``clk_axil``, and the hold check there cannot occur. The
constraints do not say so yet.

.. image:: img/ifp_array_route.png

Sign-off, cut short
-------------------

The whole sign-off run of this top (``signoff run signoff/ifp_array.toml -j
14``) stopped with the machine before ``drc``, ``lvs``, ``ir``, ``rtl`` and
``levels`` had reported, and its report was lost with the build folder.
Before that, these passed: ``lock``, ``design``, ``size``, ``structure``,
``placement``, ``bench``, ``grid``, ``parasitics``, ``crossings``,
``corners``, ``coverage``, ``macros``, ``exceptions``, ``constrained``,
``sdc``, ``power`` and ``equiv``. ``antenna``, ``electrical`` (9 of 28
items passed) and ``clocks`` (18 of 21 passed) were open, and ``gatesim`` failed
only on the pending row for the ``registers`` run, under which nothing
failed any more. ``slack`` read:

* setup -1.345 ns on 41 endpoints in ``func`` and ``off`` at the slow
  corner, all on the answer path above;
* hold -0.093 ns on 7 endpoints at the fast corner, from ``cmd_op`` to
  ``u_tile1``;
* hold in ``shift`` of -0.93, -0.61 and -0.45 ns at the slow, typical and
  fast corners, from ``scan_en`` to the scan enables of the ``clk_axil``
  registers (``u_axil_regs.ar_full``).
