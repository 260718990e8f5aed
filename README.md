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

![routed array, top-21 after its first ECO round](runs/img/ifp_array_route.png)

The specification (*Image-formation array: specification*), the ports and
registers (*Image-formation array: interface*), the review of the plan
(*Design review*) and the notes for chip integration (*Image-formation
array: integration notes*) are in doc/.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| range compression throughput | at most 5,900 cycles a group | 5,368 cycles a group at `MULTS` = 5 | bench `workload` (signoff `bench_range_cycles`), tile-r9 sign-off |
| function | bit-exact with the model | all 12 bench runs (with the tests of the five mends and `read_ahead`) pass on the RTL at both levels, and on the synthesized and final netlists of tile-r9 | sign-off `bench` and `gatesim` of tile-r9; the top's netlists of the current RTL not yet |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with points excluded that no input reaches at `MULTS` = 5 | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (top, with the `read_ahead` test at e45eafd, the same six survivors as on 7348db8); 28 of 30, 19 of 20 (tile) | sign-off `--only mutants` at e45eafd (top), tile-r9 sign-off |
| tile size | about 17,000 cells (estimate) | 31,338 logic cells at `MULTS` = 5 | tile-r9, sign-off `size` |
| clock, tile | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | setup +0.103 ns, hold +0.066 ns at fast | tile-r9, sign-off |
| clock, top | as above | current RTL: top-22 +0.226 ns at slow after its global route (the stage's own estimate), not yet routed; top-21 after its first ECO round (`eco`, tile-r9): sign-off `slack` fails, setup -0.656 ns on 4 endpoints at slow in func and off (`u_stream_in.push_index[1]` to `mbist_start[2]`), hold -0.067 ns on 4 endpoints at fast (a corner-turn SRAM data input) and -0.015 ns at slow; top-21 before its ECO: -5.528 ns routed (the flow's report); sign-off `slack` fails on top-20 `eco3`, setup -0.526 ns on 8 endpoints at slow in func and off (`step_index[2]` to `control_error`), worst hold +0.020 ns at fast; RTL before the `COEF_ADDR` mend: no `slack` miss in top-19's sign-off run on `eco3` (worst setup +0.244 ns at slow, worst hold +0.050 ns at fast), which did not end; RTL before the four mends: setup -0.235 ns (5 endpoints) at slow in func and off, hold +0.044 ns (shift, slow; +0.050 ns at fast), no recovery miss, the shift mode passes | top-22 `base` (global route session); top-21 `eco`, sign-off and flat timing; top-21 `base` (flow's final report); top-20 `eco3`, sign-off (fifth release build); top-19 `eco3`, its sign-off `slack` (lost with its machine); top-14 `eco2`, sign-off |
| tile clock skew | 0.45 ns of the flat 0.7 ns | 0.448 ns, insertion 2.43 ns at slow | tile-r9, sign-off `clocks` |
| clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | top-21 with tile-r9: `clk` insertion 4.159 to 4.823 ns, skew 0.664 ns at slow (0.427 at typ, 0.408 at fast), within the limit at every corner; `clk_axil` insertion 3.880 to 4.136 ns, skew 0.257 ns at slow; top-20 with tile-r6: `clk` skew 0.775 ns at slow, over | top-21 `eco` with tile-r9, `scripts/clock_tree.py` on its sign-off run's netlists; top-20 `eco3` |
| tile utilization | at most 52% | 51.9% routed, by the specification's definition | tile-r9, the tile part of `scripts/check_outline.py` |
| tile outline | at most 2.0 mm2 | 1,790.4 x 1,107.54 um (1.98 mm2) | tile-r5, sign-off `die_area_um2` |
| die outline | 3:2, at most 10.8 mm2 | 4,005 x 2,670 um (10.69 mm2), routed | top-21 `eco`, `scripts/check_outline.py` |
| channels between tiles | at most 40 um | 36.48 um between columns, 37.80 um between rows | top-21 `eco`, `scripts/check_outline.py` |
| static IR drop | 2% at 1.25x peak (0.3% tile, 1.3% top) | tile 0.065% at 78.8 mW; top 0.41% (VDD_AON), 0.78% (VDD_ARRAY), 0.64% (VSS) at 392 mW | tile-r9, top-20 `eco3` (with tile-r6), sign-off `ir` |
| scan chains | 20 chains, balanced at each level | 4 a tile of 1,161 and 1,162 flops, 4 in the top of 1,788 and 1,789; all 20 shift in simulation | tile-r6 and top-20 after its third ECO round, `tests/scan/run.sh` |

