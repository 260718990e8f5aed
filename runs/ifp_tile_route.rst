Tile route, first pass
======================

The placed tile (1,600 by 1,200 um, ``MULTS`` = 4) was taken through scan
stitching, the clock tree, global and detailed routing, fill and GDS with
six threads. Both corners (slow 1.08 V 125 C, fast 1.32 V -40 C) are
loaded in every step, with 5% OCV derates, 0.26 ns of setup uncertainty and
50 ps of hold uncertainty. The flow SDC leaves ``scan_en`` and ``test_mode``
free, so shift and capture paths are repaired along with mission paths.

.. image:: img/ifp_tile_route.png

Scan chains
-----------

All 4,880 flops are scan flops on ``clk``, directly or behind one or two
clock gates, so the four chains need no lockup latch and the tile has no
synchronizer for a chain to end on. The stitch runs ahead of the tree on
the placed cells. The flops are cut into four horizontal bands of equal
count, and each chain runs east through the lower half of its band and back
west through the upper half, so that both ends sit near the scan pins::

    Scan: 4880 flops in 4 chains
    Scan chain 0: 1220 flops, u_mbist.cursor\[3\]$_DFFE_PN0P_ to u_ctrl.unload_exp\[7\]$_DFFE_PN0P_, 20998 um between cells
    Scan chain 1: 1220 flops, u_ctrl.unload_exp\[3\]$_DFFE_PN0P_ to u_ctrl.interp_offset\[8\]$_DFF_P_, 20016 um between cells
    Scan chain 2: 1220 flops, u_ctrl.interp_step\[9\]$_DFF_P_ to u_kernel.g_row\[4\].row_value\[41\]$_DFFE_PN0P_, 17862 um between cells
    Scan chain 3: 1220 flops, u_kernel.g_row\[4\].row_value\[46\]$_DFFE_PN0P_ to u_kernel.g_row\[3\].row_value\[84\]$_DFFE_PN0P_, 16968 um between cells

The four ``scan_out`` ports shared one tie-low net with eight unused bank
data inputs. They now leave that net and take the last Q of their chain,
and the tie keeps the bank inputs. Each chain is 1,220 flops long, which is
above the "about 1,000" of the specification for four chains a tile.

Clock tree
----------

The tree uses clusters of 8 and a buffer every 100 um. The tool built a
macro tree for the bank clock pins and the clock gates (73 sinks, depth 6
to 7) and a register tree (1,488 sinks, depth 10 to 11), and added 115 delay
buffers to balance them. After the tree the SDC was read again with the
built clock, and the post-tree repair fixed 16 setup endpoints by sizing and
476 hold endpoints with 536 buffers::

    [INFO CTS-0037] Total number of delay buffers: 115
        final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.001 |        0.0 |        0.0 |      0 | u_butterfly.slot_data\[0\]\[47\]$_SDFFCE_PN0P_/D
    [INFO RSZ-0032] Inserted 536 hold buffers.

Insertion delay and skew over the register and bank clock pins, with
placement parasitics (``report_clock_latency``)::

    corner slow
      2.332         network latency u_banks.port_a_select[1]$_DFF_PN0_/CLK
              2.979 network latency u_banks.g_bank[3].u_bank.u_macro/A_CLK
              0.647 skew
    corner fast
      1.080         network latency u_banks.port_b_select[1]$_DFF_PN0_/CLK
              1.441 network latency u_banks.g_bank[3].u_bank.u_macro/A_CLK
              0.362 skew

The latest sinks are the bank clock pins. The slow corner's 2.98 ns is
about 1 ns above the 2 ns planned for the tile, and its 0.65 ns of skew
takes nearly all of the 0.7 ns allowed flat. ``report_clock_skew`` reads
1.86 ns, but that figure is the MBIST clock gate's own clock pin (1.14 ns,
near the root) against a register on the gated branch, not a spread
between registers.

Global route
------------

Layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5 are set just before global routing, so the placer still sees the
configuration's 0.3. The route had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          109638         62002           56.55%             0 /  0 /  0
    Metal3          203189        122059           60.07%             0 /  0 /  0
    Metal4          277730         59711           21.50%             0 /  0 /  0
    Metal5          355539         80963           22.77%             0 /  0 /  0
    Total           946096        324735           34.32%             0 /  0 /  0

