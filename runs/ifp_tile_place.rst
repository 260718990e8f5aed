Tile placement
==============

The tile is run through global and detailed placement at the slow corner
with scan flops, inferred clock gates, 5% OCV derates and 0.26 ns of setup
uncertainty, against ideal clocks. The chains are not stitched yet and hold
is not repaired, since both come with the clock tree.

.. image:: img/ifp_tile_place.png

First outline
-------------

The first runs used the outline of 1,420 by 960 um with ``MULTS`` = 6. The
cell area left no room for the placer, which raised its own target
density and then lost cells in legalization::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-0019] Utilization:                    90.047 %
    Total Placement Failures:        186
    [ERROR DPL-0036] Detailed placement failed.

Three things filled the band. The RTL is about twice the planned size
(*Tile cell count*). Every flop without a reset had a tie cell of its own
for RESET_B, 3,748 ties from the stock tie repair. And the timing-driven
placement adds about 11% of repair buffers (67,500 um2 in the run that
followed).

We now share each tie among eight pins, in name order so that one tie
serves neighbouring bits of a register. That took the ties from 3,748 to
about 480 and saved 24,000 um2, and the same outline then placed, still at
90%. The specification (*Image-formation array: specification*, Floorplan)
has since moved the tile to 1,800 by 1,200 um with ``MULTS`` = 4, which is
the run below. The RTL also changed between these runs, so only their
areas compare.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - ``MULTS``
     - ties
     - cell area (um2)
     - utilization
     - detailed placement
     - WNS (ns)
     - TNS (ns)
   * - 1,420 x 960
     - 6
     - one per pin
     - 652,188 (global)
     - 94.0%
     - failed, 186 cells
     -
     -
   * - 1,420 x 960
     - 6
     - one per eight pins
     - 623,246
     - 89.8%
     - legal
     - -1.49
     - -11.2
   * - 1,800 x 1,200
     - 4
     - one per eight pins
     - 599,955
     - 40.1%
     - legal
     - 0.000
     - 0.000
   * - 1,600 x 1,200
     - 4
     - one per eight pins
     - 597,188
     - 47.6%
     - legal
     - 0.000
     - 0.000
   * - 1,600 x 1,200
     - 5
     - one per eight pins
     - 585,465
     - 46.6%
     - legal
     - 0.000
     - 0.000

Utilization is the specification's figure, from ``scripts/check_floorplan.py``:
standard-cell area over the core less the banks and their 10 um halos.

Placed tile
-----------

At 1,800 by 1,200 um the tile placed at 40.1%, too far below the 52%
specified for the final stage, so the specification moved it to 1,600 by
1,200 um. That run placed at 47.6% with no failing setup endpoint (least
slack +0.275 ns, ``u_banks.load_written[4]`` into the load queue, 24 logic
levels) and a global route without overflow (Metal3 at 51%, Metal2 at
41%). The figures below are from the 1,800 um run, whose paths were the
same in kind.

With ``MULTS`` set to 5 (*Tile cell count*) the tile placed again at 46.6%
with no failing setup endpoint. The least slack, +0.042 ns, is now from the
pass-class register of the tile control into the butterfly's operand slots,
22 logic levels::

       0.042     30     22  u_ctrl.pass_class[0]$_DFFE_PN0P_/Q -> u_butterfly.slot_data[1][97]$_SDFFCE_PN0P_/D
       0.189     28     21  u_banks.load_written[2]$_DFF_PN0_/Q -> u_banks.load_queue[2][6]$_DFFE_PP_/D
    violating setup endpoints: 0


At 1,800 by 1,200 um no setup endpoint fails. The least slack is on the
read path of the south-west bank, which is the macro's clock-to-output and
the wire to its DOUT register with no logic between. The deepest logic
runs from the multiplier's twiddle event register into the butterfly's
result register, 23 logic levels (buffers and inverters not counted)::

    tns max 0.000
    wns max 0.000
    violating setup endpoints: 0
       slack stages levels  startpoint -> endpoint
       0.151      2      0  u_banks.g_bank[2].u_bank.u_macro/A_DOUT[2] -> u_banks.dout_a[2][2]$_DFF_P_/D
       0.380      3      0  u_banks.g_bank[0].u_bank.u_macro/A_DOUT[0] -> u_banks.dout_a[0][0]$_DFF_P_/D
       0.395     36     23  u_mult.twiddle_event[0]$_DFF_PN0_/Q -> u_butterfly.result_value[28]$_DFFE_PP_/D
       0.429     22     14  u_banks.load_written[4]$_DFF_PN0_/Q -> u_banks.port_b_data[0][9]$_DFF_P_/D

The bank read paths have 0.15 to 0.4 ns left with ideal clocks, so the
tree will decide them, since the banks' clock pins and the DOUT registers
then see different clock arrivals.

Hold is not repaired before the tree. The endpoints that fail it are bank
data inputs (worst -0.72 ns, at ``B_DIN`` of ``u_banks.g_bank[2]``), which
is the banks' own input hold time for the repair after the tree to cover.

A global route of the placed tile with the flow's layer setting of 0.3
found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          269559         87184           32.34%             0 /  0 /  0
    Metal3          330158        146792           44.46%             0 /  0 /  0
    Metal4          268848         13603            5.06%             0 /  0 /  0
    Metal5          336111         42340           12.60%             0 /  0 /  0

The placer's own estimate ends at a weighted congestion of 1.045
(``GPL-1005``), and its routability passes take most of the 5 to 6 minutes
of global placement. The whole run from synthesis to detailed placement
takes about 9 minutes with 4 threads (global placement 315 s, repair 78 s,
detailed placement 80 s), and a rebuild in an empty work area gave the same
netlist and cell area.

Open
----

* At 40% the tile sits well below the 52% specified for the final stage. The
  tree and timing repair are expected to add about 5%.
* The chains are not stitched. The CI check excuses the open scan data
  pins only while they have no net.
* Port budgets are set against the ideal clock. They follow the tree once
  the constraints are read again after it.

Commands::

    make -f flow/flow.mk tile-place tile-check-floorplan tile-report-paths tile-report-congestion tile-image
