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
   * - ``MULTS`` = 5, frozen RTL, reset at a stage start in the ``resets`` run
     - 28 of 30 (1 proved equal, 1 set aside)
     - 18 of 20 (3 proved equal, 2 set aside)
     - 5, 10, 99, 110
     - 1,048 s on 3 cores

Mutant 24 inverted the ``clk`` input of the test-mode clock mux in
``ifp_clkrst``. The ``resets`` run now holds ``test_mode`` at 1 with
``scan_en`` at 0 for 15 cycles once the array is idle and checks that
``axil_aclk`` follows ``clk`` in both phases, which catches it.

Survivor 2 of the frozen RTL removes the reset of ``issue_wait`` in the
controller of ``u_tile2``. The flop is 1 for exactly one cycle after a stage
start and starts the issue counter on the next edge. Without its reset it
still loads its next state on every edge, and that state is 0 whenever
``stage_go`` is 0, which the reset ensures. The mutant therefore shows only
when the tile reset is asserted on the edge after a stage start and released
with no tile clock edge in between. With ``test_mode`` at 0 that never
happens, because only the power-up order releases the tile reset, and it
opens the tile clock gate four cycles before. This holds after ``rst_n``,
after an off period and at power-on from any start state.

In test mode the power sequencer releases the tile reset and opens the clock
gate at once. We take the interface notes to mean that a tile released this
way, already reset and given no command, is in the same state as after the
power-up order, so a group that follows must match the model. The
``resets`` run now ends with that sequence. A group of 1,024-point lines
starts the program, ``rst_n`` falls, and ``pwr_off_req`` holds the array off
through the reset. Test mode then releases the tiles, the power-up order
runs under it, and one group of the ``range64`` case follows at once. With
the mutant, tile 2 leaves reset in the middle of a spurious stage as long
as the one the reset cut (512 cycles for the first forward stage), which
still runs when the 64-point group is swapped in.

The reset has to land on one edge, so the run first reads ``STATUS`` back
to back after the last beat of a group to bracket the rise of ``BUSY``, and
then sweeps the core reset one cycle at a time over the bracket and six
cycles beyond it. On the frozen RTL the last read that shows the array idle
is taken 9 cycles after the last beat and the first that shows ``BUSY``
returns after 19, so the sweep puts the core reset 10 to 25 cycles after the
last beat (16 trials after the bracketing one). We ran the run on a scratch copy of
the RTL in which only the controller of ``u_tile2`` has ``issue_wait`` in a
flop of its own without reset, as the mutant has it. It fails at the trial
with the core reset 18 cycles after the last beat, one edge after the stage
start, with the exponent and the samples of line 2 wrong in all 64 beats
that carry it::

    ERROR resets: group 0 beat 1 (sample 0, lines 2 and 3): expected tlast 0 tuser 0003 tdata 00000000011e0080, seen 0 0001 00000000063e096f
    BENCH FAIL: 64 errors in test resets

The same copy passes when the array is powered up in the normal order after
each of these resets, which confirms that the edges in reset hide the
mutant. A copy in which ``issue_wait`` holds its value through the reset
fails both ways. Sign-off's own mutant run (``mut_dev_mutants``) now catches
mutant 2 in the run ``test=resets,seed=2`` with the same lines. Both
``resets`` runs take the sweep, and the bench's simulation time went from
18.5 s to 20.9 s over twelve runs. Coverage stays at 100% of lines and
branches at both levels (``mut_dev`` and ``mut_dev_tile``).

The other survivors change nothing at the ports. We checked each with a
probe bench that watches the inner signals, outside the repository, over
all runs of the testbench:

* 6 holds the read enable of one bank's port A at 1. That port never
  writes, and every user of its data samples it a fixed number of cycles
  after its own read, so the extra reads change only data that nothing
  samples.
* 10 holds the MBIST compare at "equal". Only a faulty SRAM could show it,
  and the testbench has no way to make one. The tile's unit testbench
  catches a planted bit flip in the same compare.
* 15 lets the corner turn report idle while its second half is full. Every
  place that reads that flag also needs the output stream and the unload to
  be idle, which they never are while the half is full.
* 99 loads the coefficient write register on every edge. The value can
  only differ if the data register changes between the write's acceptance
  and the SRAM write, which takes at least eight cycles, while the write
  lands within two.
* 110 clears the result flag early in the sequencer's swap wait. The flag
  is read only in the idle state, which the wait always leaves with the
  same value.