With global-route parasitics setup started at -0.84 ns on 233 endpoints
(butterfly result registers) and the repair closed it with 100 resized
cells and 51 buffers. Antenna repair found 61 violations and ended at none
after its iterations::

         0* | ... |   -0.840 |      -13.2 |      -92.3 |    233 | u_butterfly.result_value\[62\]$_DFFE_PP_/D
      final | ... |    0.001 |        0.0 |        0.0 |      0 | u_butterfly.result_value\[94\]$_DFFE_PP_/D
    [INFO GRT-0012] Found 61 antenna violations.
    [INFO GRT-0012] Found 0 antenna violations.

Detailed route and finish
-------------------------

The router converged in five iterations and took 26 minutes. One round of
antenna repair then put in 4 diodes, and the second route ended clean::

    [INFO DRT-0199]   Number of violations = 9826.
    [INFO DRT-0199]   Number of violations = 2089.
    [INFO DRT-0199]   Number of violations = 1623.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Fill uses filler cells only (61,049 placed). The final report extracts
the routed tile and reads no setup miss, 5 hold misses, 2 slew, 7 fanout
and 1 capacitance violations. ``6_final.odb`` and ``6_final.gds`` were
written.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS slow (ns)
     - hold WNS fast (ns)
     - overflow
     - DRC
     - antenna
     - run time
   * - after the tree, placement parasitics
     - +0.001
     - +0.073
     - +0.051
     -
     -
     -
     - 2 min 8 s
   * - global route, repaired, reported from the guides
     - +0.188
     - -0.022 (4 endpoints)
     - -0.080 (33 endpoints)
     - 0
     -
     - 61 to 0
     - 7 min 41 s
   * - detailed route, sign-off extraction
     - +0.169
     - met
     - -0.057 (10 endpoints, -0.129 in all)
     -
     - 0
     - 4 to 0
     - 37 min 43 s
   * - fill, final report and GDS
     -
     -
     -
     -
     -
     -
     - 3 min 50 s

Setup TNS was 0 at every stage once repaired. The global-route hold figures come from
a separate session that reads the route guides. The repair inside the
global-route step measured +0.050 on the same database, so the two
sessions disagree by about 0.13 ns on the bank inputs, and this was not
resolved.

Sign-off
--------

``signoff run signoff/ifp_tile.toml -j 6 --only placement,macros,grid,routing,antenna,slack,clocks,electrical``
passed placement, macros, grid, routing (no router marker, 2,364,140 um of
wire), antenna and clocks (latency 2.58 ns, skew 0.31 ns, clock slew 89 ps, on
extracted parasitics and by its own measure, which differs from the
rise-edge spread above).
It failed two checks::

    fail hold/func/fast_1p32V_m40C: -0.057465 ns (at least 0), u_mbist.fail[3]$_DFFE_PN0P_/Q to u_mult.coef_word[0][121]$_DFF_P_/SCD; 10 of 10441 endpoints miss, by 0.1286 ns in all
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_banks.g_bank[3].u_bank.u_macro/B_BIST_WEN 0.831 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_banks.g_bank[3].u_bank.u_macro/A_DOUT[30] 82.14 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__34733_/X 16 (at most 8)

* Hold at the fast corner with minimum RC misses on 10 endpoints, shift
  paths into scan data pins among them. The flow repairs hold with the
  platform's one RC set, while sign-off reads minimum RC at the fast corner,
  so a larger hold margin or a repair after extraction is needed.
* The slew and capacitance misses are all on bank 3 (south-east), whose
  BIST and DOUT nets run long.
* One tree buffer on a gated branch (``clkbuf_0__34733_``) drives 16 sinks
  against the limit of 8. The cause was not looked into.

Not checked
-----------

* DRC, LVS, IR drop, power, equivalence and the scan shift simulation were
  not run.
* The RTL moved to ``MULTS`` = 5 after this run's placement, so this
  layout belongs to the ``MULTS`` = 4 netlist, and the tile must be taken
  through the tree and routing again.

Commands::

    make -f flow/flow.mk tile-cts tile-report-cts tile-grt tile-route tile-final tile-route-image
    signoff run signoff/ifp_tile.toml -j 6 --only placement,macros,grid,routing,antenna,slack,clocks,electrical --out build/signoff/ifp_tile.backend
