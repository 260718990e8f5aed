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

No port can therefore show survivor 2 in use. In test mode the power
sequencer releases the tile reset and opens the clock gate at once, so the
mutant shows there: a ``resets`` run that swept the core reset across a
stage start, released the tiles by test mode and then checked a group
against the model caught it on the RTL (sign-off's mutant run, 28 of 30 and
18 of 20). The same run failed on the tile's netlists in the gate-level
check, from every start::

    ERROR resets: group 0 beat 0 (sample 0, lines 0 and 1): expected tlast 0 tuser 0408 tdata feaffd1ffdfcf423, seen 0 0408 013d0135fbadf4d4

Synthesis replaces the hold multiplexers of enabled registers by clock
gates whose test enable is ``test_mode``, so in test mode every such
register loads its data input on each edge, where the RTL holds it. The
specification defines no state after test mode, and the check asked for
one, so the extension was withdrawn and survivor 2 stays with the proof
above.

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
