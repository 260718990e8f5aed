Runs
====

One row a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates and 0.26 ns of setup uncertainty, with
ideal clocks before the tree. Hold is not repaired before the tree, and
DRC counts come only from detailed routing, so those columns stay empty
until then. Utilization is the specification's figure (standard cells over
the core less macros and halos), from ``scripts/check_floorplan.py``.

Physical runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level and outline (um)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - tile-1
     - tile, 1,420 x 960, ``MULTS`` = 6
     - global placement (detailed placement failed, 186 cells)
     - 
     - 
     - 
     - 
     - 
     - 652,188
     - 94.0%
     - *Tile placement*
   * - tile-2
     - tile, 1,420 x 960, ``MULTS`` = 6, shared ties
     - detailed placement
     - -1.49
     - -11.2
     - 
     - 
     - 
     - 623,246
     - 89.8%
     - *Tile placement*
   * - tile-3
     - tile, 1,800 x 1,200, ``MULTS`` = 4
     - detailed placement, trial global route
     - 0.000
     - 0.000
     - -0.72 (not repaired)
     - 0
     - 
     - 599,955
     - 40.1%
     - *Tile placement*
   * - tile-4
     - tile, 1,600 x 1,200, ``MULTS`` = 4
     - detailed placement, trial global route
     - 0.000
     - 0.000
     - not repaired
     - 0
     - 
     - 597,188
     - 47.6%
     - *Tile placement*
ARRAY_ROWS

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - record
   * - bench
     - ``signoff run signoff/ifp_array.toml --only lock,design,bench`` (and the tile's)
     - PASS at both levels, 11 runs, ``bench_range_cycles`` = 5,874
     - 
   * - mutants
     - ``signoff run signoff/ifp_array.toml --only mutants``
     - PASS, 27 of 30 and 18 of 20
     - *Testbench mutants*
   * - coverage
     - ``signoff run signoff/ifp_array.toml --only coverage``
     - PASS, 99.7% of lines and 99.2% of branches
     - 
   * - cell count
     - ORFS synthesis of ``ifp_tile`` at ``MULTS`` = 4, 6 and 8
     - about 31,000 cells without buffers at 4, chosen
     - *Tile cell count*
