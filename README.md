# rangpur-ifp: image-formation array

The image-formation array of a SAR payload processor in IHP SG13G2 at 115 MHz.
Four transform tiles (`ifp_tile`, hardened, on the switched rail VDD_ARRAY)
compute one line each in lockstep: radix-4 forward and inverse transforms of
64, 256 and 1,024 points in block floating point, reference and phase
multiplies, and 8-tap range-migration interpolation. The always-on top
(`ifp_array`, on VDD_AON) holds the clocks and resets, the power sequencer
and clamps, the AXI4-Lite registers, the step sequencer, the twiddle and
reference tables, the corner-turn buffer and the two 64-bit AXI4-Stream
ports.

![routed tile](runs/img/ifp_tile_route.png)

The specification (*Image-formation array: specification*), the ports and
registers (*Image-formation array: interface*) and the review of the plan
(*Design review*) are in doc/.

## Status

Not signed off. Both levels were rebuilt from a clean checkout with `make`,
from the frozen RTL, and each had a whole sign-off run. The tile (tile-r4)
gives SIGNOFF PASS: setup +0.220 ns at the slow corner, hold +0.053 ns at the
fast corner (*Tile from a clean checkout*). The top (top-6) passes drc, lvs,
ir, rtl, equiv, gatesim, power and the shift mode's timing, and is open on
setup (-0.943 ns on 103 endpoints), recovery, a small hold miss at the fast
corner, electrical limits, clock slew and the divider's port skew in shift,
and 138 antenna nets (*Top, third pass*). No ECO has run on the top yet. Of
the project's own checks on the final netlists, scan shift (20 chains),
reset, power and clamps pass, and flat timing, flat clock skew at slow and
tile utilization fail, each with its figure in signoff/pending.

## RTL freeze

