Image-formation array: specification
=====================================

The image-formation array runs the range-Doppler and chirp-scaling steps of
a SAR payload processor on lines of up to 1,024 complex samples. Four
identical transform tiles (``ifp_tile``, instances ``u_tile0`` to
``u_tile3``) compute one line each in lockstep. An always-on top
(``ifp_array``) holds the clocks and resets, the power sequencer and clamps,
the AXI4-Lite register file, the step sequencer, the twiddle and reference
tables, the input distribution, the corner-turn buffer and the output
stream. The tiles sit on VDD_ARRAY, which the payload switches off between
imaging passes. The top sits on VDD_AON.

What software and the neighbouring blocks see at the ports is specified in
the interface notes (*Image-formation array: interface*). This document
covers the function, the arithmetic that the reference model reproduces bit
for bit, the schedule, the power and test plan, and the floorplan with its
derived sizes.

The step order follows the multidimensional DFT dissertation (*Multidimensional
DFT and transpose-free SAR imaging*, Chapter 5, Section 5.2). The bank division
and the shared multiplier array follow the SAR 3D-integration dissertation
(*Three-dimensional integration of SAR processors*, Chapter 5, Section 5.1 and
Chapter 6, Section 6.1.6).

Data flow
---------

A group is four lines of ``L`` samples, one per tile, with ``L`` = 64, 256
or 1,024 (register ``LINE_LEN``). The input stream interleaves the four
lines beat by beat: beat ``4i + t`` of a group carries samples ``2i`` and
``2i + 1`` of line ``t``, which goes to tile ``t``. Each tile therefore
loads at most half a sample per cycle, which is the rate at which the
corner turn unloads it, so loading can follow unloading in every tile.

The beats reach the tiles through load queues, one beside each tile's
pins. The pin stage at the west edge registers every beat taken at the
port together with its tile (the beat index modulo 4), the tag bit of its
group and whether it ends its line. This entry is copied every cycle into a
register between the pins of tiles 0 and 2 and into one between the pins of
tiles 1 and 3, and each queue is written from the copy on its side. A beat
taken at the port is offered to its tile on ``ld_valid`` three cycles later
at the earliest, in every tile alike. A queue offers its head for one cycle
and reads ``ld_ready`` back through a register, so it passes at most one
beat in three cycles, against one beat in four cycles that a tile receives
at full rate.

The queues are too far away for ``s_axis_tready`` to follow their fill, so
the pin stage keeps a credit count for each queue. A credit is taken in the
cycle after the pin stage and comes back through a flag register beside the
queue and its copy in the west strip, two cycles after the beat has left.
The port is ready only while every count is below the queue depth of five,
because ``tready`` is a register and three beats can still be taken before
it falls, each for a different tile. A beat holds its credit for at least
six cycles, so at full rate one or two places of a queue are in use and the
others cover the cycles in which a tile holds ``ld_ready`` low.

The sequencer's load controls (``load_hold``, ``io_release``, the discard of
a partial group and the tile hold) reach the queues through one copy on each
side, and every queue reports its flags (line done, touched, beat offered,
beat sent, place freed) through one register in the west strip, so every
wire between the west strip and an east queue runs from a register to a
register. A queue therefore acts on a control one cycle after the sequencer
sets it, and the sequencer sees a queue's state one cycle after the queue
does (see Command timing for the hold before an early swap). At power-down
a partly loaded group is dropped from the queues by its tag, and the input
counts as flushed only once every credit has come back.

.. list-table:: Registers of the input distribution
   :header-rows: 1

   * - registers
     - placed
   * - pin stage (``pin_*``), ``credit``, group count and discard
     - beside the ``s_axis_*`` pins
   * - ``entry_west``, ``push_west``, ``load_hold_west``,
       ``io_release_west``, ``discard_valid_west``, ``discard_tag_west``,
       ``tile_hold_west``
     - west strip, between the pins of tiles 0 and 2
   * - ``entry_east``, ``push_east``, ``load_hold_east``,
       ``io_release_east``, ``discard_valid_east``, ``discard_tag_east``,
       ``tile_hold_east``
     - east strip, between the pins of tiles 1 and 3
   * - load queue ``g_tile[t]`` (entries, ``ready_seen``, ``load_*`` drivers,
       ``sent``, ``line_done``, ``touched``, ``freed``)
     - beside the pins of tile ``t``
   * - ``line_done_west``, ``touched_west``, ``ld_valid_west``,
       ``sent_west``, ``freed_west``
     - west strip, at the sequencer