Runs are listed in the run table (*Runs*, in runs/) with a record of each.
Every figure above comes from the run named beside it.

## Status

Not signed off. The RTL holds five mends that the tile unit bench and the
top bench each show failing before and passing after (*RTL freeze*,
changes after the freeze): the block shift after a stage's last
butterfly, `PROG_LEN` lowered in a running group, an MBIST start against
an arriving group, `KT_DATA` writes held between interpolations, and the
`COEF_ADDR` step of a `COEF_WHI` write at its response (dff4295). The
last of them changes only the top. The fifth release build lays the
block out again from dff4295 (*Release build*, Fifth release build).

Tile. The current tile (tile-r9, the committed tile flow built in the
main build folder) gives SIGNOFF PASS with `signoff run` from a clean
checkout (30 checks), whose `drc` also runs the kit's antenna rules in
their strict form on the tile's GDS: setup +0.103 ns at slow, hold
+0.066 ns at fast, 78.8 mW, utilization 51.9%, own clock skew 0.448 ns at
slow. After its three ECO rounds a diode round buffers one register that
the tree hung on a branch buffer above the leaves (0.62 ns before the
latest sink) and one clock leaf net whose registers sat 1 mm from its
driver, and places 1,211 antenna diodes: in front of the 1,248 bank
inputs (pins of one net within 20 um share one), beside each gate of a
tile input or a bank output, and on one named flop input. A fourth ECO
round (`eco4`) repairs the slew that the diodes' wires add to the bank
inputs (*Tile antenna diodes*, *Top-21 and tile-r9*). Its `rtl` check
settles some multiplier-lane points by random cycles (see the open
items).

Top. The last top with a sign-off verdict is top-21 after its first ECO
round, below. Before it, top-20 (dff4295, the current RTL, with tile-r6,
the fifth release build) ended SIGNOFF FAIL on `slack`,
setup -0.526 ns on 8 endpoints at slow in func and off (1.959 ns in all),
from `step_index[2]` to `control_error` and the MBIST start and control
answer logic beside it, through a 604 fF net between two of the ECO's pin
buffers and a 526 fF net on a sg13g2_buf_2 from placement; and on `drc`
through the strict antenna deck, which marks 2 places inside tile-r6 on
Metal2 and 14 to 20 in the top on Metal3 to TopMetal2, not yet traced to
their nets. Every other check but `record` passed, `lvs`, `equiv`,
`rtl`, `gatesim`, `electrical`, `ir`, `bench`, `coverage`, `mutants`,
`crossings` and `clocks` among them (*Release build*, Fifth release
build). The flow now holds every net to 0.75 ns of slew from the repair
after global placement on, sizes up a buffer that drives a pin over its
limit in the ECO, and aligns every group of clock sinks on routed
parasitics in the ECO (*Top-21 and tile-r9*). Top-21, the top of the
current RTL with that flow and tile-r9, placed with no setup miss and
routed with no violation after 45 iterations (3 h 34 min on fourteen
threads), but routed it misses setup by 5.528 ns at slow (the flow's
final report): in the crowded west strip nets of 480 to 1,070 um between
their pins carry 1.3 to 1.7 pF of wire, about ten times what placement
estimated, and top-20's worst nets were of the same kind. The detours
come from the global route's sixty rounds against overflow, whose own
estimate read -8.79 ns; the project's stage report had read placement's
figures there (*Global route detours and top-22*). Top-21's first ECO
round (`eco`) repaired setup to +0.056 ns on its own estimates, and its
route session, run again from its hold sessions'
database, took 4 h 20 min: three detailed routes with antenna
rounds between them, the last ending with 10 shorts against tile 2's
edge. Its sign-off (`-D variant=eco`) ends SIGNOFF FAIL. It fails `slack` with setup -0.656 ns on 4 endpoints at slow, from
`u_stream_in.push_index[1]` to `mbist_start[2]` through the MBIST start
decision and long-wire buffers across the die, and hold misses of 0.013
to 0.067 ns on a corner-turn SRAM input and a tile 2 output; `routing`
and `lvs` on the 10 shorts; and `clocks` on clock slew at typ (176.82 ps
against 150 on 4 pins); `drc` on the strict antenna deck, with 8 to 16
places over the limit in the top and none inside the tile; and `record`,
whose figures are top-20's. The other 25 checks pass (*Top-21 and
tile-r9*, First ECO round). The flow now routes globally with eight rounds, repairs on the
route's parasitics and routes again (fe053c2, b02634a):
top-22, from top-21's tree, reads +0.226 ns at slow after that with 128
gcells over, and its detailed routing had not ended when this was
written. Before the mends, top-14 after its second ECO round ended
SIGNOFF OPEN with setup -0.235 ns on 5 endpoints at slow in func and
off.