The RTL is frozen at commit f415208 ("Add the swap bench run, exclude the
points no input reaches at MULTS = 5, and drop the tile controller's dead
issue delay counter"). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The first pass called for four changes, which are in:

| change | reason |
|---|---|
| The `clk` domain's answers to the register file (window and control acknowledge, control error) are registered and change only on a `clk` edge at which `clk_axil` falls. | The top's gate-level `registers` run failed on both netlists from a zero-delay order at edges shared by `clk` and `clk_axil` (*Sign-off of the first pass*). |
| `read_done` and `write_done` wait for `s_axil_aresetn`. | The same trace found `COEF_RHI` and `COEF_ADDR` changing while `s_axil_aresetn` was low, against the interface notes. |
| Bit 0 of each corner-turn SRAM address is the port's own number, no longer a register bit. | The top's `rtl` check read the tie that synthesis made of it as a change. |
| The tile controller's issue delay counter is gone. | It only ever held 0 and 1, so coverage found a branch that could never be taken (*Coverage closure*). |

Changes after the freeze:

| change | reason |
|---|---|
| `mbist_start` reaches each tile through one more register, placed beside that tile's pins. | The top's flow missed setup on `mbist_start[1]` and `[3]` by 1.33 ns after the tree (*Top, second pass*): the sequencer's refusal logic and the wire to the east tiles shared one cycle. With the register the bench's 12 runs and coverage pass, and the mutants keep 27 of 30 and 18 of 20. |

On the frozen RTL, the bench's 12 runs pass at both levels, coverage is
100% of lines and branches at both levels with five points excluded that no
input reaches at `MULTS` = 5, and the top's mutants reach 27 of 30 and 18 of
20 (*Testbench mutants*). The top was synthesized again from the RTL before the counter change,
which touched only the tile. Its gate-level runs then passed all 11 bench
runs of the time on that netlist, and its `rtl` and `equiv` checks passed
(*Sign-off of the first pass*, RTL changes).

Both routed layouts (tile-r4 and top-6) are built from the frozen RTL, the
top with the change above.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| range compression throughput | at most 5,900 cycles a group | 5,362 cycles a group at `MULTS` = 5 | bench `workload` (signoff `bench_range_cycles`) |
| function | bit-exact with the model | all 12 bench runs pass on the RTL at both levels, and on the synthesized and final netlists of tile-r4 and top-6 | `make function`, sign-off `gatesim` |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, five points excluded that no input reaches at `MULTS` = 5 | `signoff --only coverage`, *Coverage closure* |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (top); 28 of 30, 16 of 20 (tile) | sign-off `mutants` on tile-r4 and top-6 |
| tile size | about 17,000 cells (estimate) | 31,589 cells without buffers and ties at `MULTS` = 5 | tile-r4, sign-off `size` |
| top size | about 14,000 cells (estimate) | 16,646 cells from synthesis | top-6 |
| clock, tile | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | setup +0.220 ns, hold +0.053 ns at fast | tile-r4, sign-off |
| clock, top | as above | setup -0.943 ns on 103 endpoints, recovery -0.066 ns, hold -0.017 ns at fast; shift passes | top-6, sign-off |
| clock insertion and skew | at most 5.1 ns and 0.7 ns, flat | `clk` at most 4.70 ns, skew 0.773 ns at slow, 0.576 at typ, 0.469 at fast; `clk_axil` skew 0.21 ns | top-6, `scripts/clock_tree.py` |
| tile utilization | 52% | 53.7% routed, by the specification's definition | tile-r4, `scripts/check_outline.py` |
| tile outline | (derived) | 1,600 x 1,200 um | tile-r4 |
| die outline | 3:2 | 4,275 x 2,850 um | top-6 |
| channels between tiles | at most 40 um | 30.08 um between columns, 39.84 um between rows | top-6, `scripts/check_outline.py` |
| port budgets | 3.9 ns streams, 3.1 ns power, 7.0 of 17.39 ns AXI4-Lite | tile: sign-off `sdc` and `clocks` pass; top: `sdc` passes, `clocks` fails on the divider's skew in shift | tile-r4, top-6 |
| static IR drop | 2% at 1.25x peak (0.5% tile, 1.1% top) | tile 0.078% at 79.4 mW; top 0.85% on VDD_ARRAY, 0.80% on VSS, 0.25% on VDD_AON | tile-r4, top-6, sign-off `ir` |
| scan chains | 20 chains of about 1,000 flops | 4 a tile of 1,161 and 1,162, 4 in the top of 1,580 and 1,581 | tile-r4, top-6 |

Runs are listed in the run table (*Runs*, in runs/) with a record of each.
Every figure above comes from the run named beside it.

## Building and testing

Tools needed on the machine: the `signoff` command (the project's sign-off),
Verilator 5, Yosys with read_slang, SymbiYosys with Yices, OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make model-check` | model accuracy against a floating-point transform, and the model's own tests |
| `make function` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make proofs` | the proof behind the hold exception on the window answers, and its negative task |
| `make mutants` | sign-off's mutant check of the testbench |
| `make tile-place`, `make array-place` | the flows through placement |
| `make early-tile`, `make early-array` | `signoff run --early` at both levels |
| `make tile-gds`, `make tile-eco` | the tile through the tree, routing and GDS, then the scripted repairs on the routed tile (variant `eco`) |
| `make array-tile-abstract` | the tile's LEF and Liberty at each corner, one session a corner, from the routed tile once it exists |
| `make -f flow/array.mk array-cts array-grt array-route array-gds` | the top's back end |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the project's own checks with their negative runs |
| `make own-checks-final` | the project's own checks on sign-off's final netlists and parasitics |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC by mode and UPF of both levels in `build/handoff` |

`build/` holds every result and is not committed.

## Open items

signoff/pending lists every sign-off miss with its figure, and the
project's own checks under keys without a colon.

- No ECO has run on the routed top yet. It is the next step for the
  antenna nets (138), the electrical misses and the small hold and recovery
  misses, with the scripted ECO that closed the tile.
- The top misses setup by up to 0.943 ns on 103 endpoints. Most are wires
  across the die to the east tiles' drivers and through the sequencer.
  Others carry hold delay cells that the flow added at the AXI4-Lite ports:
  with both corners in one session, the flow gives `clk_axil` the slow
  corner's latency at the fast corner too and mends hold misses that
  sign-off, one corner at a time, does not see (4.35 ns of them on
  `s_axil_aresetn`). The flow's hold repair for those ports needs a session
  of one corner.
- The `test_mode` net reaches the test enables of the copied clock gates
  unbuffered, because the flow holds it constant, and breaks the slew limit
  (11.09 ns at the slow corner).
- In the shift mode the divider flop counts as a port register, since
  `scan_en` reaches it, and it is clocked about 2.8 ns early by design, so
  sign-off's port skew fails there. Taking it out of the chains would end
  that.
- Flat clock skew is 0.773 ns at the slow corner against 0.7 ns (0.576 and
  0.469 ns at typ and fast). The taps are balanced at the slow corner.
- The east tiles' outputs reach their clamps over unbuffered nets across
  the die. Clamps beside the pins, as the floorplan has them, split the
  logic that reads them and overflowed the channel between the tile rows
  in a trial (*Top, third pass*).
- Tile utilization is 53.7% routed against 52%. The hold buffers, the tree
  and the ECO add about 7 points to placement's figure.
- The tile comes to about 31,500 cells without buffers against the estimate
  of 17,000, at every value of `MULTS` (*Tile cell count*). The tile and the
  die are therefore larger than first planned (1,600 x 1,200 um against
  1,420 x 960 um, and 4,275 x 2,850 um against 3,550 x 2,370 um).
- `MULTS` = 4 comes nearest the cell estimate but stretches the butterfly
  loop to 14 cycles against 11, so `MULTS` is 5 (*Tile cell count*).
- Each tile has 4,646 flops and the top 6,323 (scan stitching counts
  24,907 in all), so four chains each come to about 1,160 and 1,580 flops,
  above the specification's "about 1,000". More chains need more scan
  ports than the specification's 20.
- The tile's `rtl` check lists under `[[retimed]]` the registers that
  synthesis rebuilds or drops (the request and issue counters of the tile
  controller, and address and BIST registers that repeat others). What
  they feed rests on the check's random runs: 84 of 15,473 compare points
  (*Tile from a clean checkout*).
- The tile from the frozen RTL differs from the earlier pass's, which was
  older than the freeze (setup +0.220 ns against +0.148 ns, 40,624
  synthesized cells against 40,835).
- Five mutants of the top and two of the tile survive that no port can show
  (*Testbench mutants*).
- The early sign-off of the top is open on `endpoints/shift`: the views that
  CI makes come from the placed tile, whose scan pins carry no arcs before
  the chains are stitched.

## Project scripts

Sign-off does not trace scan chains, simulate a power-down or check the
clamps, so the project has its own short scripts for these. Each ends in a
PASS or FAIL line and has a `--negative` run on a damaged copy, which was
seen to fail.

| script | checks | run so far |
|---|---|---|
| `scripts/check_clamps.py NETLIST` | every tile output reaches the top through a clamp, with no cell ahead of it | final top (top-6): pass, 205 clamps; placed top before the clamp nets were kept out of repair: fail, 5 to 16 outputs pass a placement buffer |
| `tests/reset/run.sh [TOP TILE]` | four-state reset simulation in Icarus: no control output unknown after reset | RTL and final netlists (tile-r4, top-6): pass |
| `tests/power/run.sh [TOP TILE]` | power-down and power-up with the tile outputs unknown while off: no top register or output that was known before goes unknown | RTL and final netlists (tile-r4, top-6): pass |
| `tests/scan/run.sh TOP TILE` | random patterns through every chain of the netlists: each output is its input delayed by the traced chain length, and never unknown once the chain is filled | final netlists of tile-r4 and top-6: all 20 chains pass in 212 s, and the negative run fails (2,704 bits wrong); before the divider kept its Q delay in this bench, chain 17 read one flop short |
| `scripts/check_floorplan.py` | utilization by the specification's definition, halos, pin sides, macro orientation, scan flops, routing layers | placed tile: pass (CI) |
| `scripts/check_outline.py` | tile utilization on the routed tile, the tile and die outlines, the channels between the tiles | tile-r4 and top-6: fail, utilization 53.7% against 52%; channels 30.08 and 39.84 um |
| `scripts/flat_timing.py CORNER [MODES]` | setup and hold of the whole array in sta, both levels' netlists and SPEFs, with unlinked cells and unconstrained endpoints | tile-r4 and top-6: fail, setup -0.943 ns at slow, hold -0.022 ns at fast (3 endpoints) |
| `scripts/clock_tree.py [CORNERS]` | flat insertion delay and skew at every register and SRAM clock pin, the divider flop left out as planned | tile-r4 and top-6: fail at slow (0.773 ns of skew), pass at typ and fast |
| `tests/formal/run.sh` | k-induction proof (SymbiYosys) that the window answers never change at a rising edge of `clk_axil`, on `ifp_clkrst` with the answer registers' enable and clear; the negative task drops the enable | proof passes in about a second, negative task fails (CI) |
| `tests/tile/run_tile_unit.sh MULTS` | the tile alone against the model, with the butterfly loop held to 11 cycles, at `MULTS` = 4 to 8 | pass at 5, 6 and 8; at 4 every step is bit-exact but the loop check fails (14 cycles) |

The scan bench simulates the scan cone of the netlists: every cell that
drives a scan output, or a scan data, scan enable, clock or reset pin of a
cell in that cone. Flop D pins and clock-gate enables are left unknown, so a
flop that does not shift in test mode turns its chain unknown. `--whole`
simulates every cell instead, in 9 to 11 minutes on the array against 4.
