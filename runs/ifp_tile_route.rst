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

    corner slow   rise  2.332 .. 2.979 latency  0.647 skew
    corner fast   rise  1.080 .. 1.441 latency  0.362 skew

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

DETAILED_ROUTE_PLACEHOLDER
