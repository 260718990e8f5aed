Testbench mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from the RTL and runs the testbench on each. The bars are 26
of 30 and 14 of 20 caught.

::

    signoff run signoff/ifp_array.toml -j 4 --only mutants

.. list-table::
   :header-rows: 1

   * - RTL
     - all modules
     - control logic
     - survivors
     - run time
   * - ``MULTS`` = 6, first bench
     - 26 of 30
     - 16 of 20
     - 
     - 1,342 s on 2 cores
   * - ``MULTS`` = 4
     - 26 of 30
     - 18 of 20
     - 6, 10, 15, 24, 99, 110
     - 767 s on 4 cores
   * - ``MULTS`` = 4, test-mode clock check added
     - 27 of 30 (2 proved equal)
     - 18 of 20 (3 proved equal, 2 set aside)
     - 6, 10, 15, 99, 110
     - 828 s on 4 cores
   * - ``MULTS`` = 5
     - 27 of 30
     - 18 of 20
     - 5, 10, 15, 99, 110 (5 is the former 6)
     - 544 s on 8 cores
   * - ``MULTS`` = 5, window answers registered on ``clk_axil``'s falling phase
     - 28 of 30 (1 proved equal, 1 set aside)
     - 18 of 20 (3 proved equal, 2 set aside)
     - 5, 10, 99, 110
     - 881 s on 4 cores
   * - ``MULTS`` = 5, frozen RTL (tile controller's issue delay counter removed)
     - 27 of 30 (1 proved equal, 1 set aside)
     - 18 of 20 (3 proved equal, 2 set aside)
     - 2, 5, 10, 99, 110
     - 874 s on 4 cores
   * - ``MULTS`` = 5, registered crossings
     - 26 of 30 (1 proved equal, 1 set aside)
     - 17 of 20 (3 proved equal, 2 set aside)
     - 1, 2, 5, 9, 99, 109, 112
     - 667 s on 4 cores
   * - ``MULTS`` = 5, registered crossings, ``kernel`` run with drawn offsets and steps
     - 27 of 30 (1 proved equal, 1 set aside)
     - 17 of 20 (3 proved equal, 2 set aside)
     - 1, 5, 9, 99, 109, 112
     - 653 s on 4 cores

Mutant 24 inverted the ``clk`` input of the test-mode clock mux in
``ifp_clkrst``. The ``resets`` run now holds ``test_mode`` at 1 with
``scan_en`` at 0 for 15 cycles once the array is idle and checks that
``axil_aclk`` follows ``clk`` in both phases, which catches it.

Registered crossings
--------------------

On the RTL with the registered crossings seven mutants survived. Sign-off
draws from each expression's own text, so the bench change below left the
draw as it was.

Survivor 2 holds bit 6 of tile 2's step excess at 0 in the sequencer's issue
register. The only case with an interpolation (``azimuth1024``) writes
``0x1000`` to ``INTERP_STEP2``, so no run ever set that bit. The ``kernel``
run now ends with two interpolation groups whose offsets and step excesses
are drawn for each tile, the second group taking the complements of the
first, so every bit of the eight registers is 1 in one group and 0 in the
other. A draw is kept only if the bench's interpolation model changes the
tile's line for a flip of any step bit and of any offset bit from bit 13 (an
eighth of a sample) up. The lower offset bits act only through carries and
are left out of that guard. Both groups are compared with the model, which
catches survivor 2::

    ERROR kernel: group 0 beat 41 (sample 20, lines 2 and 3): expected tlast 0 tuser 02fb tdata ff1e001adc99031e, seen 0 02fb ff1e001adc1901d5

The guard was seen to fail on a copy that also asked for offset bits 12 to
0: no draw of 64 passed for any tile. The two groups add 17,269 cycles to
the run, and the 12 runs took 7.1 s together.

The other six change nothing at the ports. We checked them with a probe
bench outside the repository, built on sign-off's mutated netlist, that
writes every output port and the handshake inputs at each falling edge of
``clk``. For each survivor its traces of the 12 runs, and of 12 more
(``backpressure`` and ``resets`` with seeds 1, 4, 6, 7, 8 and 9), equal
those without a mutant cycle for cycle. Probes of inner signals on the RTL
checked the conditions below over the 12 runs.

