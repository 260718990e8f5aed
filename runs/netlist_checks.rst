Own checks on netlists
======================

We ran the project's scan, reset, power and clamp scripts on netlists
ahead of the final ones: the placed top (``3_place.odb`` of the top placed
with the ``MULTS`` = 5 tile's abstract, written out with ``write_verilog``)
and the tile's routed ``6_final.v`` at ``MULTS`` = 5. The older routed tile
at ``MULTS`` = 4 gave the same verdicts. The top's chains are stitched
before the clock tree, which the top has not reached, so for the scan runs
we stitched a copy of the placed database with the flow's own
``array_scan_stitch.tcl`` in an OpenROAD session of its own. Earlier
runs on a copy stitched by hand gave the same verdicts.

Every simulation is Icarus with the kit's cell models, each flop's Q
delayed by 100 ps. The clock divider's flop keeps the kit's undelayed
model, because with the delay ``clk_axil`` would reach its registers in the
same step as the new data of the ``clk`` registers, one cycle later than
the tree gives.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - result
     - run time
   * - scan shift, scan cone
     - stitched placed top, tile at 5
     - pass, 20 chains, 11,786 bits compared, none wrong or unknown
     - 240 s
   * - scan shift, every cell (``--whole``)
     - stitched placed top, tile at 5
     - pass, the same figures
     - 659 s
   * - scan shift, tile alone
     - tile at 5
     - pass, 4 chains
     - 36 s
   * - four-state reset
     - placed top, tile at 5
     - pass
     - 55 s
   * - power-down and power-up
     - placed top, tile at 5
     - pass, 6,314 registers and 17 outputs watched
     - 93 s
   * - clamps
     - synthesized top
     - pass, 205 clamps, 3 outputs unused
     - 7 s
   * - clamps
     - placed top
     - fail, 16 outputs unclamped (5 after a later placement)
     - 7 s

The tracer found chains of 1,162, 1,163, 1,162 and 1,163 flops in each tile
and of 1,578, 1,579, 1,578 and 1,579 flops in the top, with the one lockup
latch in chain 16 where the ``clk_axil`` flops meet the ``clk`` flops. All
24,914 scan flops are on a chain. The scan cone that the bench simulates
holds 44,811 of the 182,344 cells. The power sequencer's flops are on the
top's chains and shift random values, so the shift also shows that test
mode holds the clamps open and the tile reset released.

Negative runs
-------------

Each script was run again on a damaged copy and failed:

.. list-table::
   :header-rows: 1

   * - check
     - damage
     - output
   * - scan shift
     - scan data pin of the tile's ``u_interp.sum_q[26]`` opened
     - ``chain 1: 1163 flops, 672 bits compared, 672 wrong, 672 unknown``,
       the same on chains 5, 9 and 13, ``FAIL 2688 of 11786 shifted bits
       wrong``
   * - four-state reset
     - reset of the ``m_axis_tlast`` flop tied off in the top
     - ``unknown control output {ack, tready, tvalid, tlast, aclk} =
       100x0``, ``FAIL 422 unknown or wrong control outputs after the
       reset``
   * - power-down and power-up
     - clamp enable forced open while the array is off
     - ``FAIL 87 top register or output bits went unknown over the power
       cycle``
   * - clamps
     - one clamp of the synthesized top bypassed
     - ``UNCLAMPED u_tile0/mbist_fail[0] ->
       u_sequencer.tile_mbist_fail[0]$_DFF_PN0_ (sg13g2_dfrbpq_1.D)``

Clamps on the placed top
------------------------

The placed top fails the clamp check::

    4 instances of ifp_tile, 208 output bits, 189 clamp cells, 3 outputs unused
    UNCLAMPED u_tile0/cmd_done[0] -> place17979 (sg13g2_buf_2.A)
    UNCLAMPED u_tile1/ld_ready[0] -> place17966 (sg13g2_buf_2.A)
    FAIL 16 tile outputs reach the top unclamped

The buffers are not in ``3_2_place_iop.odb`` and are in
``3_3_place_gp.odb``: the repair that timing-driven global placement runs
(``GPL-0107 Timing-driven: repair_design delta area``) put one between the
tile pin and the clamp on 16 nets: ``cmd_done``, ``coef_req``, ``ld_full``,
``mbist_done``, ``mbist_fail`` and ``ul_exp[7:0]`` of ``u_tile0``, and
``ld_ready``, ``mbist_done`` and ``mbist_fail`` of ``u_tile1``. A later
placement of the top, with repair buffers moved off the tiles before
legalization, still has five: ``cmd_done``, ``coef_req`` and ``ld_full`` of
``u_tile0``, and ``mbist_done`` and ``mbist_fail`` of ``u_tile1``. Reset and
power runs on that placement pass as well.

Such a buffer sits on VDD_AON with its input floating while VDD_ARRAY is
off, so the clamp must be the first cell on every tile output. The nets
from the tile pins to the clamps need to be kept from buffering in every
repair step of the top's flow, and the check run again on the final
netlist.

Not checked
-----------

* No final top yet: the top has no tree or route, and its chains were
  stitched on a copy for these runs.
* A netlist's ``scan_out`` shows the last flop of each chain in mission
  mode. Three of the tile's four chains end on registers without reset, so
  ``scan_out`` reads ``00000xxx0xxx0xxx0xxx`` after reset. The reset bench
  reports this and does not count it, and the power check counts an output
  only where it was known before the power-down.
