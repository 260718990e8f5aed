Tile route
==========

The placed tile (1,600 by 1,200 um, ``MULTS`` = 5, run tile-5) was taken
through scan stitching, the clock tree, global and detailed routing, fill
and GDS with six threads (run tile-r2), and sign-off was run on the result
in full. Both corners (slow 1.08 V 125 C, fast 1.32 V -40 C) are loaded in
every step, with 5% OCV derates, 0.26 ns of setup uncertainty and 50 ps of
hold uncertainty. The flow SDC leaves ``scan_en`` and ``test_mode`` free,
so shift and capture paths are repaired along with mission paths.

.. image:: img/ifp_tile_route.png

Scan chains
-----------

All 4,650 flops are scan flops on ``clk``, directly or behind one or two
clock gates, so the chains need no lockup latch, and the tile has no
synchronizer for a chain to end on. The stitch (``scan_stitch.tcl``, ahead
of the tree) cuts the flops into four bands of equal count and snakes each
chain through its band::

    Scan: 4650 flops in 4 chains
    Scan chain 0: 1162 flops, u_mbist.cursor\[3\]$_DFFE_PN0P_ to u_mult.coef_input\[45\]$_DFF_P_, 19152 um between cells
    Scan chain 1: 1163 flops, u_mult.coef_input\[38\]$_DFF_P_ to u_banks.ul_data\[10\]$_DFFE_PP_, 18260 um between cells
    Scan chain 2: 1162 flops, u_ctrl.interp_offset\[8\]$_DFF_P_ to u_kernel.write_address\[0\]$_DFF_P_, 16820 um between cells
    Scan chain 3: 1163 flops, u_kernel.g_row\[7\].row_value\[14\]$_DFFE_PN0P_ to u_kernel.g_row\[1\].row_value\[22\]$_DFFE_PN0P_, 16515 um between cells

The chains are 16% longer than the specification's "about 1,000", since
the tile has four scan ports and 4,650 flops.

Clock tree and repair
---------------------

The tree uses clusters of 8 and a buffer every 100 um. The tool builds a
macro tree for the 8 bank clock pins and the 63 clock gates, and a register
tree for the 1,415 ungated flops, then a tree below each gate, and balances
them with 119 delay buffers. The hold margin is 0.1 ns, after the tile's
first pass at ``MULTS`` = 4 missed hold by 0.057 ns at the fast corner with
0.05. The post-tree repair inserted 834 hold buffers. Latency and skew over
the register and bank clock pins, with placement parasitics
(``make tile-report-cts``)::

    corner slow   2.171 (u_ctrl.stage[2]) to 2.823 (u_kernel.g_row[6].row_value[51]), skew 0.652
                  fall edge: skew 0.695, latest u_banks.g_bank[0].u_bank.u_macro/B_CLK at 2.904
    corner fast   1.014 to 1.343, skew 0.328

The latest sinks sit behind the two clock gates in series of the kernel
rows, and the banks' clock pins come close behind. The skew takes nearly
all of the 0.7 ns that the array allows flat. On the routed tile with
extracted parasitics the spread fell to 0.562 ns at the slow corner (2.089
to 2.651 ns), and sign-off's own measure, over the registers on port paths,
reads 0.316 ns with a mean latency of 2.395 ns. A trial with the tree
builder's ``-balance_levels`` gave the same tree, since the option is now
ignored (CTS-0132).

Global and detailed route
-------------------------

Layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5 are set just before global routing. The first pass of the global
router overflowed and its extra iterations cleared it::

    Metal2          109638         62302           56.82%             0 /  0 /  0
    Metal3          203189        117562           57.86%             0 /  0 /  0
    Total           946096        314286           33.22%             0 /  0 /  0

With global-route parasitics 299 endpoints missed setup, and the repair
left -0.009 ns on 3 of them, read as -0.042 ns at the end of the step.
Antenna repair went from 54 violations to none with 70 diodes and 11
jumpers. The detailed router converged in six iterations (9,594, 1,871,
1,677, 16, then 0 violations) and one more repair round added 3 diodes.
Fill uses filler cells only.

The flow's final report, with its nominal RC, reads setup +0.232 ns and
hold +0.114 ns at the slow corner and +0.011 ns hold at the fast one, with
4 fanout and 2 capacitance violations.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - overflow
     - DRC (router)
     - antenna
     - run time
   * - tree and repair, placement parasitics
     - +0.010
     - +0.100
     -
     -
     -
     - 2 min 52 s
   * - global route and repair
     - -0.042
     -
     - 0
     -
     - 54 to 0
     - 8 min 18 s
   * - detailed route
     -
     -
     -
     - 0
     - 0
     - 39 min 55 s
   * - final report, nominal RC
     - +0.232
     - +0.011
     -
     -
     -
     - 3 min 42 s
   * - sign-off, max and min RC
     - -0.089 (3 endpoints)
     - +0.003
     -
     - 0
     - 0
     -

Sign-off
--------

