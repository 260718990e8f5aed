Image-formation array: interface
================================

These notes give what is seen at the ports and registers of ``ifp_array``
and of its tile ``ifp_tile``, fully enough to verify from. Function and
arithmetic are in the specification (*Image-formation array:
specification*). Every port is sampled or driven on the rising edge of its
clock. A transfer on a valid/ready pair takes place in a cycle in which both
are 1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, may change at any time
   * - ``pwr_off_req``
     - in
     - 1
     - ``clk``
     - request to turn VDD_ARRAY off (1) or on (0)
   * - ``pwr_off_ack``
     - out
     - 1
     - ``clk``
     - array is clamped, in reset and unclocked, VDD_ARRAY may be off
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - input samples, two a beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk``
     - input handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a group
   * - ``s_axis_tuser``
     - in
     - 8
     - ``clk``
     - block exponent of the beat's line
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - output samples, two a beat
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk``
     - output handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a group
   * - ``m_axis_tuser``
     - out
     - 16
     - ``clk``
     - exponents of the beat's two lines
   * - ``axil_aclk``
     - out
     - 1
     - 
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``axil_aclk``
     - AXI4-Lite reset, active low
   * - ``s_axil_awaddr``, ``_awprot``, ``_awvalid``, ``_awready``
     - 
     - 12, 3, 1, 1
     - ``axil_aclk``
     - write address channel
   * - ``s_axil_wdata``, ``_wstrb``, ``_wvalid``, ``_wready``
     - 
     - 32, 4, 1, 1
     - ``axil_aclk``
     - write data channel
   * - ``s_axil_bresp``, ``_bvalid``, ``_bready``
     - 
     - 2, 1, 1
     - ``axil_aclk``
     - write response channel
   * - ``s_axil_araddr``, ``_arprot``, ``_arvalid``, ``_arready``
     - 
     - 12, 3, 1, 1
     - ``axil_aclk``
     - read address channel
   * - ``s_axil_rdata``, ``_rresp``, ``_rvalid``, ``_rready``
     - 
     - 32, 2, 1, 1
     - ``axil_aclk``
     - read data channel
   * - ``s_axil_irq``
     - out
     - 1
     - ``axil_aclk``
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - 
     - scan test mode, 0 in use
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``clk``
     - scan chains: bits 4t to 4t + 3 are tile t's, bits 16 to 19 the top's, held low while ``test_mode`` is 0

Input stream
------------

A group is ``2L`` beats. Beat ``4i + t`` carries samples ``2i`` (bits 31
to 0) and ``2i + 1`` (bits 63 to 32) of line ``t``. ``s_axis_tuser`` carries
the exponent of the beat's line and must be the same on all beats of a
line; the value on the line's last beat is used. ``s_axis_tlast`` is 1 on
the group's last beat and 0 on all others. A group whose ``tlast`` comes
early or late is not detected: beats are counted, and ``tlast`` is
ignored apart from setting ``STATUS.TLAST_ERR`` when it disagrees with the
count.

``s_axis_tready`` is 0 while the core is in reset, while ``CTRL.RUN`` is 0,
while the array is off or draining, while an MBIST start is decided or a
march runs (see MBIST start while busy), and while a tile's I/O buffer has
no word free for the beat. Otherwise the input runs at
one beat a cycle.

Output stream
-------------

A group is ``2L`` beats. For each sample index ``n`` from 0 to ``L - 1``,
beat ``2n`` carries sample ``n`` of lines 0 (bits 31 to 0) and 1 (bits 63
to 32), and beat ``2n + 1`` carries sample ``n`` of lines 2 and 3.
``m_axis_tuser`` is ``{e1, e0}`` on even beats and ``{e3, e2}`` on odd
beats, where ``et`` is the block exponent of line ``t``. ``m_axis_tlast``
is 1 on beat ``2L - 1``. Once ``m_axis_tvalid`` is 1 it stays 1, with
``tdata``, ``tuser`` and ``tlast`` unchanged, until the beat is taken.
Groups leave in the order in which they entered.

Power port
----------

``pwr_off_req`` and ``pwr_off_ack`` follow the order in the specification.
The payload controller may switch VDD_ARRAY off only while
``pwr_off_ack`` is 1, and lowers ``pwr_off_req`` only once VDD_ARRAY is
back. ``pwr_off_ack`` falls only after ``pwr_off_req`` has fallen. If
``pwr_off_req`` rises again after ``pwr_off_ack`` has risen and before it has
fallen, the power-up order completes and ``pwr_off_ack`` falls, and then the
power-down order follows.

AXI4-Lite port
--------------

