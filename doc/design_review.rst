Design review
=============

The plan of the array was reviewed twice before design work, each time by
readers who had no part in it and who were given only the requirements and
the plan. The outline change after the first full pass and the registered
crossings were reviewed the same way before they were built. They worked concrete cases through it and reported faults that
they could show. The table keeps the result: the failing case, its
severity, the fix taken into the specification (or the reason for none)
and the test or run that covers it. Bench runs are named as in the
testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the coefficient pair centred and both corner-turn SRAMs east of
       it, the south SRAM row ends at x = 3,930 um on a 3,550 um die.
     - serious
     - Row order corner turn 0, twiddles, reference, corner turn 1, about
       2,940 um, coefficient pair at the centre.
     - Floorplan check script at the top's placement, and sign-off
       ``macros``.
   * - 2
     - With loads on port B only a tile takes at most 1.33 samples a cycle
       during a transform, and a line-by-line output through a 32-bit
       unload port averages half rate, so the peak workload cannot run.
     - serious
     - Load and unload use free slots on either bank port. The corner turn
       fills from all four tiles on both ports and drains on both. The
       output stream is the corner-turned group.
     - Bench run ``workload``: both streams at one beat a cycle through the
       inverse-transform window, asserted.
   * - 3
     - A shifted 1 in the clamp-enable flop forces the tile ``scan_out``
       pins, and the tile-reset flop clears tile flops during shift, which
       breaks the 16 tile chains.
     - serious
     - In test mode the power sequencer holds the clamps open and the tile
       reset released.
     - Scan shift simulation through all 20 chains on the final netlists
       (first full pass).
   * - 4
     - Nine real multiplies spread over two or three cycles do not fit an
       11-cycle loop with the stages first planned (12 or 13 cycles).
     - serious
     - The read crossbar is merged with the block shift and the first adder
       level, and the second adder level with the pre-add, which frees two
       cycles for the spread.
     - Bit-exact results of every step in the bench runs, the cycle figure
       of ``workload``, and placed timing of the merged stages at the slow
       corner. The bench cannot see the bank ports, so the read-to-write
       spacing is asserted in the tile's unit testbench.
   * - 5
     - At ``MULTS`` = 4 a group takes about 6,650 cycles against 5,900,
       because unit twiddles are multiplied and the reference multiply is a
       pass of its own.
     - serious
     - Unit-twiddle products are skipped and the reference multiply is
       folded into the last forward stage.
     - Locked goal on ``bench_range_cycles``; workload at ``MULTS`` = 4 and
       8 in the tile's unit testbench, outside sign-off.
   * - 6
     - Power-down loses a group in flight, or never acknowledges while a
       partial group waits for lines that will not come.
     - serious
     - Drain by groups: every fully loaded group is run and unloaded
       (the acknowledge waits on ``m_axis_tready``), a partial group is
       discarded and its size kept in ``STATUS``.
     - Bench run ``power``: ``pwr_off_req`` mid-transform and with a
       partial group, checking results, the status count and the
       acknowledge.
   * - 7
     - An asynchronous clear of the divider ends a high phase of
       ``clk_axil`` at any time, below the flops' minimum pulse width.
     - serious
     - The divider stops low, under a synchronous reset, while the core is
       in reset (refined by case 4 of the second review).
     - Bench run ``resets``: ``rst_n`` alone at random phases with an
       assertion on the high and low time of ``axil_aclk``.
   * - 8
     - Kernel-table writes are accepted while the tiles are off or in reset,
       and the tiles come back with empty tables and no error.
     - serious
     - From the start of the drain until the clamps open, kernel-table and
       tile MBIST writes end with SLVERR and change nothing.
     - Bench run ``kernel``: writes while off expect SLVERR, then rewrite
       and check an interpolation.
   * - 9
     - Scan capture is timed in no mode, so hold on the ``clk_axil`` to
       ``clk`` paths with the test bypass is never checked.
     - minor
     - The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en``
       free, so it times shift and capture at 40 ns.
     - Sign-off timing in ``shift`` at both corners.
   * - 10
     - The ``clk_axil`` registers sit behind the divider's clock-to-output
       and gate (at least 1.1 ns), which breaks the 0.7 ns skew limit.
     - serious
     - The divider flop is clocked about one leaf level early from the
       trunk; its clock pin is the one sink left out of the skew figure.
     - Flat insertion and skew script at every corner (first full pass).
   * - 11
     - The top cannot lay TopMetal1 over the tiles, whose TopMetal1 straps
       are their pins, so the planned IR split does not hold for the south
       tiles.
     - serious
     - TopMetal2 alone over the tiles; the split is 0.5% in the tile and
       1.1% in the top, and the taps follow a first drop estimate.
     - Sign-off ``ir`` at both levels with five ``power.sources`` a rail
       (first full pass).
   * - 12
     - Sign-off's utilization counts the macros, so a tile at 52% of its
       free area reads about 73%.
     - minor
     - The project's floorplan check measures standard-cell area over the
       core less macros and halos.
     - Floorplan check script in CI, and its figure in the README.
   * - 13
     - Only a figure named ``cycles`` was thought to be read from the
       bench.
     - minor
     - None needed: ``FIGURE range_cycles N`` becomes
       ``bench_range_cycles``, the name of the locked goal.
     - Goal check of the first whole sign-off run, which fails if the
       figure is missing; ``workload`` prints it.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - The plan gave no reset state for the power sequencer. A core reset
       while the array is off (or a boot with VDD_ARRAY down) would open
       the clamps onto unpowered tile outputs and start a drain on unknown
       signals.
     - serious
     - The power sequencer resets to the off state (clamps closed, tiles in
       reset, clock gated, ``pwr_off_ack`` high) and leaves it only when
       ``pwr_off_req`` is 0.
     - Bench run ``power``: ``rst_n`` pulsed while off, the acknowledge
       stays high and no stream moves.
   * - 15
     - With line-by-line input, a load into a tile whose buffer still holds
       1,024 results can only follow the unload at half a sample a cycle,
       so a group needs about 3,584 stream cycles instead of 2,048 and the
       peak workload cannot be reached.
     - serious
     - The input stream interleaves the four lines beat by beat, so every
       tile loads at the rate at which it unloads. ``tlast`` now ends a
       group and the drain stops the input at once.
     - Bench run ``workload``: both streams at one beat a cycle, asserted.
   * - 16
     - After power-up the input stream restarts before software has
       rewritten the kernel tables, so a group can be interpolated with
       cleared coefficients and leave as valid data.
     - serious
     - ``s_axis_tready`` stays 0 until software sets ``CTRL.RUN``, which
       resets to 0 and is cleared when a drain starts.
     - Bench run ``power``: ``tready`` stays 0 after power-up until
       ``RUN`` is set.
   * - 17
     - The core reset, asserted asynchronously, also cleared the divider
       synchronously, so ``rst_n`` could fall inside the divider flop's
       setup window and leave a short or late pulse on ``clk_axil``.
     - serious
     - Both edges of ``rst_n`` are synchronized by flops without an
       asynchronous clear. The divider stops low before the core reset is
       asserted and restarts after it is released.
     - Bench run ``resets`` (pulse width of ``axil_aclk``), and sign-off
       ``crossings`` on the final netlist (first full pass).
   * - 18
     - An adder-only stage at one butterfly a cycle takes all eight bank
       slots of a tile for 256 cycles, which stops both streams during the
       inverse transform.
     - serious
     - Adder-only stages issue two butterflies in three cycles (384
       cycles). A group takes about 4,100 cycles at ``MULTS`` = 6 and
       5,900 at 4.
     - Bench run ``workload``: one beat a cycle on both streams through the
       inverse window, and the cycle figure.