Every tile holds two line buffers. One is the compute buffer, on which the
step program runs. The other is the I/O buffer, which first unloads the
results of the previous group and then loads the next line. A load may
write a word only after the result in that word has been unloaded. When the
program has finished and the I/O buffer is either fully loaded or not yet
touched by the next group, the sequencer swaps the two buffers in all four
tiles at once. Results therefore leave as soon as their program is done,
and do not wait for the next group. A swap that takes results out waits
until the results swapped out before have left the tile.

The unload side runs through the corner turn. One half fills from the four
tiles while the other drains to the output stream, which carries, for each
sample index ``n``, one beat with sample ``n`` of lines 0 and 1 followed by
one beat with sample ``n`` of lines 2 and 3.

Number formats
--------------

* A sample is ``{I[15:0], Q[15:0]}``, each a two's-complement integer. In a
  32-bit word, I is in bits 31 to 16 and Q in bits 15 to 0. A 64-bit beat
  or coefficient word holds element 0 in bits 31 to 0 and element 1 in bits
  63 to 32.
* A line carries one block exponent ``e`` (8-bit two's complement). The
  value of sample ``x`` is ``x * 2**e``. Exponent sums saturate at +127.
* Twiddles and reference values use the sample format as Q1.15 fractions.
  Tables written by software should keep every component in -32767 to
  +32767. Twiddle values are ``round(32767 cos a)`` and ``round(-32767 sin a)``
  for ``W = exp(-j a)``.
* Kernel coefficients are 12-bit two's-complement Q1.11 values.

Arithmetic
----------

The reference model (``model/ifp_model.py``) implements this section bit
for bit, and the RTL must match it on every output sample and exponent.

Signed width
  The signed width ``w`` of a set of samples is the smallest ``w`` for
  which every I and Q component ``v`` satisfies ``-2**(w-1) <= v <
  2**(w-1)``. An all-zero set has ``w = 1``.

Block scaling
  Every transform stage and every multiply pass first shifts each input
  component right by ``sh = max(0, w - 13)``, where ``w`` is the signed
  width of the whole line as written by the previous pass (or by the load).
  The shift rounds half up: ``(v + 2**(sh-1)) >> sh`` for ``sh > 0``, an
  arithmetic shift, so a shifted component lies in -4096 to +4096. The
  line exponent grows by ``sh`` (the data is shifted even where the
  exponent has saturated). Thirteen bits leave
  two bits for the radix-4 sum and half a bit for the complex product, so
  no stage output can overflow. An interpolation pass does not shift.

Radix-4 butterfly
  With inputs ``x0`` to ``x3`` (after the shift), the forward butterfly is::

      y0 = x0 +   x1 + x2 +   x3
      y1 = x0 - j*x1 - x2 + j*x3
      y2 = x0 -   x1 + x2 -   x3
      y3 = x0 + j*x1 - x2 - j*x3

  and the inverse butterfly swaps the signs of ``j`` (``y1`` and ``y3``
  change places). The sums are exact.

Complex product
  A product ``(a + jb)(c + jd)`` is formed exactly and then rounded::

      re = sat16((a*c - b*d + 2**14) >> 15)
      im = sat16((a*d + b*c + 2**14) >> 15)

  ``>>`` is an arithmetic shift and ``sat16`` clamps to -32768 to +32767.
  The hardware forms it with three real multiplies,
  ``k1 = c(a + b)``, ``k2 = a(d - c)``, ``k3 = b(c + d)``,
  ``re = k1 - k3``, ``im = k1 + k2``, which is exact and so gives the same
  result. The inverse transform uses the conjugate twiddle ``c - jd``.
  Saturation can act only in a reference or phase multiply, whose values
  can exceed unit magnitude.

Forward transform (decimation in frequency)
  ``L = 4**D`` (``D`` = 3, 4 or 5). The line is in natural order. Stage
  ``s`` = 1 to ``D`` uses ``M = L / 4**(s-1)``. Butterfly ``(b, k)``, with
  ``b`` from 0 to ``4**(s-1) - 1`` and ``k`` from 0 to ``M/4 - 1``, reads
  and writes positions ``p_i = b*M + i*M/4 + k`` for ``i`` = 0 to 3. Output
  ``y_j`` is multiplied by the twiddle ``W_M**(j*k)`` for ``j`` = 1 to 3
  and written to ``p_j``. All three legs are multiplied in every butterfly
  of such a stage, also where ``k = 0`` and the twiddle is 32767, which
  is why those products change a value of -16384 to -16383. Stage ``D``
  has ``M = 4`` and no twiddle product.
  The result ``X[f]`` ends at position ``rev(f)``, where ``rev`` reverses
  the ``D`` base-4 digits.

Reference multiply
  When the forward step has its reference option, every output of stage
  ``D`` at position ``p`` is multiplied by reference entry ``R + p``, where
  ``R`` is the step's reference base in entries, taken modulo 1,024. The
  reference table is therefore written in digit-reversed order.

Inverse transform (decimation in time)
  The line is in digit-reversed order and leaves in natural order. Stage
  ``s`` = 1 to ``D`` uses the same ``M``, butterfly indices and twiddle
  indices as the forward stage ``s``, with the conjugate twiddle and the
  inverse butterfly, at positions::

      p_i = rev_(D-s)(k) * 4**s + i * 4**(s-1) + rev_(s-1)(b)

  where ``rev_n`` reverses ``n`` base-4 digits. This is the
  decimation-in-time graph with the twiddles of each stage applied at the
  write-back of the stage before it, so every pass in the tile is a
  butterfly followed by its products. The adder-only pass of the inverse is
  therefore its last stage in the order of computation. The inverse is not
  divided by ``L``: the output is ``x[t] = sum_f X[f] W_L**(-f*t)`` times
  ``2**e``.

Multiply pass
  Every position ``p`` is multiplied by reference entry ``R + p``, in
  groups of four positions ``4m`` to ``4m + 3`` that lie in four banks.
  There is no butterfly.

Interpolation
  An 8-tap resampler with a linear position ramp. With the tile's offset
  ``O`` (unsigned, 10 integer and 16 fraction bits) and step excess ``S``
  (unsigned, 16 fraction bits), output ``n`` = 0 to ``L - 1`` uses::

      pos = O + n * (65536 + S)          (exact, 28 bits)
      q   = pos >> 16
      ph  = (pos >> 13) & 7
      out[n] = sat16((sum_t K[ph][t] * x[q + t - 3] + 2**10) >> 11)

  for I and Q separately, with ``t`` from 0 to 7 and ``x[m] = 0`` outside
  0 to ``L - 1``. ``K[ph][t]`` is the tile's kernel table. Because
  ``O >= 0`` and the step is at least one sample, every position is read
  before it is overwritten and the pass runs in place. The exponent does
  not change.

Width tracking
  Every pass records the signed width of everything it writes, and the
  load records the width of the loaded line. Together with the exponent,
  this width travels with the buffer through a swap.

Tables
------

The twiddle table holds the 1,023 twiddles of a 1,024-point transform in
the order in which the stages use them, two per 64-bit word. The segment
for ``M`` holds, for ``k`` from 0 to ``M/4 - 1`` and ``j`` from 1 to 3,
entry ``3k + j - 1`` = ``W_M**(j*k)``. A shorter transform uses the
segments of its own values of ``M``.

.. list-table::
   :header-rows: 1

   * - segment ``M``
     - words
     - entries
   * - 1,024
     - 0 to 383
     - 768
   * - 256
     - 384 to 479
     - 192
   * - 64
     - 480 to 503
     - 48
   * - 16
     - 504 to 509
     - 12
   * - 4 (unity, never read)
     - 510 to 511
     - 3

The reference table holds 1,024 entries, two per word. A step names its
base as a word address (``R`` in entries is twice that), so a shorter line
can keep several phase functions in the table.

Coefficient broadcast
---------------------

The top reads one 64-bit coefficient word per request and sends it to all
four tiles at once. A tile raises ``coef_req`` for one cycle for each word
it needs, and the word is on its ``coef_data`` port exactly five cycles
later. Between the top's SRAM read edge and the tile's multiplier operand
register there are exactly five registers in every tile: the SRAM output
register, the fork register, the strip register at the tile, the tile's
input register and the operand register.

The sequencer hands out words in a fixed order, so tiles need not send an
address. For every transform stage that has twiddle products, the segment
of that stage's ``M`` is read from its first to its last word once for
each value of ``b`` (``4**(s-1)`` times). This order is the same for the
forward and the inverse transform, which is why the inverse visits its
butterflies in the ``(b, k)`` order given above. A stage with the
reference multiply reads reference words ``base`` to ``base + L/2 - 1``,
two per butterfly. A multiply pass reads the same words. Adder-only stages
and interpolation read nothing.

Butterfly loop and schedule
---------------------------

The multiplier array has ``MULTS`` real 16 by 18 multipliers (parameter of
``ifp_mult_array`` and ``ifp_tile``, 5 in this design, 4 to 8 allowed), so it
completes ``MULTS / 3`` complex products a cycle. A butterfly with
twiddles needs three complex products, which is nine real multiplies.
Interpolation needs 16 real multiplies an output, so at ``MULTS`` = 5 it
gives an output every four cycles.

The loop from bank read to write-back is at most 11 cycles:

#. address register
#. SRAM read
#. DOUT register
#. read crossbar, block shift and first adder level
#. second adder level and the multiplier pre-add
#. multiplier stage 1
#. multiplier stage 2
#. product spread (up to two cycles, three at 4 or 5 multipliers)
#. combine and round
#. write crossbar register, which drives the SRAM write

A stage cannot start before the last write of the stage before it, so each
stage ends with a drain of at most 12 cycles. Adder-only stages issue two
butterflies in three cycles, the same rate as a stage with twiddles at
``MULTS`` = 6, so that load and unload keep free bank slots in every stage.

.. list-table:: Cycle budget for one group of 1,024-point lines
   :header-rows: 1

   * - step
     - ``MULTS`` = 6
     - ``MULTS`` = 4
   * - forward stages 1 to 4, 256 butterflies with three products each
     - 4 x 384
     - 4 x 576
   * - forward stage 5 with the reference multiply, 1,024 products
     - 512
     - 768
   * - inverse stages 1 to 4
     - 4 x 384
     - 4 x 576
   * - inverse stage 5, adders only, two butterflies in three cycles
     - 384
     - 384
   * - ten stage drains of at most 12 cycles, two swaps
     - about 130
     - about 130
   * - group of four lines
     - about 4,100
     - about 5,900

The target is 5,900 cycles a group, so ``MULTS`` = 6 leaves about 30% of
margin and ``MULTS`` = 4 leaves none. The coefficient bus gives two
coefficients a cycle, exactly what stages with twiddles use at ``MULTS`` =
6, so more multipliers gain nothing on the transform.

At ``MULTS`` = 4 the products of a group of four butterflies spread over
nine phases, while the tile controller reads the four on consecutive phases,
so the loop grows to 11 to 14 cycles and 4 does not keep it as built.
Reading each butterfly in the phase of its first multiply would keep 11
cycles at 4, but that schedule is not in the RTL. ``MULTS`` is
5 (a loop of 11 cycles and about 5,370 cycles a group), the value nearest
the cell estimate that does.

Memories and bank map
---------------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - tile banks
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4 a tile, 16
     - two line buffers, 256 words a line in each bank
   * - twiddles
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - twiddle table
   * - reference
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - reference and phase functions
   * - corner turn
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - ping-pong halves

Sample ``n`` of a line lives in bank ``(sum of the base-4 digits of n) mod
4`` at word ``256 * buffer + (n >> 2)``. The four samples of every
butterfly differ in one digit, so they lie in four different banks, and so
do positions ``4m`` to ``4m + 3``. Both ports of every bank can read and
write. The computing line has priority on both ports. Load and unload take
free slots through small FIFOs. At two butterflies in three cycles each bank
sees two reads and two writes in every three cycles, which leaves two slots
for load and unload.

A corner-turn half holds ``min(L, 128)`` samples of each of the four lines,
at word ``4n + t`` for sample ``n`` of line ``t``. It fills on both ports
from the four tiles (two samples a cycle) and drains on both ports (two
words a cycle, one output beat).

SRAM timing sets the pipeline. At the slow corner the clock-to-output of
the macros is about 6.6 ns of the 8.695 ns period, so every DOUT goes into
a register at the macro's pin edge with no logic in between. Input hold
reaches 1.4 ns at the slow corner and 0.4 ns at the fast one. ``A_DLY``
and ``B_DLY`` are tied to 1.

Step program
------------

The program is up to eight steps in registers ``STEP0`` to ``STEP7``, run
in order for every group. A step is one of:

.. list-table::
   :header-rows: 1

   * - step
     - input order
     - output order
     - coefficients
   * - forward transform, with or without the reference multiply
     - natural
     - digit-reversed
     - twiddles, reference
   * - inverse transform
     - digit-reversed
     - natural
     - twiddles
   * - multiply by a phase function
     - any
     - same
     - reference
   * - interpolation
     - natural
     - natural
     - kernel table

Range compression is a forward transform with the reference multiply
followed by an inverse transform. Chirp scaling in the range-Doppler
domain is a phase multiply, a forward transform with the reference multiply
and an inverse transform, followed by a phase multiply for the residual
phase. Range-migration correction is an interpolation on natural-order
lines. A program must end in natural order. The sequencer does not check
the order.

Command timing
  The sequencer issues a command (a swap or a step) from one set of issue
  registers in the west strip, at the west end of the channel between the
  tile rows. Each tile's own driver register copies the set on the next
  edge, so all four tiles see the command in the same cycle, two cycles
  after the sequencer enters state SWAP or STEP. Kernel-table writes leave
  through issue registers of the same depth, so they reach the tiles in the
  order in which the sequencer decided them. On the way back, ``cmd_done``,
  ``ld_full``, ``mbist_done`` and ``mbist_fail`` pass the clamp, a strip
  register beside the clamp and the sequencer's input register, and reach
  the sequencer's logic two cycles after the tile pin.

  A command therefore costs four cycles outside the tile, two more than with
  one register each way. The range program has three commands a group (a
  swap, the forward transform and the inverse), so a group takes about six
  cycles more. The bench's ``workload`` run measures 5,368 cycles a group.

  A drain that swaps out results early first holds the loads (state HOLD).
  The load queues beside the tiles see the hold one cycle late and report
  their state one cycle late, so the sequencer ignores the first two cycles
  of HOLD and reads ``load_quiet`` and ``io_touched`` from the third.

Clocks and resets
-----------------

``clk`` is the core clock, 115 MHz (8.695 ns). ``clk_axil`` is ``clk``
divided by two (17.39 ns). It is made by a divider flop, clocked from the
clock trunk about one leaf level early, followed by a clock buffer, and is
forwarded unchanged on the output port ``axil_aclk``. The AXI4-Lite master
uses ``axil_aclk``, so the AXI4-Lite port is timed at the pin. No clock is
asynchronous. In test mode a clock mux replaces ``clk_axil`` by ``clk``.

``rst_n`` is sampled by two flops on ``clk`` with no asynchronous clear, so
both of its edges are synchronous. When the synchronized reset falls, the
divider first stops with ``clk_axil`` low, and the core reset is asserted
on the next ``clk`` edge after that. On release the core reset is
released first and the divider restarts two cycles later. The divider's
data input therefore never sees an asynchronous edge, and ``clk_axil``
never carries a short pulse.

The core reset leaves the chain through three equal registers on ``clk``,
one for each region of the floorplan (see Crossings). All three load from
the same stage and so assert and release at the same edge. Each drives the
asynchronous clears of its own region through a test-mode bypass, so its
assertion and release are timed as recovery and removal over one region
only. Synthesis keeps the three registers apart.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - units and registers
   * - ``u_clkrst.core_reset_west``
     - ``core_rst_west_n``
     - register file, sequencer with the drivers of tiles 0 and 2, power
       sequencer, window answer registers, input pin stage and the load
       queues of tiles 0 and 2, strip registers and MBIST start of tiles 0
       and 2
   * - ``u_clkrst.core_reset_south``
     - ``core_rst_south_n``
     - coefficient store, top MBIST controllers, corner turn, output stream
   * - ``u_clkrst.core_reset_east``
     - ``core_rst_east_n``
     - load queues of tiles 1 and 3, drivers, strip registers and MBIST
       start of tiles 1 and 3

The corner turn and the output stream take the south reset as whole units.
Their SRAMs and port registers lie along the south strip, and the corner
turn's capture registers and queues reach from the west strip to the east
one, so the south copy above the middle of the SRAM row is the nearest to
all of them. They took the east reset until the routed top-13: there the
east copy, at the east mouth of the channel between the tile rows, drove
240 clears spread over the whole die, and sign-off read recovery -1.583 ns
on 35 of them (runs record *Top on the new outline*, The east core reset
at placement).

The sequencer reads ``LINE_LEN``, ``PROG_LEN`` and every field of ``STEP0``
to ``STEP7`` through copies on ``clk`` in the west strip. The copies load
every cycle and take the registers' reset values with the west core reset.
A register changes only at a rising edge of ``clk_axil``, which is also a
``clk`` edge, and its copy follows at the next ``clk`` edge, at which
``clk_axil`` falls. At the next rising edge of ``clk_axil``, the first at
which the master can see the write response, the copy therefore equals the
register. A step issued in the one cycle between the write and the copy
uses the whole old value of its ``STEPk``, because operation, reference
option and base are copied at the same edge. The input stream's group count
reads the sequencer's copy of ``LINE_LEN``. The tile drivers (``cmd_len``)
and the corner turn (``u_corner_turn.line_len_east``) hold a further copy,
two cycles behind the register. The interface notes restrict writes of
``LINE_LEN`` to times when no group is in the array, which covers both.
``INTERP_OFFSETt`` and ``INTERP_STEPt`` are sampled into the issue registers
when a step is issued and need no copy.

``s_axil_aresetn`` is synchronous to ``axil_aclk`` and resets only the
AXI4-Lite handshake. The interface notes give what each reset does alone.

Power, clamps and test
----------------------

The UPF (``upf/ifp_array.upf``) has two domains. PD_ARRAY holds the four
tiles on VDD_ARRAY. PD_TOP holds the rest on VDD_AON, with VSS shared. One
isolation strategy clamps every tile output to 0 in PD_TOP, controlled by
the power sequencer's isolation enable. The clamps are AND gates of the
library (``sg13g2_and2_1``) in ``ifp_clamp``. There are no level shifters,
because both rails are at 1.2 V, and no switch, because the regulator is
outside.

The power sequencer (``ifp_power_ctrl``) turns the array off in this order:

#. On ``pwr_off_req`` the input stream stops at once and ``CTRL.RUN`` is
   cleared. A partly loaded group is discarded, and the number of its beats
   is kept in ``STATUS``.
#. Every fully loaded group runs its program and is unloaded through the
   corner turn. This waits on ``m_axis_tready``.
#. The clamps close, the tile reset is asserted on the next cycle, the tile
   clock gate closes on the cycle after, and ``pwr_off_ack`` rises on the
   cycle after that.

When ``pwr_off_req`` falls (once VDD_ARRAY is back), the tile clock gate
opens with the tiles still in reset, the reset is released four cycles
later, the clamps open two cycles after that, and ``pwr_off_ack`` falls on
the next cycle. The tiles then hold cleared kernel tables, and the input
stream stays stopped until software sets ``CTRL.RUN`` after rewriting them.

The core reset puts the sequencer in the off state: clamps closed, tiles in
reset, tile clock gated and ``pwr_off_ack`` high. After the reset it stays
there while ``pwr_off_req`` is 1, and otherwise runs the power-up order
above. The clamps therefore stay closed when the payload boots, or resets
the core, with VDD_ARRAY still off.

While ``test_mode`` is 1 the sequencer holds the clamps open, the tile
reset released and the tile clock gate open, so that its own scan flops
cannot cut or clear the tile chains.

The design has full scan: four chains in each tile and four in the top, 20
in all, one for each pair of scan ports, each within one rail. The chain
length follows from the flop count and the 20 ports. Each tile has 4,644
flops (run tile-r5) and the top 7,150 with the registered crossings (run
top-8), so the chains are 1,161 flops in a tile and 1,787 or 1,788 in the
top, balanced within one flop at each level. The longest chain shifts in
about 72 us at 25 MHz. The divider flop stays out of the chains, because the test
clock mux passes ``clk`` around it in test mode. Tile scan outputs pass the
clamps. The scan ports stand in the RTL with their outputs
tied low, and the flow stitches the chains by location. Clock gates use
``sg13g2_slgcp_1`` with the test enable driven by ``test_mode``.

Every SRAM is tested by a March C- controller (``ifp_mbist``) on its BIST
port: one in each tile for its four banks and one in the top for its four
SRAMs. Software starts them and reads the result through registers.

The march writes 0 to every word, then reads 0 and writes 1 word by word
upwards, reads 1 and writes 0 upwards, reads 0 and writes 1 downwards,
reads 1 and writes 0 downwards, and finally reads 0 from every word. That
is ten accesses a word at one access a cycle. A controller tests its
memories in parallel, and a two-port macro through port A and then port B,
so a tile's march over 512 words takes 10,240 cycles. The top's march takes
as long, set by the two-port corner-turn SRAMs, while the single-port
coefficient SRAMs finish after 5,120 cycles.

Floorplan
---------

The die is a 3:2 rectangle of 4,005 by 2,670 um (10.69 mm2). The four tiles
form a 2 by 2 cluster in the north and centre, with a 36.48 um channel
between the columns and a 37.8 um channel (ten rows) between the rows. The top fills a U around
them: a west strip, a south strip and an east strip.

Tile
  1,790.4 by 1,107.54 um, wider than tall. The banks (685.5 by 219.8 um
  each) sit in two rows, the north pair in R0 and the south pair in MX,
  with their pin edges facing a central logic band of about 637 um that
  spans the tile. The bank pairs keep an east margin of about 105 um, and
  the rest of the width lies at the pin end in the west, for the port
  registers. The datapath sits in the middle of the band and the pins on its
  west end, at the band's height. Tile utilization is standard-cell area
  (fill, decap and taps left out) over the core area less the macros and
  their halos, at most 52% at the final stage.

Cluster
  The west tiles (``u_tile0`` north, ``u_tile2`` south) are placed R0 and
  the east tiles (``u_tile1``, ``u_tile3``) MY, so that every tile's pin
  edge faces a strip of the top.

West strip
  Input stream and AXI4-Lite pins, register file, sequencer, input
  distribution and the load and command drivers of tiles 0 and 2. The
  southwest corner holds the clock entry, reset and power control, with the
  AXI4-Lite pins just above it. The input stream's pins are centred on the
  west mouth of the channel between the tile rows, where the beats fork to
  the four load queues, so that no beat runs along the strip beside
  ``u_tile2`` before it forks.

South strip
  The four top SRAMs in one row of about 2,940 um, in the order corner
  turn 0, twiddles, reference, corner turn 1. The coefficient pair stays at
  the centre, so the broadcast legs to the west and east are alike.

East strip
  Output stream, corner-turn control, and the drivers of tiles 1 and 3.
  Clamps sit in the strip next to each tile's pins, and every clamped
  output is registered right after its clamp.

Crossings
  The top is divided into three regions, and every register belongs to the
  region in which it is placed.

  .. list-table::
     :header-rows: 1

     * - region
       - contents
       - extent on the outline
     * - west
       - west strip, southwest corner, south strip under the west tiles
         (corner-turn SRAM 0)
       - x below 194 um, and x below about 1,200 um in the south strip
     * - south
       - coefficient SRAM pair and the logic at its pin edges
       - about 1,200 to 2,800 um in the south strip
     * - east
       - east strip, south strip under the east tiles (corner-turn SRAM 1)
       - x above 3,811 um, and x above about 2,800 um in the south strip

  Tiles 0 and 2 face the west region, tiles 1 and 3 the east. A net crosses
  when its driver and a load lie in different regions, and a tile pin
  belongs to the region that it faces. A crossing runs from a register in
  the source region through wire and buffers only to a register in the
  destination region. The placement script fixes the register at each end
  of the wire and leaves the logic on either side to the placer.

  The wire budget of a crossing at the slow corner is the period of 8.695 ns
  less 0.26 ns of uncertainty, about 0.9 ns of skew between the west and
  east clock taps (top-6), 0.45 ns clock-to-output and 0.58 ns setup of a
  scan flop, which leaves about 6.5 ns. The longest crossing, from the
  issue registers at the west end of the row channel to the drivers of
  tiles 1 and 3, is about 4.2 mm, so it needs about 1.5 ns/mm. A 5.04 mm
  register-to-register crossing of top-6 met setup with 1.9 ns to spare.

  .. list-table::
     :header-rows: 1

     * - crossing
       - source register
       - destination register
     * - commands, kernel writes
       - ``u_sequencer.issue_valid``, ``issue_op``, ``issue_ref``,
         ``issue_unload``, ``kernel_valid``, ``kernel_entry``,
         ``kernel_data`` (west)
       - drivers of tiles 1 and 3 (east)
     * - interpolation lanes of tiles 1 and 3
       - ``interp_offset`` and ``interp_step`` of lanes 1 and 3 in the
         register file (west)
       - ``u_sequencer.issue_offset`` and ``issue_step`` of lanes 1 and 3,
         at the south end of the east strip (east), reached along the south
         strip
     * - line length
       - ``u_sequencer.config_line_len`` (west)
       - ``cmd_len`` drivers of tiles 1 and 3, ``u_corner_turn.line_len_east``
         (east)
     * - tile status
       - strip registers beside the clamps of tiles 1 and 3 (east)
       - ``u_sequencer.done_in``, ``full_in``, ``tile_mbist_done``,
         ``tile_mbist_fail`` (west)
     * - tile MBIST start
       - ``u_sequencer.mbist_start`` (west)
       - ``tile_mbist_start`` of tiles 1 and 3 (east)
     * - coefficient words
       - ``u_coef_store.fork_west``, ``fork_east`` (south)
       - ``coef_data`` drivers (west, east)
     * - core reset
       - ``u_clkrst.reset_delay`` (west)
       - ``core_reset_south``, ``core_reset_east``
     * - input beats and load controls
       - input pin stage and its copies (west)
       - load queues of tiles 1 and 3 and their copies (east), and back

  The following crossings still carry logic on the wire and are open
  items, because no failing path of top-6 lies on them or because their
  registered form needs more design:

  * the corner turn, whose fill and drain muxes, ``filled`` flags and
    output half mux span both corner-turn SRAMs, whose west queues read
    ``line_len_east``, and whose line-done and idle signals reach the
    sequencer through logic;
  * the load enable of the issue lanes of tiles 1 and 3, which the
    sequencer decodes from its state in the west;
  * the coefficient order from the sequencer to the coefficient SRAMs
    (address and enable, which met timing on top-6);
  * the coefficient window request and answers between the register file
    and the coefficient store;
  * ``GROUPS`` and the group event, read in the west from the output stream;
  * the pending reset into the output stream, and the top MBIST start,
    done and fail between the sequencer and the three SRAM controllers;
  * the clamp enable, tile reset and tile clock enable from the power
    sequencer, whose tile reset cone the flow copies beside each tile.

Derived sizes
  * Tile area. The routed tile of the first full pass (run tile-r4) has
    671,938 um2 of standard cells. At 52% that needs 1.29 mm2 of free core.
    The four banks with their 10 um halos take about 648,000 um2 (two pairs
    of 1,401 by about 231 um), so the core needs about 1.94 mm2.
  * Tile outline. The bank pair is 1,381 um wide with its gap, and the
    band between the rows must hold the 269 tile pins (about 250 um at
    every second Metal3 track) and the datapath. A core of 1,780.8 by
    1,099.98 um (291 rows) has 1.31 mm2 free, which puts the routed cells
    of tile-r4 at 51.2%. With a 4.8 um margin at the west and east edges and
    one row at the south and north, the tile is 1,790.4 by 1,107.54 um
    (1.98 mm2).
  * Die. Tiles 2 x 1,790.4 + 36.48 = 3,617 um wide and 2 x 1,107.54 +
    37.8 = 2,253 um tall. The channel between the columns holds one group of
    the strips' TopMetal1 straps (34 um), and the channel between the rows is
    the largest whole number of rows within the 40 um that the requirements
    allow, because every wire between the west
    and east strips that does not take the south strip crosses there. The
    south strip needs about 400 um for the SRAM row and its logic, which
    makes the die 2,670 um tall, and 3:2 then sets the width at 4,005 um.
    The west and east strips are therefore about 194 um wide. The top's
    routed cells of the first full pass (about 0.74 mm2) fill about 40% of
    the strips' rows. The south row of 2,940 um fits with about 530 um at
    each end.
  * IR drop: the 2% limit at 1.25 times the peak power is 1.6% at the peak
    power itself, shared as 0.3% in the tile and 1.3% in the top. The tile's
    own grid measured 0.078% (run tile-r4), and the top's north-south
    current has only the strips' TopMetal1 and the tiles' own straps.
  * Clock: insertion at most 5.1 ns and skew at most 0.7 ns, measured flat
    over every register and SRAM clock pin at each corner, planned as
    about 2.5 ns in the top and 2 ns in the tile. The 0.7 ns of skew are
    shared as 0.45 ns inside the tile, from its clock pin to its registers
    and bank clock pins (sign-off's ``clock_skew_ns`` of the tile), and
    0.25 ns between the top's registers and the tiles' sinks, which the
    top's tree and its ECO balance. The divider flop's own clock pin is the one sink
    left out of the skew figure, because it is early by design.

Clock plan
  The clock enters at the southwest corner and runs as a trunk along the
  south strip to a central branch point, then to the west and east strips,
  the tiles' clock pins and the SRAM clock pins. Each 2P macro has two
  functional clock pins and two BIST clock pins.

Power grid
  Tiles build their grid on Metal1 rails, Metal5 straps and TopMetal1
  straps, with their supply pins on TopMetal1. The tile's TopMetal1 straps
  are 6 um wide at a 50.4 um pitch, while each stack from the Metal1 rails
  stays six cuts wide, so that the stacks take no more Metal2 to Metal5
  tracks than narrow straps would. The top carries VDD_AON, VDD_ARRAY and
  VSS on TopMetal1 and TopMetal2 in the strips and channels, on TopMetal2
  alone over the tiles, and on Metal5 over its own SRAMs. In the strips the
  three rails share each 40 um pitch of TopMetal1 with 10 um straps (8 um
  in the first pass), because VDD_ARRAY and VSS carry the tiles' current
  north and south. The grid builder keeps the rails in one stripe command
  only at one width, so VDD_AON is as wide as the other two.
  VDD_ARRAY and VSS drop onto the tile pins where the top's straps cross
  them. Each rail has five taps on TopMetal2 along the north and south
  edges, placed from a drop map of the placed top. Signals route on Metal1
  to Metal5.