The port is AXI4-Lite with 12-bit byte addresses and 32-bit data on
``axil_aclk``. ``awprot``, ``arprot``, ``wstrb`` and the low two address
bits are ignored (every write writes the whole register). Unmapped
addresses read 0 and ignore writes, with OKAY. A write needs both its
address and its data; the two may come in either order or together, and
the write is accepted at the edge at which the later of them is taken. The
slave takes one write and one read at a time. A read address offered
while a read is outstanding is taken at the edge after that read's
response is taken, and the outstanding read still returns its own
register. A read and a write in the
same cycle are both accepted, and the write takes effect first, so a read
of the same register in that cycle returns the new value. A write response
or read response that is not taken stays valid.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1F90_0100
     - design identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: the input stream may accept groups. Cleared by
       hardware when a drain starts.
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``OFF`` (``pwr_off_ack``), bit 1 ``DRAIN``, bit 2 ``BUSY``
       (a program is running), bit 3 ``TLAST_ERR`` (sticky, write 1 to
       ``IRQ_STATUS`` bit 3 clears it), bits 6 to 4 current step, bits 31
       to 16 beats of the partial group discarded by the last drain (0 if
       it discarded none)
   * - 0x00C
     - ``LINE_LEN``
     - RW
     - 2
     - bits 1 to 0: 0 for 64, 1 for 256, 2 for 1,024 samples (3 reads as 2).
       Written only while no group is in the array (see below).
   * - 0x010
     - ``PROG_LEN``
     - RW
     - 2
     - bits 3 to 0: number of steps, 1 to 8 (0 reads as 1, more as 8). A
       group ends after the first step k for which k + 1 >= ``PROG_LEN``,
       so a write takes effect at the next step of the running group.
   * - 0x014
     - ``GROUPS``
     - RO
     - 0
     - groups completely sent on the output, modulo 2**32
   * - 0x020 + 4k
     - ``STEPk``
     - RW
     - see text
     - bits 1 to 0 operation (0 forward, 1 inverse, 2 multiply, 3
       interpolation), bit 4 reference multiply (forward only, ignored
       otherwise), bits 24 to 16 reference base word. Reset: ``STEP0`` = 0x0000_0010 (forward with
       reference), ``STEP1`` = 0x0000_0001 (inverse), others 0.
   * - 0x040 + 4t
     - ``INTERP_OFFSETt``
     - RW
     - 0
     - bits 25 to 0: tile t's position offset ``O``
   * - 0x050 + 4t
     - ``INTERP_STEPt``
     - RW
     - 0
     - bits 15 to 0: tile t's step excess ``S``
   * - 0x060
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one bit for each bit of ``IRQ_STATUS``
   * - 0x064
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 group sent, bit 1 array off (``pwr_off_ack`` rose), bit 2
       MBIST finished, bit 3 ``tlast`` error, bit 4 array on (``pwr_off_ack``
       fell)
   * - 0x070
     - ``MBIST_CTRL``
     - WO
     - 
     - bit 0 start the top MBIST, bit 1 start the tile MBIST
   * - 0x074
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 top done, bit 1 top failed, bits 7 to 4 tile t done, bits 11
       to 8 tile t failed. The tile bits clear when the array is turned off,
       and the top bits stay.
   * - 0x080
     - ``COEF_ADDR``
     - RW
     - 0
     - bits 8 to 0 word, bit 9 table (0 twiddles, 1 reference); the word
       increments when the response of a ``COEF_WHI`` write is taken and
       after each read of ``COEF_RHI``, from 511 to 0 without changing the
       table bit
   * - 0x084
     - ``COEF_WLO``
     - RW
     - 0
     - bits 31 to 0 of the word to write
   * - 0x088
     - ``COEF_WHI``
     - WO
     - 
     - bits 63 to 32; the write stores ``{COEF_WHI, COEF_WLO}`` at
       ``COEF_ADDR``
   * - 0x08C
     - ``COEF_RLO``
     - RO
     - 
     - reads the word at ``COEF_ADDR`` and returns bits 31 to 0; keeps bits
       63 to 32 for ``COEF_RHI``
   * - 0x090
     - ``COEF_RHI``
     - RO
     - 
     - bits 63 to 32 kept by the last read of ``COEF_RLO``
   * - 0x0A0
     - ``KT_ADDR``
     - RW
     - 0
     - bits 5 to 0 entry (phase times 8 plus tap), bits 9 to 8 tile
   * - 0x0A4
     - ``KT_DATA``
     - WO
     - 
     - bits 11 to 0: writes the entry at ``KT_ADDR`` in that tile

Bits outside the listed fields read 0 and ignore writes. A write to a
read-only register changes nothing and ends with OKAY, and a write-only
register (``MBIST_CTRL``, ``COEF_WHI``, ``KT_DATA``) reads 0.