* 1 removes the reset of ``issue_wait`` in the controller of ``u_tile2``.
  The flop is 1 for one cycle after a stage start and starts the issue
  counter on the next edge. Without its reset it still loads its next state
  on every edge, which is 0 whenever ``stage_go`` is 0, as the tile reset
  ensures. The mutant therefore shows only when the tile reset is asserted
  at the edge after a stage start and released with no tile clock edge in
  between. With ``test_mode`` at 0 only the power-up order releases the tile
  reset, and it opens the tile clock gate four cycles before, after
  ``rst_n``, after an off period and at power-on from any start state.
  Past the first 20 cycles, in which the simulator's start values settle,
  every release in the 12 runs came after four tile clock edges in reset.
  The ``resets`` run with seed 5 asserts the tile reset once at the edge
  after a stage start, and probe runs that swept ``rst_n`` across three
  stage starts of a 64-point group did so three times more, each with a
  port trace equal to the RTL's.

  In test mode the tile reset is released with the clock gate open, so the
  mutant shows there. On the frozen RTL a ``resets`` run that released the
  tiles by test mode caught it, but failed on the tile's netlists in the
  gate-level check, from every start::

      ERROR resets: group 0 beat 0 (sample 0, lines 0 and 1): expected tlast 0 tuser 0408 tdata feaffd1ffdfcf423, seen 0 0408 013d0135fbadf4d4

  Synthesis replaces the hold multiplexers of enabled registers by clock
  gates whose test enable is ``test_mode``, so in test mode every such
  register loads its data input on each edge, where the RTL holds it. The
  specification defines no state after test mode, so that extension was
  withdrawn.
* 5 holds the select of port A of bank 2 in ``u_tile2`` at 1. Port A only
  reads, and every user of its data (the read crossbar and the unload
  queue) samples it a fixed number of cycles after its own read, so the
  extra reads change only data that nothing samples. The macro model
  returns the old word when port B writes the same word, so no write is
  disturbed.
* 9 holds the March compare of ``u_tile0`` at "equal". Only a faulty SRAM
  could show it, and the bench has no way to make one: the ``mbist`` run
  made 5,120 compares in that controller with no mismatch. The tile's unit
  bench catches a planted bit flip in the same compare.
* 99 loads the coefficient write register on every ``clk_axil`` edge. The
  value can differ only if the write data or ``COEF_WLO`` changes between
  the write's acceptance and the SRAM write. The data register takes new
  data only after the write response, or after ``s_axil_aresetn`` has
  dropped the write, and the write register can then change four
  ``clk_axil`` edges (eight cycles) after the acceptance at the earliest.
  At ``MULTS`` = 5 the broadcast reads a table for at most three cycles in
  a row, which the probe saw in every run, and the longest wait from
  acceptance to SRAM write was 4 cycles (in ``registers``, with a step
  running), with both sources unchanged in every run.
* 109 clears the result flag in the cycles of the sequencer's swap wait in
  which ``all_done`` is 0, in place of the cycle in which it is 1. The flag
  is read only in the idle state, and the wait leaves with the same value
  unless ``all_done`` is 1 in its first cycle. It never is, because ``SWAP`` clears the done flags and the swap's
  own done returns several cycles later. Over 157 swaps the probe saw no
  ``all_done`` in that cycle and no done pulse outside the two wait states.
* 112 drops the ``~sent`` term from the discard of tile 0's load queue, so
  the queue may drop a beat of the discarded group in the cycle in which it
  checks whether the tile took that beat. If the tile took it, that one pop
  is the same. If not, the queue without the mutant drops the same beat one
  cycle later, since a drop goes ahead of a new offer. The flush can
  therefore end at most one cycle earlier, the drain also waits for the
  output of every full group, and the interface notes give no cycle count
  for ``pwr_off_ack``. No run of the bench reaches that cycle in tile 0's
  queue. Probe runs of 72 power-off requests, each with a partial 64-point
  group queued behind tiles stalled by the output, reached it in 28 cycles,
  and their port traces, ``pwr_off_ack`` included, equal the RTL's.

Tile mutants
------------

The tile's own mutant check draws from the tile's RTL and runs the array
testbench on each mutant, placed in ``u_tile0``::

    signoff run signoff/ifp_tile.toml -j 4 --only mutants

On the RTL at 7348db8 it passed its bars with six survivors. The draw
depends only on the RTL, so the rerun after the bench change below drew
the same 50 mutants.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
     - run time
   * - before
     - 28 of 30 (5 proved equal)
     - 16 of 20
     - 9, 30, 90, 92, 99, 100
     - 269 s on 4 cores
   * - MBIST and interpolation timed
     - 28 of 30 (5 proved equal)
     - 19 of 20
     - 9, 30, 92
     - 194 s on 4 cores

MBIST duration
~~~~~~~~~~~~~~

Survivor 90 holds the tile controller's second-access flag at 1, so after
the first write it never reads again and every element takes one cycle a
word. Survivor 100 steps from the first element straight to the last, so
the march only writes 0 and reads 0. Either controller still ends with
``mbist_done`` and no fail. The SRAM models never fail, and the bench may
not reach inside the array to plant a fault, so the length of the march is
what the ports can show. The specification now gives the march and its
length (*Power, clamps and test*): ten accesses a word at one a cycle,
port A and then port B, 10,240 cycles for a tile and for the top.