Review of the outline change
----------------------------

After the first full pass the outline was derived again from the measured
areas (*Image-formation array: specification*, Floorplan). One reader who
had no part in the change read the requirements, the changed plan and the
first pass's results, and worked a tile of about 1,780 by 1,110 um and a
die of about 4.0 by 2.67 mm through the budgets. Nothing was run for the
review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Clamps beside the east tiles' pins still pull their readers east.
       In the first pass this gave placement at -1.90 ns (TNS -526 ns) and
       an overflow of 271 in the channel between the tile rows, and the
       narrower east strip leaves less room for the pulled logic.
     - serious
     - Every clamped tile output is registered beside its clamp, and the
       placement script fixes the clamp and its register beside the tile
       pin. ``cmd_done``, ``ld_full``, ``mbist_done`` and ``mbist_fail`` get
       one strip register each, one more cycle on the done path.
     - Placement and trial global route of the top on the new outline,
       sign-off timing, and the clamp script on the final netlist.
   * - 20
     - The VDD_ARRAY drop at the south tiles exceeds the top's share. They
       are fed only through the side strips' TopMetal1 and the column
       channel, and at about 200 um a strip carries about 5 strap groups
       against 13, so the drop at ``u_tile3`` scales from 0.84% to about
       1.3 to 1.4% against 1.1%.
     - serious
     - The VDD_ARRAY and VSS straps in the strips are 11 um wide against
       6 um for VDD_AON, the tile's TopMetal1 straps are 6 um wide, and the
       drop is shared as 0.3% in the tile and 1.3% in the top.
     - Sign-off ``ir`` on all three rails of the routed top on the new
       outline. Sign-off's ``ir`` needs a routed database (its extraction
       found no routed net on the placed top), so the drop is judged from
       the first routed top.
   * - 21
     - The die's TopMetal1 density falls to about 21.5% against the kit's
       25%, because the tiles (8.7% TopMetal1) cover 74% of the die instead
       of 63%.
     - minor
     - The array is a block, and density is judged after chip fill. The
       tile's TopMetal1 straps are widened to 6 um (23.8% in the tile) and
       the integration notes give the block's density by layer.
     - Density by layer from the final GDS in the integration notes.

