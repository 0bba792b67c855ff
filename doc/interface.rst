Interface
=========

This chapter specifies what is seen at the ports and registers of ``bicm_top``.
A testbench can be written from it alone. Decoding itself is specified in the
chapter on decoding, and the partition boundary, which is internal, in the
chapter on the partition.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 888.889 ps (1.125 GHz) in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer in ``clk``
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       two-stage synchronizer in ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode, held at 0 in functional mode
   * - ``scan_in[114:0]``, ``scan_out[114:0]``
     - in, out
     - scan chains. Bits ``16p`` to ``16p+15`` belong to partition ``p`` and bits
       96 to 114 to the top, whose ``pclk`` chain is on bit 114. The RTL ties
       ``scan_out`` to 0, and scan insertion connects the chains.

Every register behind a reset is cleared synchronously while the synchronized
reset is asserted. A core reset takes effect at most four ``clk`` edges after
``rst_n`` falls and ends three or four edges after it rises, and an APB reset
takes effect at most three ``pclk`` edges after ``presetn`` falls and ends two
or three edges after it rises. A testbench must hold a reset for at least
four cycles of its clock.

A core reset alone (``rst_n`` low, ``presetn`` high) has these effects:

* ``in_ready`` and ``out_valid`` are 0 from the fourth ``clk`` edge after
  ``rst_n`` falls until reset ends. A frame that was being received, decoded
  or sent is lost and is not counted.
* Every register of the register map returns to its reset value, the
  descriptor map, code slots and interleaver sets included. The schedule
  memories keep their contents, because SRAMs have no reset.
* The APB bridge answers every access with ``apb_pslverr`` = 1 and no effect
  while the core is in reset and for ten ``clk`` cycles after the
  synchronized reset ends. An access that starts in this time but ends after
  it can also be served normally, on the registers as the reset left them.
  An access that is in flight when ``rst_n`` falls ends in one of two ways:
  completed normally (if the core side had already served it), or with
  ``apb_pslverr`` = 1 and no effect. It never completes with
  ``apb_pslverr`` = 0 and data that the reset changed. A read that completes
  normally returns the value of the register before the reset.

An APB reset alone (``presetn`` low, ``rst_n`` high) abandons the transfer in
flight. A write that the core side had already accepted takes effect, and one
that it had not accepted has no effect. Decoding goes on undisturbed.
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 during an APB reset.

An access whose setup phase comes after either reset has ended (for a core
reset, after the ten ``clk`` cycles above) is served normally. An access whose
setup phase comes before the APB reset has ended, but no earlier than the
first ``pclk`` edge after ``presetn`` rises, is served once the reset has
ended, within 13 ``pclk`` cycles.

LLR input
---------

The LLR link is a valid/ready stream on ``clk``. A beat is transferred in
every cycle in which ``in_valid`` and ``in_ready`` are both 1 at the rising
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - a beat is offered
   * - ``in_ready``
     - out
     - the beat is taken
   * - ``in_llr[47:0]``
     - in
     - eight LLRs of 6 bits, two's complement. LLR ``k`` is ``in_llr[6k+5:6k]``
       and LLR 0 comes first in the stream.
   * - ``in_first``
     - in
     - the beat is the first of a frame
   * - ``in_chan[2:0]``
     - in
     - channel, sampled with the first beat
   * - ``in_size``
     - in
     - frame size, sampled with the first beat: 1 for 64800 bits, 0 for 16200
       bits (as ``PLP_FEC_TYPE``)
   * - ``in_rate[2:0]``
     - in
     - code rate, sampled with the first beat: 0 = 1/2, 1 = 3/5, 2 = 2/3,
       3 = 3/4, 4 = 4/5, 5 = 5/6, 6 = 1/3, 7 = 2/5 (as ``PLP_COD``; 6 and 7
       are T2-Lite rates)
   * - ``in_mod[1:0]``
     - in
     - modulation, sampled with the first beat: 0 = QPSK, 1 = 16-QAM,
       2 = 64-QAM, 3 = 256-QAM (as ``PLP_MOD``)

A frame is exactly N/8 beats (8100 for 64800 bits, 2025 for 16200 bits). The
LLRs are the demapper's output in cell order: for cell ``s`` the bits
``y0,s`` to ``y(m-1),s`` of its cell word, then cell ``s+1``. A positive LLR
favours bit 0. The value -32 is taken as -31.