The ``mbist`` run now starts the tile MBIST and then the top MBIST alone,
with only the MBIST interrupt enabled, and counts the cycles from the
acceptance of the ``MBIST_CTRL`` write to ``s_axil_irq``. It expects 10,240
to 10,272 cycles, which leaves 32 cycles for the start and done paths
through the register file and the sequencer::

    tile MBIST: s_axil_irq 10257 cycles after the start was accepted
    top MBIST: s_axil_irq 10253 cycles after the start was accepted

and on the two mutants::

    ERROR mbist: tile MBIST took 6161 cycles from its start to s_axil_irq, expected 10240 to 10272
    ERROR mbist: tile MBIST took 2065 cycles from its start to s_axil_irq, expected 10240 to 10272

These are 6,144 and 2,048 cycles of accesses plus the same 17 cycles of
paths, as the two mutants predict.

Interpolation rate
~~~~~~~~~~~~~~~~~~

Survivor 99 reloads the interpolator's spacing counter with 7 in place of
3, so the ramp waits eight cycles between outputs where the multipliers
need four. The results are unchanged and only the step grows, from 4,123
cycles to more than 8,210 at 1,024 points. The specification now states
the rate (*Butterfly loop and schedule*): with 16 real multiplies an output,
``MULTS`` = 5 gives an output every four cycles. The bench's bound holds at
any accepted ``MULTS``, since four multipliers also need four cycles.

The ``kernel`` run times three of its interpolation steps in
``STATUS``, from the first response that shows the step to the address of
the last read that shows it. That span lies within the step, so it may not
exceed four cycles an output plus 40 (4,136 cycles at 1,024 points)::

    drawn round 0: interpolation seen running for 4118 cycles
    ERROR kernel: drawn round 0: interpolation of 1024 outputs ran at least 8216 cycles, expected at most 4136

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We checked the other three with a probe bench in the build folder, built
on sign-off's mutated netlist, that records every top port, inputs and
outputs, whenever one of them changes at a falling edge of ``clk``. For
each survivor the traces of the 12 runs, of 8 more (``backpressure`` and
``resets`` with seeds 1, 4, 6 and 7) and of a reset sweep across a swap
equal those without a mutant. Probes of inner signals on the RTL checked
the conditions below over the 12 runs and the sweep.

* 9 also captures a kernel-table row at the start of every twiddle
  butterfly group. Only the interpolation's operand selects read the row,
  and every interpolation output captures its own row at its start, one
  cycle before its first select. A twiddle pass and an interpolation never
  overlap, since a step starts only after the last write of the one before.
  The probe counted 23,438 extra captures and 32,768 cycles of row use,
  none of them after a twiddle capture.
* 30 writes the I/O buffer's exponent from ``ld_exp`` in every cycle, in
  place of the cycle after the line's last beat. After that beat the load
  queue offers the tile nothing until the sequencer releases the line, and
  the release reaches the tile's ``ld_exp`` register one cycle after the
  swap. At all 140 swaps of a complete line the two values were equal. They
  differed at 56 of the 57 swaps of a buffer without a complete line, in
  which results are swapped out early. Such a buffer's exponent reaches
  ``ul_exp`` at the next swap, which unloads nothing, and the corner turn
  takes ``ul_exp`` only with a line's first sample. Since ``tuser`` must be
  the same on every beat of a line, and the tile keeps the last beat's
  value either way, no input stream changes this.
* 92 removes the reset of ``swap_delay``, which turns a swap into
  ``cmd_done`` a cycle later. The flop loads 0 on every tile clock edge
  while ``swap`` is held in reset, and the power sequencer opens the tile
  clock gate four cycles before it releases the tile reset, after ``rst_n``,
  after an off period and at power-on. Every one of the 45 releases past
  the first 20 cycles came after four or five tile clock edges in reset.
  The sweep pulsed ``rst_n`` 0 to 9 cycles after a swap issue, and one of
  the ten pulses reached the tile with ``swap_delay`` at 1. As with the
  ``issue_wait`` reset above, only test mode releases the tile reset with
  no edge in between, and the specification defines no state after test
  mode.

The array's own check, on the same bench, kept its figures and its six
survivors (1, 5, 9, 99, 109, 112): 27 of 30 and 17 of 20 in 690 s on 4
cores. The 12 runs pass on the RTL and took 7.6 s together, and the
tile's function check (lock, design, bench, coverage) passes with 100% of
lines and branches.

What went unchecked
~~~~~~~~~~~~~~~~~~~

* No run plants an SRAM fault, so ``mbist_fail`` is still never 1 in the
  array bench, and the March compare stays excluded from coverage. The
  tile's unit bench flips a bit in bank 3 and sees the fail.
* The MBIST window assumes the top's start and done paths take at most 32
  cycles. The interpolation bound is exercised only at 1,024 points, since
  ``azimuth1024`` is the only case with an interpolation.
* The gate-level runs of the bench were not repeated for this change.
