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

![placed tile](runs/img/ifp_tile_place.png)

The specification (*Image-formation array: specification*), the ports and
registers (*Image-formation array: interface*) and the review of the plan
(*Design review*) are in doc/.

## Status

The design is at its trial netlist: full-size RTL, a bit-exact model, the
self-checking testbench, constraints by mode, and both levels placed. It is
not signed off. The clock trees, routing, GDS and the whole sign-off run at
both levels come next.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| range compression throughput | at most 5,900 cycles a group | 5,362 cycles a group at `MULTS` = 5 | bench `workload` (signoff `bench_range_cycles`) |
| function | bit-exact with the model | all 11 bench runs pass at both levels | `make function` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | *Testbench mutants* |
| tile size | about 17,000 cells (estimate) | 31,479 cells without buffers at `MULTS` = 5 | *Tile cell count* |
| top size | about 14,000 cells (estimate) | 15,366 cells without buffers | top-1 synthesis |
| clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | placed WNS 0.000 ns at both levels (ideal clocks; the top's tile paths rest on the placed tile's abstract, an estimate) | tile-5, top-2 |
| tile utilization | 52% at the final stage | 46.6% at placement | tile-5 |
| tile outline | (derived) | 1,600 x 1,200 um | tile-5 |
| die outline | 3:2 | 4,275 x 2,850 um | top-1 |
| channels between tiles | at most 40 um | 30.1 um between columns, 32.3 um between rows | top-1 |
| port budgets | 3.9 ns streams, 3.1 ns power, 7.0 of 17.39 ns AXI4-Lite | in the SDC; timed at the pins only after the tree | not yet measured |
| clock insertion and skew | at most 5.1 ns and 0.7 ns | no tree yet | not yet measured |
| static IR drop | 2% at 1.25x peak (0.5% tile, 1.1% top) | no grid analysis yet | not yet measured |

Runs are listed in the run table (*Runs*, in runs/) with a record of each. Every figure above comes from the run named beside it; none comes from a routed layout yet.

## Building and testing

Tools needed on the machine: the `signoff` command (the project's sign-off),
Verilator 5, Yosys with read_slang, OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make model-check` | model accuracy against a floating-point transform, and the model's own tests |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | sign-off's mutant check of the testbench |
| `make tile-place`, `make array-place` | the flows through placement |
| `make early-tile`, `make early-array` | `signoff run --early` at both levels |
| `make tile-eco` | repairs on the routed tile (slew, capacitance, fanout, hold and setup), routes the changes, and writes the final report and GDS of the `eco` variant |

`build/` holds every result and is not committed.

## Open items

- Not signed off. A first pass took the tile at `MULTS` = 4 through the
  tree, routing and GDS (*Tile route, first pass*: router clean, hold -0.057
  ns at the fast corner, slew and capacitance misses on one bank), but that
  layout is older than the RTL. The top has no tree or route, and `signoff
  run` has been run only in parts.
- The tile comes to about 31,500 cells without buffers against the estimate
  of 17,000, at every value of `MULTS` (*Tile cell count*). The tile and the
  die are therefore larger than first planned (1,600 x 1,200 um against
  1,420 x 960 um, and 4,275 x 2,850 um against 3,550 x 2,370 um).
- `MULTS` = 4 comes nearest the cell estimate but stretches the butterfly
  loop to 14 cycles against 11, so `MULTS` is 5 (*Tile cell count*).
- A trial global route of the top, placed with the `MULTS` = 4 tile,
  overflowed by 3,767, mostly in the
  channel between the tile rows above `u_tile3` (*Top placement with the
  tile abstract*).
- Hold is not repaired before the tree. The SRAM inputs need up to 0.93 ns
  at the slow corner.
- Each tile has 4,650 flops and the top 6,314, so four chains each come to
  about 1,160 and 1,580 flops, above the specification's "about 1,000".
- The top's timing through the tiles rests on the abstract of the placed
  tile, with a planned 2 ns of clock insertion in place of its tree.
- Five mutants survive that no port can show (*Testbench mutants*).
- The early sign-off of the top is open on its scan ports (signoff/pending):
  the tile's views come from its placed database before its chains are
  stitched, so its scan pins carry no arcs, and the functional modes give
  `scan_in` a delay for which the limits give a budget only in shift.

## Project scripts

Sign-off does not trace scan chains, simulate a power-down or check the
clamps, so the project has its own short scripts for these. Each ends in a
PASS or FAIL line and has a `--negative` run on a damaged copy, which was
seen to fail.

| script | checks | run so far |
|---|---|---|
| `scripts/check_clamps.py NETLIST` | every tile output reaches the top through a clamp, with no cell ahead of it | synthesized top: pass; placed top: fail, 5 to 16 outputs of `u_tile0` and `u_tile1` pass a placement buffer before their clamp |
| `tests/reset/run.sh [TOP TILE]` | four-state reset simulation in Icarus: no control output unknown after reset | RTL: pass; placed top with the routed tile: pass |
| `tests/power/run.sh [TOP TILE]` | power-down and power-up with the tile outputs unknown while off: no top register or output that was known before goes unknown | RTL: pass; placed top with the routed tile: pass |
| `tests/scan/run.sh TOP TILE` | random patterns through every chain of the netlists: each output is its input delayed by the traced chain length, and never unknown once the chain is filled | routed tile: pass; routed tile in a copy of the placed top stitched by `array_scan_stitch.tcl`: all 20 chains pass in 4 minutes |
| `scripts/check_floorplan.py` | utilization by the specification's definition, halos, pin sides, macro orientation, scan flops, routing layers | placed tile: pass (CI) |
| `tests/tile/run_tile_unit.sh MULTS` | the tile alone against the model, with the butterfly loop held to 11 cycles, at `MULTS` = 4 to 8 | pass at 5, 6 and 8; at 4 every step is bit-exact but the loop check fails (14 cycles) |

The scan bench simulates the scan cone of the netlists: every cell that
drives a scan output, or a scan data, scan enable, clock or reset pin of a
cell in that cone. Flop D pins and clock-gate enables are left unknown, so a
flop that does not shift in test mode turns its chain unknown. `--whole`
simulates every cell instead, in 9 to 11 minutes on the array against 4.