The first beat of a frame carries ``in_first`` = 1. ``in_first`` on any other
beat of an open frame is ignored. The descriptor fields are read only on the
first beat.

The descriptor (size, rate, modulation) selects an entry of the descriptor
map. If the entry is not valid, or names a code slot whose size differs from
``in_size``, the frame is taken at the full rate and discarded,
``FRAMES_DROPPED`` counts it and ``IRQ_STATUS.DROPPED`` is set.

``in_ready`` is 0 while the core is in reset. Between frames ``in_ready`` is 1
only while ``CTRL.ENABLE`` is 1 and a half of the posterior memory is free,
and a beat with ``in_first`` = 0 taken then is discarded. A frame that has
started is taken to its end whatever ``CTRL.ENABLE`` does. Inside a frame
``in_ready`` may drop for a few cycles at any beat, and the source may drop
``in_valid`` at any beat.

Output stream
-------------

Corrected baseband frames leave as bytes on a valid/ready stream on ``clk``.
While ``out_valid`` is 1 and ``out_ready`` is 0, every output holds its value.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid``
     - out
     - a byte is offered
   * - ``out_ready``
     - in
     - the byte is taken
   * - ``out_data[7:0]``
     - out
     - data byte; bit 7 is the earlier bit of the frame
   * - ``out_first``
     - out
     - first byte of a frame
   * - ``out_last``
     - out
     - last byte of a frame
   * - ``out_chan[2:0]``
     - out
     - channel of the frame, on every byte
   * - ``out_err``
     - out
     - valid with ``out_last``: 1 if the BCH decoder found the frame
       uncorrectable, so that its bytes are the hard decisions as decoded.
       0 on every other byte.

A frame is K_bch/8 bytes, rounded up: the BCH information bits in the order of
the baseband frame, with the first bit in bit 7 of the first byte. When K_bch
is not a multiple of 8, the last byte carries the remaining bits in its high
bits and zeros below. Frames leave in the order in which their first beats
were taken. Discarded frames produce no output.

APB
---

The APB slave follows AMBA APB (version 2 with ``PREADY`` and ``PSLVERR``). All
registers are 32 bits wide at word addresses; ``apb_paddr[1:0]`` are ignored.
A read of an unmapped address returns 0 without error, and a write to it has
no effect and no error.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_paddr[11:0]``
     - in
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid while ``apb_pready`` is 1 in a read; 0 otherwise
   * - ``apb_pready``
     - out
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - the access ended with an error and had no effect
   * - ``apb_irq``
     - out
     - interrupt, a ``clk`` register: 1 while any bit of
       ``IRQ_STATUS & IRQ_ENABLE`` is 1

An access crosses into ``clk`` by a four-phase handshake and takes the number
of ``pclk`` cycles below, counted from its setup phase.

.. list-table::
   :header-rows: 1

   * - Access
     - ``pclk`` cycles
   * - read, or write of a register other than ``SCHED_DATA_HI``
     - 7 or 8
   * - write of ``SCHED_DATA_HI``
     - 8 or 9
   * - an access refused by the APB side's view of the core reset, which
       lags ``rst_n`` by up to two ``pclk`` edges
     - 6
   * - an access held by that view and served once it clears
     - as in the first two rows, up to four more
   * - the first access after an APB reset, which restarts that view as in
       reset
     - as in the first two rows, up to two more

Register map
------------