The project's own checks on the sign-off netlists of top-21's first ECO
round with tile-r9: scan shift through all 20 chains, reset, the power
cycle with the core reset pulse, the clamps, the outline check and the
flat clock check pass, each negative run failing as it should; flat `clk`
skew is 0.664 ns at slow, within 0.7 ns at every corner. Flat timing reads
sign-off's setup and hold misses at slow and at fast, so its negative
run was not made (*Project scripts*); signoff/pending lists it.

## Open items

signoff/pending lists every sign-off miss with its figure, and the
project's own checks under keys without a colon.

- Antennas on nets that cross a tile's edge. Sign-off's `antenna` check
  sees each tile as its abstract, which has no antenna values, so it does
  not compare a gate inside a tile with the top wire that reaches it. The
  kit's antenna rules in a strict form run on the top's merged GDS as an
  own deck of the top's sign-off (`own/antenna_strict`), on the tile's GDS
  as an own deck of the tile's, and by `make antenna-check`. Top-21's first
  ECO round, with tile-r9, has no marker inside the tile and 8 to 16
  places in the top over the limit (top-20: 14 to 20, and 2 inside
  tile-r6), not yet traced to their nets. On tile-r9 with a 1,500 um wire and no diode on
  each input (`make antenna-tile-pins`), 3 of 217 inputs are still over
  the limit (`cmd_offset[6]`, `ld_exp[7]`, `ld_valid`: their diodes were
  legalized 11 to 15 um away and are joined through a higher metal),
  against 151 without the input diodes, so those three rest on the top's
  diodes beside the tile pins. Inside tile-r9 the strict rules find no
  net over the limit.
- The top of the current RTL misses setup. Top-20 (dff4295) fails
  sign-off's `slack` after its third ECO round by 0.526 ns on 8 endpoints
  at slow, through a 604 fF routed net between two of the ECO's pin
  buffers and a 526 fF net on a sg13g2_buf_2 from placement. Top-21,
  with the 0.75 ns drive limit from placement on, routed at -5.528 ns:
  78 of its nets carry more than 0.5 pF, the largest 1.3 to 1.7 pF on
  480 to 1,070 um between their pins, all in the west strip, laid by the
  global route's sixty rounds against overflow (*Top-21 and tile-r9*,
  Detoured nets; *Global route detours and top-22*). Its first ECO
  round's route had not ended when this was written. Top-22, with eight
  rounds and a repair on the global route's parasitics, is being routed;
  no figure after its global route is known.
- The global route now leaves about a hundred gcells over (128 on
  top-22) to the detailed router, and no longer places antenna jumpers,
  which need a route without overflow: every antenna net after global
  routing goes to the ECO's diode rounds.
- The top's detailed route takes longer than it did: top-18's ended after
  25 iterations in 1 h 22 min, top-19's after 27 in 3 h 5 min,
  top-20's after 53 in 2 h 41 min and top-21's after 45 in 3 h 34 min, with one thread
  busy for most of each iteration after the fourth and every late
  violation in the side strips.
