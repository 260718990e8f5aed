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
tools' time-outs (``patience``), 95 minutes. 20 checks passed, lvs (12
items) and drc (3 items, the four tiles flat in the die) among them, and
``goals``. ``levels`` fails because the tile's own run fails.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, placement, bench, equiv, parasitics, grid, corners, coverage, macros, exceptions, constrained, sdc, power, routing, mutants, lvs, drc, goals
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
   * - levels
     - fail
     - the tile's own run fails
   * - gatesim
     - fail
     - run ``registers`` on both netlists, from every start: the window read-back of ``COEF_RLO`` returns 0x00000216 for 0x10000000

The gatesim failure is the only one that is not a consequence of the clock
tree or of the route without repair. Every RTL run passes, and the other
ten runs pass at gate level.

Gate-level ``registers`` run
----------------------------

We rebuilt sign-off's gate-level run from its command files in a folder of
our own, traced it against the RTL run with the same start, and compared
the top's outputs at every ``clk`` edge. The first 1,628 changes agree, and
the first difference is the read data at 15,161.5 ns.

``clk_axil`` comes from the divider flop, so in a zero-delay simulation it
rises one step after ``clk``, once the ``clk`` flops have changed. The
window acknowledge (``u_coef_store.window_ack``) and the read data toggle
on a ``clk`` edge at which ``clk_axil`` also rises. In the RTL every
``clk_axil`` register then sees the new acknowledge. In the netlist,
synthesis put clock gates on parts of the register file, and a gate's
latch keeps its enable from before the edge::

    RTL  15152.8 clk_axil ack=1 read_wait=1 read_done=1 rvalid=0 read_data=2000000010000000
    RTL  15161.5 clk      ack=1 read_wait=0 rvalid=1 rdata=10000000 coef_high=20000000
    GATE 15152.8 clk_axil ack=1 read_wait=1 read_done=1 en_rdata=0 en_high=0
    GATE 15161.5 clk      ack=1 read_wait=0 rvalid=1 rdata=00000216 en_rdata=0

``read_wait`` and ``s_axil_rvalid`` (ungated) take the acknowledge, and
``s_axil_rdata`` and ``coef_high`` (behind gates whose enables depend on
it) do not, so the read returns the earlier ``COEF_ADDR`` value. Every
idle window read lands its acknowledge on such a shared edge, which is why
the run fails from every start. A register without reset or a synthesis
fault would not fail identically from four starts, and the netlists are
proved equal.

Static timing times ``clk`` to ``clk_axil`` as one synchronous clock, so
hold at the shared edge makes silicon capture the old value. An OpenSTA run
on the final top at the fast corner met hold on ``coef_ack`` to
``read_wait`` by 0.28 ns and on the two gate enables by 0.18 and 0.17 ns.
The same netlist with 0.1 ns of clock-to-output on every flop but the
divider passes all 11 runs (22 of 22 from two starts), as does the RTL with
a clock model in which ``clk_axil`` rises in the same step as ``clk``. So
silicon reads the right data, one ``clk_axil`` cycle later than the
zero-delay RTL.

The fix is in the RTL: the answers of the ``clk`` domain to the register
file (window and control acknowledges, control error) pass through ``clk``
registers that load only when ``clk_axil`` falls at the next edge, so they
are stable at every rising edge of ``clk_axil``. We first kept the change
as a patch beside this record (*RTL changes*, below). Every RTL run passes with it under both edge
orders, and the port traces of ``registers`` under the two orders agree.
It was not synthesized, and coverage, mutants and the crossings check were
not run on it.

The same trace showed a second fault. ``read_done`` and ``write_done`` in
``ifp_axil_regs.sv`` are not qualified by ``s_axil_aresetn``, so at the
first ``clk_axil`` edge after power-on ``coef_high`` loads the window's
unreset read data while ``s_axil_aresetn`` is low (``COEF_RHI`` reads
ffffffff in the RTL from an all-ones start), and ``COEF_ADDR`` can step the
same way. The interface notes allow no register change while
``s_axil_aresetn`` is low.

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

RTL changes
-----------

The change above went into the RTL as proposed, with ``read_done`` and
``write_done`` now waiting for ``s_axil_aresetn``. The top's ``rtl`` check
had also read the corner turn's ``B_ADDR[0]`` as different: the RTL kept
that bit in a register without reset, which is 1 after every write and
unknown before the first, and synthesis tied it to 1. The bit is the port's
own number, so the RTL now drives it as a constant and registers only the
bits above it.

The top was synthesized again from these changes (four threads, its own
work folder, views of the final tile) and judged by sign-off's ``gatesim``,
``rtl`` and ``equiv`` checks, with the synthesized netlist and the
netlist of ``1_synth.odb`` standing in for the final one::

    pass synth/test=registers passes from seed1, seed2, seed3, ones
    pass final/test=registers passes from seed1, seed2, seed3, ones
    gatesim: 22 of 22 runs pass (11 bench runs on each netlist)
    rtl:   6484 of 6484 registers, 2068 of 2068 macro inputs proved equal to the RTL
    equiv: 6322 of 6322 registers, 2068 of 2068 macro inputs proved equal to the synthesized netlist

This top has not been placed or routed. The bench had 11 runs then; the
``swap`` run came later (*Coverage closure*), as did the removal of the tile
controller's dead counter, which changed no top module.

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