Fields not listed read as 0 and ignore writes, and WO registers read as 0. A
write to an RO register has no effect and no error. Reset values are 0 unless
given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42494301
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE`` (accept frames); bit 1 ``EARLY_STOP`` (stop a frame at the
       first iteration whose checks all hold); bits 6:4 ``OFFSET`` (min-sum
       offset, reset value 1)
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``FRAME_OUT`` (a frame's last byte left); bit 1 ``DROPPED`` (a frame
       was discarded); bit 2 ``BCH_FAIL`` (a frame left with ``out_err``);
       bit 3 reserved, reads 0 and ignores writes
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - bits 2:0, one for each bit of ``IRQ_STATUS``
   * - 0x010
     - ``SCHED_ADDR``
     - RW
     - bits 8:0 word address, bits 14:12 partition. Advances by one word after
       each write of ``SCHED_DATA_HI``, from word 511 to word 0 of the same
       partition.
   * - 0x014
     - ``SCHED_DATA_LO``
     - WO
     - bits 31:0 of the schedule word, kept until it is written again or the
       core is reset
   * - 0x018
     - ``SCHED_DATA_HI``
     - WO
     - bits 63:32 of the schedule word; the write stores the whole word
   * - 0x01C
     - ``BUSY``
     - RO
     - bit ``s`` is 1 from the lookup of a frame of code slot ``s`` (see
       ``DESC_MAP`` under Requests that meet) until its last byte has left
   * - 0x020
     - ``FRAMES_IN``
     - RO
     - frames taken and mapped, 32 bits, wraps
   * - 0x024
     - ``FRAMES_OUT``
     - RO
     - frames whose last byte left
   * - 0x028
     - ``FRAMES_DROPPED``
     - RO
     - frames discarded for their descriptor
   * - 0x02C
     - ``FRAMES_FAILED``
     - RO
     - frames that left with ``out_err``
   * - 0x030
     - ``FRAMES_LIMIT``
     - RO
     - frames that stopped at their iteration limit with a check still failing
   * - 0x034
     - ``ITERATIONS``
     - RO
     - iterations of the last decoded frame (bits 5:0)
   * - 0x038
     - ``FRAME_CYCLES``
     - RO
     - for the last frame handed to the BCH, cycles from its first beat taken
       to its last hard-decision word written
   * - 0x03C
     - ``FRAME_INTERVAL``
     - RO
     - cycles between the last two hand-offs
   * - 0x040 + 4c
     - ``ITER_LIMIT[c]``
     - RW
     - bits 5:0, iteration limit of channel ``c`` (0 to 7), reset value 25.
       0 is taken as 1.
   * - 0x060
     - ``LOAD_CYCLES``
     - RO
     - for the last frame whose decoding started, cycles from its first beat
       taken to the start of decoding
   * - 0x100 + 4d
     - ``DESC_MAP[d]``
     - RW
     - ``d = {size, rate[2:0], mod[1:0]}`` (0 to 63). Bit 8 ``VALID``, bits 3:0
       code slot, bits 7:4 interleaver set.
   * - 0x200 + 16s
     - ``SLOT[s].SHAPE``
     - RW
     - code slot ``s`` (0 to 15): bit 0 size (1 = 64800), bits 15:8 information
       groups K_ldpc/360, bits 22:16 block rows q, bits 27:24 BCH t. A frame
       takes the values of both slot words at its lookup, so firmware
       rewrites a slot only while no frame that maps to it is in flight.
   * - 0x204 + 16s
     - ``SLOT[s].SCHED``
     - RW
     - bits 8:0 first schedule word, bits 14:12 storing partition, bits 26:16
       number of schedule entries
   * - 0x400 + 32i
     - ``ILV[i].SHAPE``
     - RW
     - interleaver set ``i`` (0 to 7), fields below
   * - 0x404 to 0x410 + 32i
     - ``ILV[i].TWIST0`` to ``TWIST3``
     - RW
     - column twist of column ``c`` in bits ``8(c mod 4)+5:8(c mod 4)`` of word
       ``c div 4``
   * - 0x414, 0x418 + 32i
     - ``ILV[i].DEMUX0``, ``DEMUX1``
     - RW
     - demultiplexer: bits ``4(j mod 8)+3:4(j mod 8)`` of word ``j div 8`` give
       the input bit that output bit ``j`` of a demultiplexer word carries

``ILV[i].SHAPE`` in full: bits 4:0 ``COLUMNS`` (Nc, 1 to 16; 1 means no column
twist), bits 17:8 ``WINDOWS`` (Nr/15), bits 28:24 ``SUBSTREAMS`` (bits in a
demultiplexer word, 2 to 16), bit 31 ``PARITY_IL`` (the parity interleaver was
applied by the transmitter). The meaning of these parameters is given in the
chapter on decoding. ``WINDOWS`` is 0 when ``COLUMNS`` is 1, and the frame
length then follows from the size.