- Before its ECO rounds the routed top-18 missed setup by 1.002 ns on 22
  endpoints and hold by 0.346 ns, with 99 slew, 49 capacitance and 559
  antenna misses; the first two rounds left setup -0.151 ns on one
  endpoint after routing, and the third, with the wider margins
  (setup 0.3 ns, slew 25%, capacitance 20%), started at +0.153 ns.
- Every ECO round's detailed route took 40 minutes or more on top-14,
  most of it in the router's last iterations on one thread, so a round
  took 1 hour 20 minutes to 2 hours 16 minutes; top-19's rounds took 37
  to 73 minutes.
- The die area goal (10.8 mm2), 3:2 and the tile's 52% leave the side
  strips at most about 204 um wide. Top-14 routed globally in them with
  light layer adjustments (0.2, 0.1, 0.05 and 0.05 on Metal2 to Metal5);
  the release builds' placements needed 0.2, 0, 0 and 0, and the first
  one's detailed route took 3 h 14 min on fourteen threads, with its first
  iterations at 13 to 20 minutes each, against 85 minutes in all on eight
  for top-14 (*Release build*). Its last violations gathered where rows
  are full: at the south corners before af80565, and after that at the
  west mouth of the channel between the tile rows and next to the
  south-west blockage. With the crossing registers at the mouths stacked
  with gaps (3445994), the whole channel blocked (37bcc34) and the
  AXI4-Lite pins lowered (dd1f14f), top-18's detailed route ended with no
  violation after 25 iterations in 1 h 22 min on fourteen threads.
- The top's flow did not repeat from a clean checkout, because a
  placement hook sorted cells by their handles (fixed in 1765697). Two
  builds from the same inputs now give identical databases through the
  tree. Hold repair, global and detailed routing were not compared, since
  hold repair stops on the placed tile's views that such a comparison can
  use before the tile is routed.
- The tile's `rtl` check passes with compare points undecided by its
  proof and settled by 20,000 random cycles: 68 of 15,331 on tile-r6
  (67 of 15,328 on tile-r5), bits of the multiplier lanes'
  `partial_high` registers, whose cones the equivalence engine does not
  decide within its conflict limit (*Release build*).
- The array's Liberty views carry no arcs for the AXI4-Lite ports, because
  `clk_axil` is divided from `clk` inside the block and the timing model
  writes arcs only against clocks that start on a port, so the array's
  hand-off load check fails on those 111 ports (*Image-formation array:
  integration notes*, Hand-off views). The chip times them from the SDC
  budgets against `axil_aclk`.
- The scripted ECO on the routed top (`make array-eco`) runs a full global
  route of its changed nets with eight rounds against overflow, because the
  incremental global route did not end on this top and sixty rounds sent 46
  nets round the die (*Top on the new outline*, ECO rounds on top-13).
  `make signoff` runs three rounds, each on the extraction of the one
  before.
- The corner turn's fill and drain, the window requests and answers, the
  group count and the top MBIST still cross the die with logic on the
  wires. Registering them needs the corner-turn changes that the review of
  the registered crossings found faulty (*Design review*, findings 22 and
  23).
- At `MULTS` = 4 the tile's unit bench fails its transform cases
  (range64, range256, range1024, chirp256, azimuth1024 and the six
  last-butterfly cases) on its butterfly-loop check; in the first five
  every sample and exponent equals the model. Butterflies 1 to 3 of a group of four
  are written back 12 to 14 cycles after their reads, as the
  specification's choice of `MULTS` says. The tile controller reads the
  four butterflies on consecutive phases while their products fall in
  later phases. Reading butterfly i in the phase of its first multiply,
  9i / RATE, keeps the loop at 11 cycles at 4 with every case passing at
  4 to 8 in a trial copy, and leaves the reads at 5 to 8 unchanged. It is
  not applied.
- The project's own checks on sign-off's netlists of top-21 after its
  first ECO round fail in flat timing only, which reads sign-off's setup
  and hold misses. Flat timing counts the port budgets from sign-off's own
  reference register (9c461dc).