Collisions and their outcomes
-----------------------------

AXI4-Lite read and write of one register in one cycle
  Both are accepted; the write takes effect first and the read returns the
  new value. For ``IRQ_STATUS`` the read returns the value after the
  write's clearing and after any event of that cycle.

``IRQ_STATUS`` write against an event
  An event of bits 0, 1 and 4 belongs to the ``clk`` edge at which the ports
  show it: the edge at which the last output beat of a group is taken, or at
  which ``pwr_off_ack`` changes. A write of 1 to the bit accepted at that
  edge or earlier leaves the bit set, and one accepted later clears it.

``CTRL.RUN`` write against the start of a drain
  A write of ``RUN`` accepted no later than one ``clk`` edge after the edge
  that first samples ``pwr_off_req`` high is cleared with ``RUN``, and a
  later write stands. In either case the input stays stopped until the
  power-up order ends.

``LINE_LEN`` write while groups are in the array
  ``LINE_LEN`` may be written while the array is off (``STATUS.OFF`` is 1),
  or while ``CTRL.RUN`` is 0, the input stream has taken only whole groups
  and ``GROUPS`` has counted every one of them on the output. A write at any
  other time leaves the groups then in the array undefined. Groups that
  enter after the write use the new length.

Coefficient window while a step runs
  The broadcast has priority on the coefficient SRAMs. A window access
  waits for the first cycle in which the broadcast does not use that SRAM,
  so its response can be late by up to a stage (about 400 cycles). A write
  changes every broadcast read that comes after it, including reads of the
  step that is running, so software should change a table only while
  ``STATUS.BUSY`` is 0. A ``COEF_RLO`` read reads the word at the address
  that ``COEF_ADDR`` holds once every ``COEF_ADDR`` write accepted before
  the read, or in the same cycle, has taken effect. A ``COEF_WHI`` write
  moves the address at the edge at which its response is taken
  (``s_axil_bvalid`` and ``s_axil_bready`` both high). A ``COEF_RLO``
  read accepted with the write, or after it up to and including that edge,
  returns the word that the write stored, and a read accepted later returns
  the next word. A read of ``COEF_ADDR`` accepted up to that edge likewise
  returns the address before the step.

Kernel-table writes during an interpolation
  A ``KT_DATA`` write that arrives while any tile runs an interpolation step
  is held until the step ends and is then applied; its write response comes
  after it is applied. An interpolation therefore always uses one table
  from start to end. A write still held when a drain starts ends at once
  with SLVERR and changes nothing.

Kernel-table and tile MBIST access while off
  From the start of a drain until the power-up order ends (``pwr_off_ack``
  falls, one edge after the clamps open), writes of ``KT_DATA`` and of
  ``MBIST_CTRL`` bit 1 end with SLVERR and change nothing. Reads are
  unaffected.

MBIST start while busy
  A start while ``STATUS.BUSY`` is 1, while a march runs, or while a group
  is partly loaded or not yet unloaded, ends with SLVERR and starts
  nothing. A write of
  ``MBIST_CTRL`` with bit 0 or 1 set holds ``s_axis_tready`` low from the
  fifth ``clk`` edge after the later of its address and data handshakes;
  a beat taken up to that edge counts in the decision. A refused start
  holds it for three edges, and a start that is taken holds it until the
  marches end. MBIST overwrites
  every SRAM it tests, so the tables and buffers must be written again
  afterwards.

MBIST during a power-down
  A power-down does not wait for a tile march. A march cut short by it sets
  no tile done or failed bit and no MBIST interrupt, so software starts it
  again after the power-up. The top march completes.

Load and unload of one bank word
  The tile unloads a word before it loads it. A load that would overtake
  the unload waits (``s_axis_tready`` falls), so a result is never lost and
  a new sample never overwrites one that has not left.

``pwr_off_req`` during a group
  The input stops at once. The partly loaded group is discarded, and the
  number of its beats that were taken is kept in ``STATUS``. A group whose
  last beat was taken is computed and sent in full before ``pwr_off_ack``
  rises. If ``pwr_off_req`` falls during the drain, the drain still
  completes and ``pwr_off_ack`` rises; the power-up order then starts as
  soon as ``pwr_off_req`` is low, at once if it has stayed low.

