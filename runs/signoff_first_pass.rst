Sign-off of the first pass
==========================

Both levels of the first pass went through a whole ``signoff run``, and the
project's own checks ran on sign-off's final netlists and parasitics. The
tile is the ECO variant of run tile-r3 (*Tile ECO*), and the top is run
top-3r, routed without timing repair after its stock clock tree (*Top
route, first pass*). Every miss stands in signoff/pending with its figure.

Tile
----

``signoff run signoff/ifp_tile.toml -j 5 --record``, 52 minutes. 25 checks
passed, drc and lvs among them. Three failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -0.0076 ns on 2 endpoints at slow
     - multiplier paths that the ECO aimed at +0.02 ns on estimated wires
   * - antenna
     - 2 nets over the ratio (214.5 and 315.8 against 200)
     - the ECO ran without antenna rounds
   * - rtl
     - 135 registers and 256 bank inputs differ
     - 106 RTL registers that synthesis merged or renamed have no partner;
       equiv and gatesim pass

Power over the inverse-transform window is 77.5 mW a tile (tile-r2) and the
static drop 0.09% against 0.5%.

Top
---

``signoff run signoff/ifp_array.toml -j 12 --record`` with three times the
tools' time-outs (``patience``). The checks below had ended when this record
was written; drc and lvs were still running.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, placement, bench, equiv, parasitics, grid, corners, coverage, macros, exceptions, constrained, sdc, power, routing, mutants
     - pass
     -
   * - structure
     - fail, then pass
     - unused AXI4-Lite inputs and constant response bits were not listed; with the ``[[allow]]`` entries a run of ``--only structure,crossings`` passed
   * - crossings
     - fail, then pass
     - the shift mode's cut functional ports had no ``[[crossing]]`` entry; with it the same run passed
   * - rtl
     - fail
     - 2 SRAM address pins, fed by a register that is 1 on every write and that synthesis replaced by a tie; a ``[[retimed]]`` entry was tried and refused, since the tie never moves in the random runs
   * - slack
     - fail
     - setup -2.769 ns (284 endpoints) and hold -1.605 ns in func at slow, hold -6.77 ns in shift at slow and -2.85 ns at fast, removal -0.444 ns
   * - electrical
     - fail
     - 258 slew, 57 capacitance and 47 fanout pins over at slow, with no repair after the tree
   * - clocks
     - fail
     - port skew 1.12 ns on ``clk_axil`` against 0.52 ns, 6.49 ns on ``clk`` in shift, clock slew 1,762 ps on 55 pins
   * - antenna
     - fail
     - 114 nets, worst ratio 264
   * - ir
     - fail
     - VSS 2.88% and VDD_ARRAY 2.84% at the south tiles' centres against 1.1%
   * - gatesim
     - fail
     - run ``registers`` on both netlists, from every start: the window read-back of ``COEF_RLO`` returns 0x00000216 for 0x10000000

The gatesim failure is the only one that is not a consequence of the clock
tree or of the route without repair. Every RTL run passes, and the other
ten runs pass at gate level.

Own checks
----------

``make -k own-checks-final`` on sign-off's final netlists of both levels
(``layout/final.v``, with the antenna diodes) and its SPEF per corner.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift, all 20 chains (``tests/scan/run.sh``)
     - pass
     - 16 tile chains of 1,162 and 1,163 flops and 4 top chains of 1,578 and 1,579 (one lockup latch), 11,786 bits compared, 265 s
   * - four-state reset (``tests/reset/run.sh``)
     - pass
     - no control output unknown after reset
   * - power-down and power-up (``tests/power/run.sh``)
     - pass
     - 6,332 top registers and outputs watched
   * - clamps (``scripts/check_clamps.py``)
     - pass
     - every tile output through one of 205 clamps
   * - flat timing (``scripts/flat_timing.py``)
     - fail
     - slow: setup -2.769 ns, hold -1.605 ns in func, hold -7.067 ns in shift; fast: setup +2.802 ns, hold -0.610 ns (234 endpoints)
   * - flat clock tree (``scripts/clock_tree.py``)
     - fail
     - slow: ``clk`` 5.42 to 7.21 ns, skew 1.79 ns; ``clk_axil`` 8.36 to 9.74 ns, skew 1.38 ns. typ: skews 1.37 and 0.90 ns. fast: skews 1.08 and 0.63 ns
   * - outline (``scripts/check_outline.py``)
     - fail
     - tile utilization 53.8% against 52%; tile 1,600 x 1,200 um; die 4,275 x 2,850 um; channels 30.08 um between columns and 39.84 um between rows

The negative runs of these scripts were made while they were written
(*Own checks on netlists*, README), not on the final netlists.

Runs named by the design review
-------------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - result
   * - 1, south SRAM row
     - sign-off ``macros`` on the top, and the floorplan check
     - ``macros`` passes (15 items); the project's floorplan script checks the tile only, and the top's SRAM row was not held to a script of its own
   * - 3, scan shift through 20 chains
     - ``tests/scan/run.sh`` on the final netlists
     - pass, with ``test_mode`` holding the clamps open and the tile reset released
   * - 9, capture timed in shift
     - sign-off ``slack`` in the shift mode at both corners
     - tile: pass; top: hold -6.77 ns at slow and -2.85 ns at fast, from the top's clock tree
   * - 10, divider flop and skew
     - ``scripts/clock_tree.py`` at every corner
     - fail: 1.79 ns of skew at slow, with the divider flop's clock pin at 5.42 ns, level with the earliest registers instead of a leaf level ahead
   * - 11, drop with five taps a rail
     - sign-off ``ir`` at both levels
     - tile 0.09% against 0.5%; top 2.88% against 1.1%
   * - 12, tile utilization
     - ``scripts/check_outline.py`` on the routed tile, and ``check_floorplan.py`` in CI
     - 53.8% routed against 52%, 47.2% placed
