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

Not signed off. A first full pass has taken both levels to GDS and through
a whole sign-off run each, and the project's own checks have run on the
final netlists (*Sign-off of the first pass*). The tile fails setup by
0.008 ns, two antenna nets and the `rtl` check's register pairing. The
top's stock clock tree misses its budgets by several nanoseconds (*Top
route, first pass*), so the top was routed without timing repair, and its
run passes drc and lvs but fails on timing, electrical, clocks, antennas
and IR drop. The RTL changes that the first pass called for are in, and the
RTL is frozen (below). Both layouts are older than the frozen RTL.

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
| `mbist_start` reaches each tile through one more register, placed beside that tile's pins. | The top's flow missed setup on `mbist_start[1]` and `[3]` by 1.33 ns after the tree and 0.57 ns after routing (*Top, second pass*): the sequencer's refusal logic and the wire to the east tiles shared one cycle. With the register the bench's 12 runs and coverage pass, and the mutants keep 27 of 30 and 18 of 20. |

On the frozen RTL, the bench's 12 runs pass at both levels, coverage is
100% of lines and branches at both levels with five points excluded that no
input reaches at `MULTS` = 5, and the top's mutants reach 27 of 30 and 18 of
20 (*Testbench mutants*). The top was synthesized again from the RTL before the counter change,
which touched only the tile. Its gate-level runs then passed all 11 bench
runs of the time on that netlist, and its `rtl` and `equiv` checks passed
(*Sign-off of the first pass*, RTL changes).

Neither routed layout has been rebuilt from the frozen RTL yet. The routed
tile and top of the first pass are older than it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| range compression throughput | at most 5,900 cycles a group | 5,362 cycles a group at `MULTS` = 5 | bench `workload` (signoff `bench_range_cycles`) |
| function | bit-exact with the model | all 12 bench runs pass on the RTL at both levels; the 11 runs before `swap` pass on the tile's final netlists and on the top synthesized from the frozen RTL (10 of 11 on the routed top, which is older) | `make function`, sign-off `gatesim` |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, five points excluded that no input reaches at `MULTS` = 5 | `signoff --only coverage`, *Coverage closure* |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (top, frozen RTL); 28 of 30, 16 of 20 (tile, tile-r2) | *Testbench mutants*, tile-r2 |
| tile size | about 17,000 cells (estimate) | 31,475 cells without buffers at `MULTS` = 5 | tile-r2 |
| top size | about 14,000 cells (estimate) | 15,366 cells without buffers | top-1 synthesis |
| clock, tile | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | setup -0.008 ns on 2 endpoints, hold +0.053 ns at fast | tile-r3-eco, sign-off |
| clock, top | as above | setup -1.70 ns and hold -5.75 ns at global route; routed without repair, -2.40 ns and 1,209 hold misses in the flow's report | top-3, top-3r |
| clock insertion and skew | at most 5.1 ns and 0.7 ns, flat | `clk` 7.21 ns and 1.79 ns at slow, 1.08 ns of skew at fast; `clk_axil` 9.74 ns and 1.38 ns at slow | top-3r, `scripts/clock_tree.py` |
| tile utilization | 52% | 53.8% routed, by the specification's definition | tile-r3-eco, `scripts/check_outline.py` |
| tile outline | (derived) | 1,600 x 1,200 um | tile-r3-eco |
| die outline | 3:2 | 4,275 x 2,850 um | top-3 |
| channels between tiles | at most 40 um | 30.08 um between columns, 39.84 um between rows | top-3, `scripts/check_outline.py` |
| port budgets | 3.9 ns streams, 3.1 ns power, 7.0 of 17.39 ns AXI4-Lite | tile: sign-off `sdc` and `clocks` pass; top: not yet judged | tile-r3-eco |
| static IR drop | 2% at 1.25x peak (0.5% tile, 1.1% top) | tile 0.09% at 77.5 mW; top 2.88% on VSS and 2.84% on VDD_ARRAY | tile-r2, top-3r, sign-off `ir` |
| scan chains | 20 chains of about 1,000 flops | 4 a tile of 1,162 and 1,163, 4 in the top of 1,578 and 1,579 | tile-r3, top-3 |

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

