Coverage closure
================

Sign-off's coverage check on the freeze candidate of the RTL (the run
``ifp_array.rtlfix``, with the register answers on the falling phase of
``clk_axil``) passed the 90% bar but left eight points of the top's bench
unreached. We took each of them to the specification and the interface
notes to decide whether a user at the ports can reach it. Two can, and a
new bench run reaches them. Five cannot at ``MULTS`` = 5 or without a
faulty SRAM, and they are now excluded with their reasons. One was dead
code by construction, and the RTL no longer has it.

.. list-table::
   :header-rows: 1

   * - point
     - reachable
     - reason
     - covered by
   * - ``ifp_sequencer.sv:196`` (else) and ``:197`` (if)
     - yes
     - the early swap is given up when the next group's first beat reaches
       its tile in the cycle in which the program is seen finished
     - run ``+test=swap``
   * - ``ifp_interp.sv:135`` (else) and ``:138`` (else)
     - no
     - at ``MULTS`` = 5 every lane carries taps of both I and Q, so both lane
       masks are nonzero constants
     - exclusion
   * - ``ifp_tile_ctrl.sv:162`` (case 4) and ``:262`` (case ``3'd4``)
     - no
     - a schedule group of four butterflies exists only at ``MULTS`` = 4
     - exclusion
   * - ``ifp_mbist.sv:149`` (if)
     - no
     - the March compare fails only on a faulty SRAM
     - exclusion
   * - ``ifp_tile_ctrl.sv:223`` (else)
     - no
     - dead code, proof below
     - counter removed from the RTL

Early swap against the next group
---------------------------------

When a program ends and the I/O buffer has not been touched by the next
group, the sequencer holds the loads (state ``HOLD``) and swaps the results
out early. If a load was already on its way to a tile in the cycle of that
decision, ``HOLD`` waits for it (line 196, else) and then finds the buffer
touched and goes back to idle (line 197), so the results wait until the
next group is fully loaded. The specification allows only that outcome,
because the buffer then holds a sample of the next group.

The window is one cycle wide, and its place depends on the schedule, so the
``swap`` run searches for it instead of assuming a delay. Each trial sends
a group of 64-point lines (case ``range64``, range compression), then the
first beat of the next group after a delay, and then pauses the input for
1,200 cycles. The first group either leaves in full during the pause (swap
out) or not at all (wait). The outcome turns from wait to swap out at a
single delay, and a bisection between 0 and the group's time-out finds it.
At the last delay that waits, the next group's first beat reaches tile 0
in the cycle in which the program is seen finished, which is the ``HOLD``
case.

Every trial checks:

* no partial group during the pause, and exactly one beat of the next
  group taken,
* a group that waits leaves only after the last beat of the next group,
* every output beat of both groups against the reference model's vectors,
  with nothing beyond them,
* at the end, ``GROUPS`` equal to twice the trials and ``STATUS`` idle.

The run finds the turn at a delay of 282 cycles after the first group's
last beat (14 trials, 1.5 s of the 40 s bench budget). We also ran it on a
scratch copy of the RTL in which ``HOLD`` always goes on to the swap. There
the first group left at a delay of 281 cycles, the next group lost its
first beat and never left, and the run failed::

    ERROR swap: case range64: 128 of 256 output beats after 4000 cycles (256 of 256 input beats taken)
    ERROR swap: register 014 : read 0000001b, expected 0000001c under mask ffffffff

Points that no input reaches
----------------------------

* ``ifp_interp``. Job ``t`` of an output runs on lane ``t mod MULTS``, and
  even jobs are I taps and odd jobs Q taps. With an odd ``MULTS`` every lane
  gets jobs of both parities (lane 0 of 5 runs jobs 0, 5, 10 and 15), so
  ``lane_mask`` is nonzero for every lane and component. The masks depend
  only on the loop index and the parameter.
* ``ifp_tile_ctrl`` lines 162 and 262. ``group_of`` returns 4 only for a
  twiddle stage with ``twiddle_group(MULTS)`` = 4, which needs
  ``coef_rate(MULTS)`` = 4, that is ``MULTS`` = 4. At 5 the groups are 2
  (twiddle and adder stages) and 1, and ``stage_group`` is written with no
  other value.
* ``ifp_mbist`` line 149. The macro models take every control from the
  BIST port while its enable is high, both ports of a two-port macro take the
  same enable, and the march tests one port at a time. The compare can
  therefore fail only on a defect. The bench cannot plant one, because it
  may not reach inside the design or replace a macro model.

Dead code
---------

In ``ifp_tile_ctrl`` the test ``issue_delay == 4'd1`` (line 223) is true
whenever it is evaluated. The invariant is that ``issue_wait`` = 1 implies
``issue_delay`` = 1:

* reset clears ``issue_wait``,
* the only assignment of 1 to ``issue_wait`` is in the ``stage_go`` branch,
  which loads ``issue_delay`` with 1 at the same edge,
* in the ``issue_wait`` branch the invariant makes the inner test true, so
  ``issue_wait`` is cleared at that edge,
* in every other cycle neither register changes.

``issue_delay`` therefore only takes 0 and 1, and ``issue_wait`` alone gives
the one-cycle delay. The counter is removed from the RTL, and ``issue_wait``
now starts the issue counter at the edge after it is set, as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
   * - top, before (``ifp_array.rtlfix``)
     - 1,615 of 1,622 (99.57%)
     - 605 of 613 (98.70%)
   * - top, with the ``swap`` run (``cov_dev``)
     - 1,618 of 1,622 (99.75%)
     - 607 of 613 (99.02%)
   * - top, with the exclusions (``cov_dev``)
     - 1,614 of 1,614 (100%)
     - 604 of 605 (99.83%)
   * - tile, before (``ifp_tile.function``)
     - 874 of 878 (99.54%)
     - 286 of 292 (97.95%)
   * - tile, with the ``swap`` run and the exclusions (``cov_dev_tile``)
     - 870 of 870 (100%)
     - 283 of 284 (99.65%)
   * - top, counter removed (``ifp_array.freeze``)
     - 1,610 of 1,610 (100%)
     - 603 of 603 (100%)
   * - tile, counter removed (``ifp_tile.freeze``)
     - 866 of 866 (100%)
     - 282 of 282 (100%)

Both top runs used ``signoff run signoff/ifp_array.toml -j 3 --only
lock,design,bench,coverage --out build/signoff/cov_dev``, and the tile run
the same on ``signoff/ifp_tile.toml``. The tile's figure before comes from a run on the RTL
before the register-answer change, which touched no tile module. The
bench's simulation time went from 17.8 s to 18.8 s over twelve runs. Mutants and the gate-level runs
were not repeated with the new run.
