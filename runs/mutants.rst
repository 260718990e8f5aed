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
