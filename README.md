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

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review of the plan is in doc/design_review.rst.

## Status

The design is at its trial netlist: full-size RTL, a bit-exact model, the
self-checking testbench, constraints by mode, and both levels placed. It is
not signed off. Routing, the clock trees, GDS and the whole sign-off run
come next.

## Targets and results

STATUS_TABLE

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

`build/` holds every result and is not committed.

## Open items

OPEN_ITEMS