``rst_n`` alone
  Two ``clk`` edges after ``rst_n`` is sampled low, ``clk_axil`` and
  ``axil_aclk`` stop low and every stream ``ready`` and ``valid`` falls, so
  that no beat is taken as the core resets. On the next edge the core is in
  reset: the streams, the sequencer, the corner turn, the tables'
  addressing, the registers (to their reset values, ``IRQ_STATUS`` to 0) and
  the power sequencer (to the off state) are cleared, and the kernel tables
  are cleared with the tiles. The coefficient tables keep their contents.
  Data in flight is lost. The rise of ``pwr_off_ack`` that the reset causes
  sets no ``IRQ_STATUS`` bit, and a power-up order that follows sets bit 4.

  The AXI4-Lite handshake is not reset: a transfer that was accepted before
  completes after the reset with OKAY, except that a ``KT_DATA`` or tile
  MBIST write caught by the reset changes nothing and ends with OKAY or
  SLVERR. A write accepted at the last rising edge of ``axil_aclk`` before
  it stops takes effect when the clock restarts, after the reset, so its
  register keeps the written value. No AXI4-Lite transfer can happen in
  between, because its clock is stopped. On release the core leaves reset
  first and ``axil_aclk`` restarts two cycles later. The first AXI4-Lite
  access after that is served normally.

``s_axil_aresetn`` alone
  While it is low, ``awready``, ``wready``, ``arready``, ``bvalid`` and
  ``rvalid`` are 0, and a transfer in progress is dropped without a
  response. Registers keep their values and the array goes on. An access
  offered after the edge that first samples ``s_axil_aresetn`` high is
  accepted at the next edge. At power-on the handshake holds random values
  until it is cleared, and ``axil_aclk`` runs only once the core has left
  reset, so ``s_axil_aresetn`` must be low at the first two rising edges of
  ``axil_aclk``. No register changes while ``s_axil_aresetn`` is low.

No port accepts a transfer while the logic behind it is in reset, and none
does while its clock is stopped.

Tile ports
----------

The tile is a hardened partition on VDD_ARRAY. Its ports are driven and
sampled through registers on both sides except where noted. The top drives
the same command to the four tiles in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated core clock from the power sequencer
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, from a top register
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``cmd_valid``
     - in
     - 1
     - start a step (one cycle)
   * - ``cmd_op``
     - in
     - 3
     - 0 forward, 1 inverse, 2 multiply, 3 interpolation, 4 swap
   * - ``cmd_ref``
     - in
     - 1
     - forward: multiply stage ``D`` by the reference
   * - ``cmd_unload``
     - in
     - 1
     - swap: the buffer leaving compute holds results to unload
   * - ``cmd_len``
     - in
     - 2
     - line length code, static while the array works
   * - ``cmd_offset``, ``cmd_step``
     - in
     - 26, 16
     - interpolation ``O`` and ``S`` for this tile, static during the step
   * - ``cmd_done``
     - out
     - 1
     - one cycle when the step's last write is done
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - load handshake, one beat (two samples)
   * - ``ld_data``
     - in
     - 64
     - samples ``2i`` and ``2i + 1``
   * - ``ld_exp``, ``ld_last``
     - in
     - 8, 1
     - exponent, last beat of the line
   * - ``ld_full``
     - out
     - 1
     - the I/O buffer holds a complete line (all its writes done)
   * - ``ul_valid``, ``ul_ready``
     - out, in
     - 1, 1
     - unload handshake, one sample, natural order
   * - ``ul_data``
     - out
     - 32
     - sample
   * - ``ul_last``
     - out
     - 1
     - sample ``L - 1``
   * - ``ul_exp``
     - out
     - 8
     - exponent of the line being unloaded (see below)
   * - ``coef_req``
     - out
     - 1
     - asks for the next coefficient word
   * - ``coef_data``
     - in
     - 64
     - the word, five cycles after its request
   * - ``kt_valid``, ``kt_addr``, ``kt_data``
     - in
     - 1, 6, 12
     - kernel-table write (phase times 8 plus tap)
   * - ``mbist_start``
     - in
     - 1
     - start the bank MBIST (one cycle)
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - MBIST finished (level until the next start), a bank failed

A swap exchanges the compute and I/O buffers, with their exponents and
widths. If ``cmd_unload`` is 1, the new I/O buffer is unloaded in natural
order and loads wait for it word by word; otherwise loads are free at once.
``cmd_done`` for a swap follows within four cycles. After ``rst_n`` the
tile has no line loaded, nothing to unload, a cleared kernel table, and
``mbist_done`` and ``mbist_fail`` at 0.

The top issues a swap with ``cmd_unload`` 1 only after the last sample of
the previous unload has been taken. When it swaps results out early
(``cmd_unload`` 1 with no next line loaded), it offers no load from before
that swap until its ``cmd_done``.

After a swap sends a line out, ``ul_exp`` holds that line's exponent until
its first sample is taken. A later swap can change it while the line's last
samples still wait at the port (a swap with ``cmd_unload`` 0 after an early
swap-out, with the next line loaded behind the unload and the output
stalled), so the top takes the exponent with a line's first sample.