- The flat `clk` skew is within 0.7 ns on top-21's first ECO round
  (0.664 ns at slow), with tile-r9 (own skew 0.448 ns) and the ECO's
  alignment of the clock groups; top-20, with tile-r6, read 0.775 ns.
  Top-22 has not been measured.
- Six mutants survive on the top's RTL with the registered crossings. The
  record (*Testbench mutants*, registered crossings) gives for each why no
  port can show it, from port traces of the mutated netlists over 24 runs
  and probes of the inner signals: the `issue_wait` reset in a tile
  controller, a bank port select stuck at 1, the MBIST compare stuck at 0,
  the coefficient write condition stuck at 1, `all_done` inverted as the
  condition that records results, and the `~sent` term of the input
  queue's discard. The tile's own check leaves three survivors (a kernel
  row captured in twiddle passes, the I/O buffer's exponent loaded every
  cycle and `swap_delay` without a reset), which port traces over 21 runs
  showed no port can see (*Testbench mutants*, Tile mutants). No run plants
  an SRAM fault, so the MBIST compare is never seen to fail in the array
  bench.
- The early sign-off of the top is open on `endpoints/shift`: the views that
  CI makes come from the placed tile, whose scan pins carry no arcs before
  the chains are stitched.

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
| The tile controller's `stage_phases` register is gone, and the address and coefficient registers that held equal bits store them once. | The tile's `rtl` check could not pair 135 registers that synthesis recoded or merged, so their cones rested on random runs (*Tile from a clean checkout*). Without them `rtl` passes with no `[[retimed]]` entry (*Tile on the new outline*). |
| One issue set drives the four tiles' command drivers, the sequencer reads `clk` copies of LINE_LEN, PROG_LEN and STEPk, strip registers read the `cmd_done`, `ld_full` and MBIST clamps, each region takes its own copy of the core reset, and the load queues sit beside their tiles behind credits. Commands and done take two cycles more a swap or step (5,368 cycles a group). | The top of the third pass missed setup by 0.943 ns on wires across the die with logic on them, and the trial placement on the new outline by 8.05 ns (*Top on the new outline*). The change was reviewed before it was written (*Design review*, registered crossings). The bench's 12 runs pass, coverage is 100%, and the unit bench's new assertions and the proof of the configuration copies pass, each seen to fail on its negative run. |
| The corner turn and the output stream take the south core reset copy in place of the east one (7348db8). | Sign-off of top-13 after its second ECO round missed recovery by 1.583 ns on 35 endpoints, because the east copy drove 240 clears over the whole die (*Top on the new outline*, The east core reset at placement). The unit bench, the bench's 12 runs, coverage and the mutants pass as before, and the routed top-14 has no recovery miss before its ECO. |
| A pass's block shift, its exponent and the clearing of its width register follow its first issue by one cycle, with a result of that cycle counted (7c535be). | The last butterfly of a transform stage reached the width register in the cycle in which the next stage took its shift, and was counted in neither stage: a line whose widest samples enter that butterfly overflowed in the next stage with the wrong exponent. Six tile unit-bench cases (64 to 1,024 points, forward and inverse) and the top bench's `block_shift` fail on the RTL before and pass after, at `MULTS` = 5 to 8. |
| A group ends after the first step k with k + 1 >= `PROG_LEN` (6a7e3c5). | A `PROG_LEN` lowered below the running step was never matched, so the group ran on through `STEP7` and wrapped to `STEP0`. The top bench's `prog_len` fails before (22 of 72 groups) and passes after. |
| An MBIST start closes the input first and is decided two cycles later, counting every beat taken (6a7e3c5). | A start decided from flags several cycles late let the first beats of a group in 4 to 6 cycles after the write, and the march overwrote them. The top bench's `mbist_start` fails before and passes after. |
| A held `KT_DATA` write goes out in the cycle that sees its interpolation step done (6a7e3c5). | It was held through every following interpolation step too. The top bench's `kernel_hold` fails before and passes after. |
| A `COEF_WHI` write moves `COEF_ADDR` at the edge at which its response is taken, and a read accepted at that edge takes the address before the step. | The address stepped at the edge at which the write ended, so a `COEF_RLO` read accepted at that edge returned the next word instead of the one just stored. The top bench's `coef_edge` fails before (10 errors) and passes after. |

