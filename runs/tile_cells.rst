Tile cell count
===============

We counted the cells of ``ifp_tile`` to set ``MULTS``, the number of real
multipliers a tile. Every count comes from the project's own synthesis
(flat, ABC area script, clock gates inferred, slow corner library) and is
read from ``synth_stat.txt`` of the run. ABC inserts buffers, which the flow
removes again at the floorplan (``REMOVE_ABC_BUFFERS``), so the count
without them is the one to hold against the estimate of 17,000 cells. The
four banks are not counted. Scan flops replace the plain ones only at the
floorplan, which changes the area but not the count.

Runs
----

The first synthesis of the complete RTL, at ``MULTS`` = 6, gave 46,616
cells, 36,701 of them without buffers, with 4,858 flops. Quick syntheses at
4 and 8 followed on that RTL. After the RTL's timing fixes we counted all
three values again on one and the same RTL:

.. list-table::
   :header-rows: 1

   * - ``MULTS``
     - cells
     - without buffers
     - flops
     - clock gates
     - area without buffers (um2)
   * - 4
     - 40,011
     - 31,269
     - 4,879
     - 122
     - 484,027
   * - 6
     - 40,826
     - 31,840
     - 4,575
     - 119
     - 481,489
   * - 8
     - 44,754
     - 34,935
     - 4,768
     - 121
     - 519,331

Every value of ``MULTS`` gives about twice the estimate, and 4 comes
nearest. From 4 to 8 the count grows by only about a tenth, because the
multipliers are a small part of the tile. At 4 the products of a butterfly
spread over three cycles instead of two, so the butterfly keeps more
history and its flop count rises while the logic falls.

Flops are the largest share of the area. One scan flop is 64 um2, so the
4,879 flops at ``MULTS`` = 4 take about 310,000 um2 once they are swapped
for scan flops, more than half of the placed cell area. They sit in these
units (``MULTS`` = 4):

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``u_butterfly``
     - 1,334
   * - ``u_mult``
     - 988
   * - ``u_banks``
     - 966
   * - ``u_kernel``
     - 883
   * - ``u_interp``
     - 404
   * - ``u_ctrl``
     - 196
   * - ``u_addr``
     - 59
   * - ``u_mbist``
     - 46
   * - tile top
     - 3

Choice
------

We first set ``MULTS`` to 4, the value nearest the estimate. The tile's unit
testbench then gained a check of the butterfly loop: every word that a
transform or multiply pass reads must be written back within 11 cycles and
not be read before. At 4 the loop reached 14 cycles, because four
multipliers take butterflies in groups of four and spread their products
over more cycles. At 5 it is 11 cycles, at 6 and 8 it is 10::

    MULTS 4: LOOP longest read to write-back 14 cycles   (range cases fail the check)
    MULTS 5: LOOP longest read to write-back 11 cycles
    MULTS 6: LOOP longest read to write-back 10 cycles

So ``MULTS`` is 5, the value nearest the estimate that keeps the loop the
specification asks for. Counted again on one and the same RTL, with the
macros left out:

.. list-table::
   :header-rows: 1

   * - ``MULTS``
     - cells
     - without buffers and ties
     - flops
     - area without buffers (um2)
     - loop (cycles)
     - ``bench_range_cycles``
   * - 4
     - 40,120
     - 31,286
     - 4,880
     - 483,973
     - 14
     - 5,874
   * - 5
     - 40,349
     - 31,479
     - 4,650
     - 479,759
     - 11
     - 5,362
   * - 6
     - 41,171
     - 31,995
     - 4,576
     - 483,330
     - 10
     - 4,073

The last column is the workload run of the top-level testbench at each
value, against the specification's 5,900 cycles.

Commands
--------

::

    make -f flow/flow.mk tile-synth
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/ifp_tile/config.mk WORK_HOME=$PWD/build/ifp_tile \
      FLOW_VARIANT=mults8 VERILOG_TOP_PARAMS="MULTS 8" synth

Not checked: the counts are before placement repair and the clock tree,
which add cells of their own.