Review of the registered crossings
----------------------------------

The top of the third pass missed setup on wires that crossed the die with
logic on them. A change that registers every crossing was written up
before any RTL, and one reader who had no part in it read it against the
specification, the interface notes and the RTL. One finding (22) was
checked by a simulation of the added latencies on a copy of the RTL, the
others by reading. Only part of the change was built: the commands, the
configuration copies, the strip registers after the clamps, the regional
core resets and the input distribution.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - Registering the corner turn's half switch (the drained half's flags,
       their clear and the drain start in different strips) leaves
       two-cycle output gaps about every 514 cycles at the peak: 8 gap
       cycles in the burst against 4, and 8 or 9 stall cycles a group.
     - serious
     - The corner turn keeps its map, fill and drain in this change. Its
       crossings keep their logic and stay an open item.
     - Bench run ``workload`` on the changed RTL (no stall in a group).
   * - 23
     - With both halves of a pair in one SRAM behind one port, the
       existing arbiter grants two tiles at once and loses a sample.
     - serious
     - Not built (the map is unchanged).
     - None needed in this change.
   * - 24
     - A STEPk write in the cycle before a step issues the old op and ref
       with the new base, because only op and ref were to be copied.
     - serious
     - Every field of STEPk is copied on ``clk`` and sampled at the same
       edge.
     - Proof ``config_copy`` (a ``clk`` copy equals its ``clk_axil``
       register at every ``clk_axil`` edge) and the unit bench's
       ``config_copy`` assertion on every field, each with a negative run.
   * - 25
     - Per-tile copies of the clamp enable leave the UPF and two scripts
       naming one isolation signal.
     - serious
     - Not built: the clamp enable, tile reset and clock enable keep one
       register each.
     - None needed in this change.
   * - 26
     - Tile 2's unregistered ``coef_req`` to a request register at the
       coefficient pair needs more than the tile's 2.6 ns output budget.
     - serious
     - Not built: tile 0 still paces the broadcast through today's
       request register.
     - Unit bench ``broadcast``: exactly five cycles at every tile.
   * - 27
     - The drain's idle path has no spare cycle for another register.
     - minor
     - No register is added to the idle path in this change.
     - Bench runs ``power`` and ``workload``.
   * - 28
     - Software cannot see when LINE_LEN may change.
     - minor
     - The interface notes give the rule in visible terms (array off, or
       ``CTRL.RUN`` at 0 and every group counted).
     - Unit bench ``line_len`` with a negative mid-group write.
   * - 29
     - The reset values of per-tile power copies were not given.
     - minor
     - Not built.
     - None needed in this change.
   * - 30
     - A kernel-table write can be answered one cycle before the tile
       applies it, which the master cannot observe.
     - minor
     - Left as it is. The master samples the response one ``axil_aclk``
       edge later, after the write.
     - Not covered by a test.
   * - 31
     - Three statements of the write-up were wrong (early swap and
       ``io_loaded``, a bubble after a stall, today's fill order).
     - minor
     - Corrected before the specification was changed.
     - Reading of the documents.
   * - 32
     - Fixing both ends of every crossing makes 2.5 mm logic paths inside
       a region.
     - minor
     - Only the registers at the ends of west-east wires, the clamps and
       their readers are fixed. Queue bodies are left to the placer.
     - Placement of top-8.
   * - 33
     - The top's chains grow with the new registers.
     - minor
     - The chain plan follows the flop count (*Image-formation array:
       specification*, Power, clamps and test).
     - ``tests/scan`` trace of the final top.