- The top's clock tree is the stock builder's, which draws an H-tree over
  the tiles, where no cell can stand. Legalization moved 182 of its cells,
  and the tree came to 10.18 ns of insertion and 4.10 ns of skew at the
  slow corner against 5.1 and 0.7 ns. Hold cannot be repaired against that
  skew. The next pass builds the trunk of the specification's clock plan
  by script and leaves the builder only the leaves (*Top route, first
  pass*).
- The routed tile and top are older than the frozen RTL. The top's
  gate-level `registers` run, which failed on them, passes on the top
  synthesized from the frozen RTL's top modules (*RTL freeze*, above).
- The top was routed without timing repair after the tree, and without
  antenna repair after detailed routing, to reach a GDS for a sign-off run
  of every check.
- The tile misses setup by 0.008 ns on two multiplier paths after the ECO,
  and the ECO's route left two nets over the antenna ratio (214 and 316
  against 200), because it ran without antenna rounds (*Tile ECO*).
- Tile utilization is 53.8% routed against 52%. The hold buffers (about
  1,000), the tree and the ECO added 7 points to the 47.2% of placement.
- The tile comes to about 31,500 cells without buffers against the estimate
  of 17,000, at every value of `MULTS` (*Tile cell count*). The tile and the
  die are therefore larger than first planned (1,600 x 1,200 um against
  1,420 x 960 um, and 4,275 x 2,850 um against 3,550 x 2,370 um).
- `MULTS` = 4 comes nearest the cell estimate but stretches the butterfly
  loop to 14 cycles against 11, so `MULTS` is 5 (*Tile cell count*).
- Each tile has 4,650 flops and the top 6,314, so four chains each come to
  about 1,160 and 1,580 flops, above the specification's "about 1,000".
  More chains need more scan ports than the specification's 20.
- The top of this pass was synthesized before register arrays were mapped
  word by word, and placed with the views of an earlier tile route whose
  LEF equals the final one. `make` rebuilds it with the present scripts.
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
| `scripts/check_clamps.py NETLIST` | every tile output reaches the top through a clamp, with no cell ahead of it | final top: pass; placed top before the clamp nets were kept out of repair: fail, 5 to 16 outputs pass a placement buffer |
| `tests/reset/run.sh [TOP TILE]` | four-state reset simulation in Icarus: no control output unknown after reset | RTL and final netlists: pass |
| `tests/power/run.sh [TOP TILE]` | power-down and power-up with the tile outputs unknown while off: no top register or output that was known before goes unknown | RTL and final netlists: pass |
| `tests/scan/run.sh TOP TILE` | random patterns through every chain of the netlists: each output is its input delayed by the traced chain length, and never unknown once the chain is filled | final netlists of both levels: all 20 chains pass in 265 s |
| `scripts/check_floorplan.py` | utilization by the specification's definition, halos, pin sides, macro orientation, scan flops, routing layers | placed tile: pass (CI) |
| `scripts/check_outline.py` | tile utilization on the routed tile, the tile and die outlines, the channels between the tiles | final layouts: fail, utilization 53.8% against 52%; channels 30.08 and 39.84 um |
| `scripts/flat_timing.py CORNER [MODES]` | setup and hold of the whole array in sta, both levels' netlists and SPEFs, with unlinked cells and unconstrained endpoints | final views: fail, setup -2.769 ns and hold -1.605 ns at slow, hold -0.610 ns at fast |
| `scripts/clock_tree.py [CORNERS]` | flat insertion delay and skew at every register and SRAM clock pin, the divider flop left out as planned | final views: fail at every corner (1.79 ns of skew at slow) |
| `tests/formal/run.sh` | k-induction proof (SymbiYosys) that the window answers never change at a rising edge of `clk_axil`, on `ifp_clkrst` with the answer registers' enable and clear; the negative task drops the enable | proof passes in about a second, negative task fails (CI) |
| `tests/tile/run_tile_unit.sh MULTS` | the tile alone against the model, with the butterfly loop held to 11 cycles, at `MULTS` = 4 to 8 | pass at 5, 6 and 8; at 4 every step is bit-exact but the loop check fails (14 cycles) |

The scan bench simulates the scan cone of the netlists: every cell that
drives a scan output, or a scan data, scan enable, clock or reset pin of a
cell in that cone. Flop D pins and clock-gate enables are left unknown, so a
flop that does not shift in test mode turns its chain unknown. `--whole`
simulates every cell instead, in 9 to 11 minutes on the array against 4.