On the frozen RTL, the bench's 12 runs pass at both levels, coverage is
100% of lines and branches at both levels with five points excluded that no
input reaches at `MULTS` = 5, and the top's mutants reach 27 of 30 and 18 of
20 (*Testbench mutants*). The top was synthesized again from the RTL before the counter change,
which touched only the tile. Its gate-level runs then passed all 11 bench
runs of the time on that netlist, and its `rtl` and `equiv` checks passed
(*Sign-off of the first pass*, RTL changes).

The tile of tile-r5 and the tops of top-8 to top-16 are built from the RTL
before the last five changes. Tile-r6 and top-17 to top-19 are built with
the first four of them, and top-20 with all five.

## Building and testing

Tools needed on the machine: the `signoff` command (the project's sign-off),
Verilator 5, Yosys with read_slang, SymbiYosys with Yices, OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make model-check` | model accuracy against a floating-point transform, and the model's own tests |
| `make vectors` | the bench's cases written again from the model (`tests/cases`) |
| `make function` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make proofs` | the proofs behind the hold exception on the window answers and the `clk` copies of the configuration registers, with their negative tasks |
| `make unit-bench` | the top's unit bench: latencies and lockstep of the crossings, each assertion with its negative run |
| `make tile-unit` | the tile's unit bench against the model at `MULTS` = 5 and 8 |
| `make mutants` | sign-off's mutant check of the testbench |
| `make tile-place`, `make array-place` | the flows through placement |
| `make early-tile`, `make early-array` | `signoff run --early` at both levels |
| `make tile-gds`, `make tile-final-eco` | the tile through the tree, routing and GDS, then three rounds of scripted repairs on the routed tile (variants `eco` to `eco3`), a diode round that puts a clock buffer in front of clock sinks far ahead of the latest and beside clock sinks over a slew limit, antenna diodes in front of the bank inputs and one beside each gate of a tile input or a bank output (variant `diodes`, `make tile-diode-round`), and a fourth ECO round (`eco4`) |
| `make array-tile-abstract` | the tile's LEF and Liberty at each corner, one session a corner, from the routed tile once it exists |
| `make array-cts array-grt array-route array-gds` | the top's back end, with hold repaired after the tree in one session per corner |
| `make array-eco` | the scripted repairs on the routed top, one corner a session: delay cells in front of early groups of clock sinks, electrical limits (0.75 ns of slew in the flow), setup and hold, with antenna rounds (variant `eco`; `make signoff` runs three rounds, `eco` to `eco3`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the project's own checks with their negative runs; started again in the same checkout it resumes, since the tile's stages, the tile's views and both levels' ECO rounds stand by the content of their inputs and the top's stages by their dates |
| `make own-checks-rtl`, `make clamp-check` | the reset and power-cycle simulations on the RTL, and the clamp check on the synthesized top |
| `make own-checks-final` | the project's own checks on sign-off's final netlists and parasitics |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC by mode and UPF of both levels in `build/handoff` |
| `make handoff-check` | the hand-off views loaded as an integrator would, each level with its negative runs |
| `make antenna-check`, `make antenna-deck-test`, `make antenna-tile-pins` | the kit's antenna rules in a strict form on the top's merged GDS; the same deck on nine small layouts that must pass or fail; and on the tile's GDS with a 1,500 um wire on each input |

`build/` holds every result and is not committed.

Scripts of repairs that the current layout no longer needs stay in
flow/retired/, outside the build and CI, each with the commit at which it
runs:

| script | ran as | at commit |
|---|---|---|
| `flow/retired/tile_input_diodes.tcl` | `make tile-input-diodes`: the tile's first last round (`eco4` from `eco3`), an antenna diode beside the first gate of each input; `flow/scripts/tile_diode_round.tcl` now places a diode beside every gate of each input, after its clock buffer | 1cb8449 |

## Project scripts

Sign-off does not trace scan chains, simulate a power-down or check the
clamps, so the project has its own short scripts for these. Each ends in a
PASS or FAIL line and has a `--negative` run on a damaged copy, which was
seen to fail.

| script | checks | run so far |
|---|---|---|
| `scripts/check_clamps.py NETLIST` | every tile output reaches the top through a clamp, with no cell ahead of it | sign-off netlist of top-21 after its first ECO round: pass, 205 clamps, and the negative run fails; top-20 after its third ECO round: pass, 205 clamps, and the negative run fails; top-14 after its second round, top-13 and top-6: pass; placed top before the clamp nets were kept out of repair: fail, 5 to 16 outputs pass a placement buffer |
| `tests/reset/run.sh [TOP TILE]` | four-state reset simulation in Icarus: no control output unknown after reset | sign-off netlists of tile-r9 with top-21 after its first ECO round: pass, and the negative run fails (422 outputs); tile-r6 with top-20 after its third ECO round: pass, and the negative run fails (422 outputs); RTL and sign-off netlists of tile-r5 with top-14 after its first and second ECO rounds, and with top-13; tile-r4 with top-6: pass |
| `tests/power/run.sh [TOP TILE]` | power-down and power-up with the tile outputs unknown while off and a core reset pulse while off: no top register or output that was known before goes unknown, the clamps stay closed and `pwr_off_ack` high through the reset, and the registers read their reset values after it; `--negative-reset` opens the clamps at the core reset and must fail | sign-off netlists of tile-r9 with top-21 after its first ECO round: pass (7,172 registers and outputs watched), and both negative runs fail (107 and 91 bits unknown); sign-off netlists of tile-r6 with top-20 after its third ECO round: pass (7,172 registers and outputs watched), and both negative runs fail (107 and 91 bits unknown); RTL and sign-off netlists of tile-r5 with top-14 after its first and second ECO rounds, with the reset pulse: pass (7,169 registers and outputs watched), and both negative runs fail (107 and 91 bits unknown); earlier netlists before the reset pulse was added (top-13, top-6): pass |
| `tests/scan/run.sh TOP TILE` | random patterns through every chain of the netlists: each output is its input delayed by the traced chain length, and never unknown once the chain is filled | sign-off netlists of tile-r9 and top-21 after its first ECO round: all 20 chains pass (15,167 bits), and the negative run fails (3,536 bits wrong); tile-r6 and top-20 after its third ECO round: all 20 chains pass (15,167 bits), and the negative run fails (3,536 bits wrong); tile-r5 and top-14 after its first and second ECO rounds: all 20 chains pass (15,154 bits), and the negative run fails (3,532 bits wrong); top-13 and top-6: pass; before the divider kept its Q delay in this bench, chain 17 read one flop short |
| `scripts/check_floorplan.py` | utilization by the specification's definition, halos, pin sides, macro orientation, scan flops, routing layers | the tile after global placement: pass (CI) |
| `scripts/check_outline.py` | tile utilization on the routed tile, the tile and die outlines, the channels between the tiles | tile-r9 with top-21 after its first ECO round (`--top-odb` on its database): pass, utilization 51.9%, channels 36.48 and 37.80 um, die 3:2, and the negative run fails; tile-r9 and tile-r8 alone: the tile part reads 51.9%, and the script then stops on the missing top database (tile-r7: 52.2%, over); tile-r6 with top-20: pass, utilization 51.5%, channels 36.48 and 37.80 um, die 3:2, and the negative run fails; tile-r5 with top-14: pass, 51.6%; tile-r4 and top-6: fail, 53.7% |
| `scripts/power_taps.py ODB RAIL:EDGE:FRACTION ...` | the tap points of sign-off's power sources on each rail's outermost TopMetal2 strap | the floorplan of top-8 (the taps in signoff/ifp_array.toml); fails on a rail without a strap |
| `scripts/metal_density.py GDS` | metal density by layer against the kit's limits, for the integration notes | tile-r5 (*Image-formation array: integration notes*) |
| `scripts/flat_timing.py CORNER [MODES]` | setup and hold of the whole array in sta, both levels' netlists and SPEFs, with unlinked cells and unconstrained endpoints | tile-r9 and top-21 after its first ECO round: fail, setup -0.656 ns on 4 endpoints in func at slow, hold -0.013 ns on 1 endpoint at slow and -0.067 ns on 4 at fast, as sign-off; the negative run was not made, since it follows a passing run at fast; tile-r6 and top-20 after its third ECO round: fail at slow, setup -0.526 ns on 8 endpoints in func, as sign-off; shift at slow and both modes at fast pass (worst hold +0.020 ns at fast), and the negative run at fast fails (-93.8 ns); tile-r5 and top-14 after its second ECO round: fail at slow, -0.235 ns on 5 endpoints. Port budgets count from sign-off's reference register since 9c461dc. Top-13 after its second round: recovery -1.583 ns at slow |
| `scripts/clock_tree.py [CORNERS]` | flat insertion delay and skew at every register and SRAM clock pin, the divider flop left out as planned | tile-r9 and top-21 after its first ECO round: pass at every corner, `clk` skew 0.664 ns at slow (insertion 4.159 to 4.823 ns), 0.427 at typ and 0.408 at fast, `clk_axil` 0.257 ns, and the negative run fails (2.316 ns); tile-r6 and top-20 after its third ECO round: fail at slow, `clk` skew 0.775 ns (insertion at most 4.959 ns), typ and fast pass, and the negative run was not made, since it follows a passing run; tile-r5 and top-14 after its second ECO round: pass at every corner, `clk` skew 0.643 ns and insertion at most 4.846 ns at slow, `clk_axil` at most 4.441 ns, and the negative run fails; top-13 after its second round: fail, `clk` skew 0.782 ns and `clk_axil` insertion 6.313 ns at slow |
| `tests/formal/run.sh` | k-induction proofs (SymbiYosys) on the real `ifp_clkrst`: the window answers never change at a rising edge of `clk_axil`, and a `clk` copy of a register written at `clk_axil` edges equals it at every `clk_axil` edge; each negative task fails | both proofs pass and both negative tasks fail (CI) |
| `tests/top/run.sh` | the top's unit bench: regional resets, lockstep, command and done latencies, the five-cycle broadcast at every tile, configuration copies, LINE_LEN over a group, the HOLD window, done pulses and credits | all pass, and each of the 10 negative runs fails its assertion (CI) |
| `tests/antenna/check.py GDS` (`make antenna-check`) | the kit's antenna deck in a strict form (a metal counts until a diode reaches the gate through that layer or a lower one) on a merged GDS, each net over the limit with its gate's cell path; the same deck is an own deck of both levels' sign-off | tile-r9 through its sign-off's own deck: pass; tile-r8 and tile-r7 (`eco4`): pass, no marker in 31 rules; the first diode round: fail, 1 net (200.9); the base variant of tile-r6 alone: fail, 3 nets inside the tile (200.9 to 266.7); top-21 after its first ECO round through its sign-off: fail, no marker inside the tile and 8 to 16 in the top; top-20 through its sign-off: fail, 2 markers inside the tile and 14 to 20 in the top. `tests/antenna/run.sh` (`make antenna-deck-test`): 14 small layouts, each passing or failing as it should |
| `tests/antenna/tile_pins.py GDS LEF` (`make antenna-tile-pins`) | the tile's GDS with a 1,500 um wire and no diode on each input of its LEF, through the strict deck | tile-r9, tile-r8 and tile-r7: fail, 3 of 217 inputs; tile-r6: fail, 3 of 217 inputs and the 3 inner nets; its `eco3` variant without the input diodes: 151 of 217 |
| `tests/tile/run_tile_unit.sh MULTS` | the tile alone against the model, with the butterfly loop held to 11 cycles, at `MULTS` = 4 to 8 | pass at 5 and 8 (15 cases each, CI); at 4 the eleven transform cases fail the loop check |

The scan bench simulates the scan cone of the netlists: every cell that
drives a scan output, or a scan data, scan enable, clock or reset pin of a
cell in that cone. Flop D pins and clock-gate enables are left unknown, so a
flop that does not shift in test mode turns its chain unknown. `--whole`
simulates every cell instead, in 9 to 11 minutes on the array against 4.
