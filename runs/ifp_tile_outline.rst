Tile on the new outline
=======================

Run tile-r5 rebuilt the tile on the outline of *Image-formation array:
specification*, Floorplan: 1,790.4 by 1,107.54 um with the bank pairs at the
east end, 6 um TopMetal1 straps whose stacks from the Metal1 rails stay six
cuts wide, and the RTL without the duplicate registers that synthesis used
to merge (``make tile-final-eco``, run from a worktree of the commit).

Changes
-------

* Outline. The first full pass measured 671,938 um2 of routed cells (run
  tile-r4). With the banks and halos at about 648,000 um2 a core of 1,780.8
  by 1,099.98 um has 1.31 mm2 free, which puts those cells at 51.2%. The
  bank pairs keep the old east margin of about 105 um, so the extra width
  lies at the pin end.
* Power grid. The TopMetal1 straps went from 2.2 to 6 um (23.8% of the tile
  on TopMetal1) with ``-max_columns 6`` on the Metal1 to TopMetal1 stacks.
* RTL. The controller's ``stage_phases`` register is gone (synthesis had
  recoded it one-hot, and the ``rtl`` check could not pair what it fed), and
  the address and coefficient registers that held equal bits are stored
  once. The ``[[retimed]]`` entry of the tile's configuration is removed.
* Stage stamp. The tile's synthesis stamp now counts only the tile's own RTL
  (``flow/ifp_tile/rtl.mk``).

A first attempt ran from the working checkout. The RTL edits above landed
there while it routed, ORFS saw the newer RTL and started synthesis again
under the run, so it was stopped. Later runs start from a worktree of a
commit.

Results
-------

From ``6_eco.log`` of each ECO round::

    eco   start   slow  max worst  -0.382 ns, 72 endpoints below 0
    eco   second  slow  max worst   0.038 ns, 0 endpoints below 0
    eco2  second  slow  max worst   0.137 ns, 0 endpoints below 0
    eco2  second  fast  min worst   0.051 ns, 0 endpoints below 0

The routed tile started 0.6 ns worse than tile-r4 (+0.219 ns). We did not
trace the paths of the routed base; the ECO rounds took it to +0.137 ns with
the flow's own parasitics.

Sign-off of the second round (``signoff run signoff/ifp_tile.toml -j 6
--record``) passed 28 checks and failed one::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            u_banks.g_bank[0].u_bank.u_macro/A_DOUT[25] 64.56 fF (at most 64)

The ECO's own figures kept that pin under its limit, and a round with a
20% capacitance margin left it at 64.55 fF. The third round therefore
buffers that driver pin by name (``ECO_BUFFER_PINS``)::

    eco: named driver u_banks.g_bank[0].u_bank.u_macro/A_DOUT[25] gets a buffer at its pin
    eco second     slow  max worst   0.123 ns, 0 endpoints below 0
    eco second     fast  min worst   0.051 ns, 0 endpoints below 0

Sign-off of the third round (``eco3``)::

    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS ifp_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r4
     - tile-r5 (third ECO round)
   * - outline
     - 1,600 x 1,200 um (1.92 mm2)
     - 1,790.4 x 1,107.54 um (1.98 mm2)
   * - utilization (specification's figure)
     - 53.7%
     - 51.6%
   * - cell area
     - 671,938 um2
     - 676,067 um2
   * - setup, slow corner (sign-off)
     - +0.220 ns
     - +0.123 ns
   * - hold, fast corner (sign-off)
     - +0.053 ns
     - +0.051 ns
   * - clock skew (sign-off ``clock_skew_ns``)
     - 0.302 ns
     - 0.396 ns
   * - power (workload, typical)
     - 79.39 mW
     - 78.91 mW
   * - IR drop
     - 0.078%
     - 0.071%
   * - rtl registers
     - 135 of 4,653 differ ([[retimed]] entry)
     - all paired, no entry
   * - mutants
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

The tile's own skew grew from 0.30 to 0.40 ns with the wider tile. The
specification now gives the tile 0.4 ns of the flat 0.7 ns.

.. image:: img/ifp_tile_route.png

The routed tile of the third ECO round (``runs/img/ifp_tile_route.png``).

Rebuilt from an empty build folder
----------------------------------

The build folder of tile-r5 was lost with its machine, so the tile was built
again with ``make signoff-tile`` from a worktree of commit 750fdb6, with
nothing in its build folder. Synthesis to GDS took about 65 minutes, and
the whole target, with the three ECO rounds and the sign-off run, 166
minutes. Sign-off gave::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=6.7607e+05 ... power_mw=78.909 period_ns=8.695
      setup_slack_ns=0.12261 hold_slack_ns=0.050717 timed_endpoints=26868

Every figure that the record keeps (``runs/signoff.csv``) is the one of the
first build. The count of checks is 30 against 29, because ``mutants`` now
runs at this level (survivors 9, 30, 90, 92, 99 and 100, listed in the
run's report).

A second target that needed the tile's views ran the three ECO rounds again
(about 30 minutes), because the ECO target always ran. The third round's
log of that repeat matches the first line for line except for run times.
The ECO target now keeps a stamp of each round's inputs and skips a round
whose result stands for them.

The build folder was lost with the machine once more. From a worktree of
51d71e7 with an empty build folder, ``make array-views-final`` (synthesis to
GDS, the three ECO rounds and the views at each corner) took 72 minutes on
the new machine. Sign-off, run at b6ba7f2 with the timed MBIST and
interpolation checks in the bench (the tile's own inputs unchanged), took
25 minutes and gave the same figures::

    SIGNOFF PASS ifp_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=6.7607e+05 ... power_mw=78.909 period_ns=8.695
      setup_slack_ns=0.12261 hold_slack_ns=0.050717 timed_endpoints=26868

Its ``mutants`` check left survivors 9, 30 and 92 (*Testbench mutants*,
Tile mutants).

With nothing pending at this level, ``signoff run signoff/ifp_tile.toml
--release`` at c68041d (the tile's inputs unchanged) took 15 minutes and
gave SIGNOFF PASS with 30 checks and the same figures.