The eighteen combinations of size, modulation and rate that DVB-T2 and
T2-Lite use need eighteen interleaver sets, and the block holds eight, at
0x400 to 0x4FC. Eight channels use at most eight combinations at once, so
firmware loads the sets that the configured channels need. A descriptor that
names set 8 to 15, or a set of neither form that the input unit serves
(``COLUMNS`` of 8, 12 or 16 with ``SUBSTREAMS`` equal to ``COLUMNS`` and
``PARITY_IL`` set, or ``COLUMNS`` of 1 with ``SUBSTREAMS`` of 1 or 2 and an
identity ``DEMUX``), has its frame discarded as an unmapped one. In an
identity ``DEMUX`` entry ``j`` is ``j`` for ``j`` < ``SUBSTREAMS``, and later
entries are ignored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to ``SLOT[s]`` while ``BUSY[s]`` is 1
     - ``apb_pslverr`` = 1, no effect
   * - APB write to ``SCHED_DATA_HI`` whose partition and word lie in the
       schedule range of a busy slot
     - ``apb_pslverr`` = 1, no effect, ``SCHED_ADDR`` does not advance
   * - APB write to ``DESC_MAP`` or ``ILV`` while frames are in flight
     - takes effect at once. A frame uses the entry and interleaver set that
       are in force when its first beat reaches the input unit's lookup, which
       may be several hundred cycles after the beat was taken while the
       previous frame's writes drain. Firmware therefore changes an entry or a
       set only while no frame that uses it is in flight.
   * - APB write of a schedule word that the storing partition is reading
       for another slot
     - both are served; the write waits for a free cycle of the memory
   * - a frame arrives while both halves of the posterior memory hold frames
     - ``in_ready`` stays 0 until the older frame has been handed to the BCH
   * - a decoded frame is ready for hand-off while the BCH still reads the
       previous frame's hard decisions
     - the hand-off waits; decoding of the next frame does not start until
       the hand-off is written
   * - ``IRQ_STATUS`` write-one-to-clear in the same cycle as a new event on
       that bit
     - the bit stays 1
   * - two frames of one channel in flight
     - allowed; they leave in arrival order

B0 stepping
-----------

B0 keeps every port and register of A0 and changes two things that are seen
here: the stop rule behind ``CTRL.EARLY_STOP`` and bit 3 of ``IRQ_STATUS``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields in B0
   * - 0x004
     - ``CTRL``
     - RW
     - as A0, but bit 1 ``EARLY_STOP`` stops a frame after the first
       all-clean iteration that follows an all-clean iteration of the same
       frame
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - bits 2:0 as A0; bit 3 ``LIMIT`` (a frame stopped at its iteration limit
       with a check still failing), reset value 0
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - bits 2:0 as A0; bit 3 reads 0 and ignores writes

A frame stops after ``ITER_LIMIT`` iterations of its channel whatever the
flags, as in A0, and with ``EARLY_STOP`` cleared B0 decodes exactly as A0.
``ITERATIONS``, ``FRAMES_LIMIT`` and ``FRAME_CYCLES`` keep their meaning, so a
frame that converges at once reads ``ITERATIONS`` = 2 in B0. The
specification's section on the B0 stepping gives the rule and its flag
sequences.

``IRQ_STATUS.LIMIT`` follows these rules:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a frame stops at its limit with its last iteration not all-clean
     - ``LIMIT`` is set on the ``clk`` edge on which ``FRAMES_LIMIT``
       counts the frame, which comes before the frame's ``FRAME_OUT``
   * - a frame stops at its limit with an all-clean last iteration, or stops
       early
     - no effect on ``LIMIT``
   * - APB write to ``IRQ_STATUS`` with bit 3 at 1
     - ``LIMIT`` is cleared; bits 2:0 are cleared as their write bits say
   * - APB write to ``IRQ_STATUS`` with bit 3 at 0
     - ``LIMIT`` keeps its value
   * - write-one-to-clear of bit 3 in the same cycle as a new limit event
     - ``LIMIT`` stays 1, and the event is counted in ``FRAMES_LIMIT``
   * - core reset (``rst_n``)
     - ``LIMIT`` is 0, as are bits 2:0
   * - APB reset alone (``presetn``)
     - ``LIMIT`` keeps its value

``LIMIT`` does not drive ``apb_irq``, which stays 1 while any bit of
``IRQ_STATUS[2:0] & IRQ_ENABLE[2:0]`` is 1 (with bit 3 of ``IRQ_ENABLE``
at 0 this is still ``IRQ_STATUS & IRQ_ENABLE``). A0 has no enable flop for
bit 3, and one would need a second spare flop, its write decode and read
entry and a term in the interrupt, which the metal-only change cannot spare.
Every frame that sets ``LIMIT`` raises ``FRAME_OUT`` later (unless a core
reset comes first), so firmware that reads ``IRQ_STATUS`` on the ``FRAME_OUT``
interrupt sees the bit for that frame.