``signoff run signoff/ifp_tile.toml -j 6`` (53 minutes) passed 24 checks:
design, bench, coverage (99.5% of lines, 97.9% of branches), mutants (93%),
gatesim on both netlists, size, structure, equiv, crossings, placement,
macros, grid, routing (no marker, 2,285,218 um of wire), antenna, lvs,
power (77.5 mW over the inverse-transform window), ir (0.09% against
0.5%), parasitics, corners, clocks, sdc, constrained and exceptions. It
failed five::

    fail setup/func/slow_1p08V_125C: -0.088565 ns (at least 0), u_ctrl.pass_class[2]$_DFFE_PN0P_/Q to u_butterfly.slot_data[0][194]$_SDFFCE_PN0P_/D; 3 of 9979 endpoints miss, by 0.1835 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_banks.g_bank[1].u_bank.u_macro/A_ADDR[1] 0.6066 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_banks.g_bank[0].u_bank.u_macro/A_DOUT[1] 83.87 fF (at most 64)
    fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_banks.g_bank[2].u_bank.u_macro/A_DIN[0] 0.4717 ns (at most 0.38)
    fail rule/NBL.c: 8 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (800.02, 1016.30) in ifp_tile
    fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (800.02, 1111.82) in ifp_tile
    fail registers: 235 of 4572 registers' next states differ from the RTL
    fail macros: 256 of 1248 macro inputs differ from the RTL
    error run: runs/signoff.csv has no row for ifp_tile: run once with --record, and commit it

* Setup misses by 0.089 ns at the slow corner with maximum RC, on three
  paths from the pass class into the butterfly's slot registers, which the
  flow, with nominal RC, saw at +0.232 ns.
* The slew and capacitance misses are all on bank pins: long address,
  data-in and data-out nets between the banks and the logic band.
* DRC: the two banks of each row abutted (799.81 and 800.24 um), and their
  wells and buried layers break the spacing rules across the seam
  (NBL.c, NBL.d, NW.b1, 20 markers, all at x = 800.02 um).
* rtl: Yosys's ``memory_share`` widened pairs of words of register arrays
  (``u_banks.unload_queue`` among them) into one word, so the netlist's
  flops were named ``unload_queue[0][33]`` where the RTL has
  ``unload_queue[1][0]``. 280 registers found no partner, and the registers
  they feed then read as different. The same netlist is proved equal to
  the synthesized one (equiv), and every bench run passes on it (gatesim),
  so this is a naming fault, not a functional one.

Fixes for the next tile run (tile-r3): the banks of a row stand one halo
(10 um) apart in ``macro_placement.tcl``, and register arrays are mapped
word by word with ``memory -nowiden`` ahead of generic synthesis, which in
a trial kept ``unload_queue[0]`` to ``unload_queue[5]`` as the RTL's words.
The setup and electrical misses are for the ECO stage on the routed
database.

Second run with the fixes
-------------------------

Run tile-r3 took the tile from synthesis to GDS again with both fixes
(1 h 29 min on six threads, placement on four). The banks now stand at
x = 109.52 and 805.04 um, 10 um apart. In the new netlist the words of
``u_banks.unload_queue`` keep the RTL's names (198 flops,
``unload_queue[0][0]`` to ``unload_queue[5][32]``). The chains are again
1,162 and 1,163 flops long. The tree and repair inserted 896 hold buffers,
global routing ended without overflow at -0.030 ns, the detailed router
converged in seven iterations, and two antenna rounds added 6 diodes.

Sign-off found a worse setup slack than on tile-r2::

    fail setup/func/slow_1p08V_125C: -0.45647 ns (at least 0), u_mult.g_lane[2].operand_y[7]$_DFFE_PP_/Q to u_mult.g_lane[2].partial_low[23]$_DFFE_PP_/D; 7 of 9979 endpoints miss, by 1.498 ns in all
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_banks.g_bank[3].u_bank.u_macro/B_DIN[28] 0.9237 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_banks.g_bank[3].u_bank.u_macro/A_DOUT[28] 85.02 fF (at most 64)

The flow's own report, with nominal RC, had read -0.09 ns. The run was
stopped after 23 checks had passed, since the ECO below (*Tile ECO*)
superseded its layout, so its ``drc`` and ``rtl`` results come from the ECO
variant's run instead.

Not checked
-----------

* The run was not recorded with ``--record``, so ``record`` failed.
* The route picture is drawn from sign-off's copy of the final database,
  because the flow's own results of this run were cleared when the
  synthesis script changed.

First pass at ``MULTS`` = 4
---------------------------

An earlier pass (tile-r1) took the ``MULTS`` = 4 tile to GDS with a hold
margin of 0.05 ns. Its router ended clean, but sign-off's parts that were
run found hold at -0.057 ns on 10 endpoints at the fast corner with minimum
RC (shift paths into scan data pins among them), slew and capacitance
misses on bank 3, and one tree buffer with a fanout of 16. That layout
belongs to an older RTL and was not carried on.
