BCH decoder and register bank
=============================

``bch_decoder`` and ``bicm_regbank`` are the two largest units of ``bicm_top``
outside the partitions. The decoder corrects the hard decisions of a frame
and sends its information bits out. The register bank holds the register map
of the interface chapter behind an APB slave in the ``pclk`` domain.

BCH decoder
-----------

The decoder has no memory of its own. It reads the hard decisions of a frame
twice from the partitions, once for the syndromes and once on output, and
keeps only the syndromes, the error locator and the error positions in
between.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``bch_decoder``
     - phases, hard-decision reads, Chien search control, output stage
   * - ``bch_syndrome``
     - remainders of the frame by the minimal polynomials, then S_1 to S_24
   * - ``bch_solver``
     - syndrome conversion and Berlekamp-Massey algorithm on one multiplier
   * - ``bch_gf_mul``
     - multiplier in GF(2^16) or GF(2^14), three pipeline stages
   * - ``bch_chien``
     - error-locator registers and the two-position Chien search
   * - ``bch_error_list``
     - positions of the roots found and the flip mask of an output byte

Both fields are built in hardware and the frame's ``size`` selects one of
them. GF(2^14) values use the low 14 bits of the 16-bit datapath.

Frame sequence
~~~~~~~~~~~~~~

A frame goes through four phases. The cycle counts below hold with
``out_ready`` at 1, for G groups, N_bch = 360 G and a locator of degree L.
The syndrome and output counts are those that the BCH unit bench prints for
each frame (``tb/unit/bch/run.sh``, sets ``short`` and ``full``).

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - Syndromes
     - 45 G + 11
     - one byte of hard decisions a cycle into twelve remainders
   * - Key equation
     - at most 2,030
     - conversion to S_1 to S_24, then t rounds of Berlekamp-Massey
   * - Search
     - at most N_bch / 2
     - two positions a cycle, ends after the L-th root
   * - Output
     - K_bch / 8 + 11
     - second read, flips, bytes to ``out_data``

For 64800-bit frames at rate 5/6 (G = 150, t = 10) a frame takes between
about 15,000 cycles (no errors) and 42,100 cycles (uncorrectable frame).

Hard-decision reads
~~~~~~~~~~~~~~~~~~~

Word g is read 45 times in a row, once for each byte of the group, and the
byte is picked out of ``hd_data`` when it returns six cycles later (the top registers the read and the data twice on the way). This
costs a byte selector, where holding the word would cost 360 flops.
Bit 8k of the group is the earlier bit and becomes bit 7 of byte k.

The 360 bits come from the pins of all six partitions, so a single 45-way
selector would stretch along the whole band and fail the clock period. The
byte index travels with the read, and its last register is held in six
copies, one for each partition. In the cycle before the word arrives, each
copy is decoded into a one-hot select of the eight byte positions that its
partition's 60 bits touch. In the cycle that the word arrives, the 60 bits
of each partition are reduced to one byte next to its pins and registered.
The six bytes are then merged in two register stages, because one OR of all
six across about 1,200 um of the band misses setup on the wire (design
review DR20). Partitions 0 to 2 form the west group and 3 to 5 the east
group. Each group ORs its three bytes into its own register, and the next
cycle ORs the two group registers into ``selected_data``, which feeds the
syndrome unit and the output stage.

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle after ``hd_rd``
     - Valid flag
     - Content
   * - ``select_copy`` (6 of 6 bits)
     - 5
     - ``live[4]``
     - byte index, one copy per partition
   * - ``byte_select`` (6 of 8 bits)
     - 6
     - ``live[5]``
     - one-hot byte position within each partition
   * - ``slice`` (6 of 8 bits)
     - 7
     - ``gathered``
     - byte of each partition's 60 bits
   * - ``merge_west``, ``merge_east``
     - 8
     - ``merged``
     - OR of the slices of partitions 0 to 2 and 3 to 5
   * - ``selected_data``
     - 9
     - ``selected``
     - OR of the two groups, bit order reversed

A flush clears every valid flag, and the syndrome phase ends only when
``hd_rd`` and all the flags are 0. The selector costs 48 select, 48 byte and 16 group flops,
and the copies 30 flops more than a single index register.

Syndromes
~~~~~~~~~

For each odd j from 1 to 23 the unit divides the received polynomial by the
minimal polynomial m_j of alpha^j, eight bits a cycle, highest degree first.
The twelve m_j of each field are those of the generator tables of
EN 302 755, clause 5.3.2. The remainder b_j has the degree of the field, and
S_j = b_j(alpha^j). This costs about 70 XOR gates per remainder and field,
against about 180 for a Horner step of eight bits on S_j itself.

The solver then evaluates each b_j at alpha^j by Horner's rule, one
coefficient bit per multiply, and writes S_j over b_j. The even syndromes
follow as S_2k = S_k squared, in increasing k. All 24 are formed whatever t
is, and the algorithm uses S_1 to S_2t.

Key equation
~~~~~~~~~~~~

The locator comes from the inversionless Berlekamp-Massey algorithm in its
binary form. The discrepancy of every even step is zero for a binary code,
so t rounds replace the 2t steps. Round r (0 to t-1), with n = 2r + 1:

1. delta = sum over i = 0 .. L of lambda_i S_(n-i), with S_k = 0 for k < 1.
2. Lambda becomes gamma Lambda + delta x B.
3. If delta is not 0 and L <= r, B becomes x Lambda (the old Lambda),
   L becomes n - L and gamma becomes delta. Otherwise B becomes x^2 B.

The start values are Lambda = 1, B = 1, L = 0 and gamma = 1. The new
coefficients are formed from lambda_12 down to lambda_0, and B_(i+1) is
written while lambda_i is still the old value, so neither polynomial needs a
second copy. Every multiply takes three cycles on the single ``bch_gf_mul``
(operands, product, reduction), which is well inside the time that the
syndrome phase leaves free.

The frame is uncorrectable as soon as L exceeds t, and the search is then
skipped. A locator of degree 0 also skips the search.

Chien search
~~~~~~~~~~~~

Bit i of the frame has the exponent e = N_bch - 1 - i. The search evaluates
Lambda(alpha^-e) for e = 0, 1, 2, ... in place, two positions a cycle. Term k
of the locator register is multiplied by alpha^-2k every cycle, and the second
position takes term k times alpha^-k. Each of these maps is built as one XOR
reduction per output bit, because a chain of single-step maps synthesizes to
a chain of gates that fails the clock period.

A zero sum records e in ``bch_error_list``. The search stops after position
N_bch - 1 or when L roots have been recorded, since a locator of degree L has
no further roots. The frame is correctable when the number of roots equals
L.

Output pass
~~~~~~~~~~~

The bytes of the information bits are read again in order. Byte b covers the
exponents 8(N_bch / 8 - 1 - b) to 8(N_bch / 8 - 1 - b) + 7, and a recorded
error at e inverts bit e mod 8 of the byte. When K_bch is not a multiple of
8, the last byte carries the remaining information bits in its high bits and
zeros below, as in the reference model.

The read of the hard-decision memory cannot be stalled. A byte that arrives
while the output register is full and ``out_ready`` is 0 is dropped, together
with the reads behind it, and the reads start again from the dropped byte.
A stall of n cycles therefore costs n + 10 cycles. No read is issued while the
output register is held.

Handshake with the top
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing
   * - ``start``
     - taken only while ``busy`` is 0, with ``size``, ``groups``, ``t`` and ``chan``
   * - ``busy``
     - 1 from the cycle after ``start`` until the cycle after the last byte is taken
   * - ``hd_release``
     - one cycle, when the last byte enters the output register, after the last read
   * - ``frame_out``, ``frame_failed``
     - one cycle, in the cycle after the last byte is taken

Limits
~~~~~~

N_bch must be below 2^m, that is at most 182 groups for 64800-bit frames and
45 for 16200-bit frames. A ``t`` above 12 is taken as 12. A frame of 0 groups
produces ``hd_release`` and ``frame_out`` at once and no bytes.

Register bank
-------------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Reset
     - Function
   * - ``apb_bridge_pclk``
     - ``pclk``
     - APB reset
     - APB protocol, request and result registers
   * - ``apb_bridge_clk``
     - ``clk``
     - APB reset, synchronized into ``clk``
     - request synchronizer, command, held response
   * - ``reg_file``
     - ``clk``
     - core reset
     - control, interrupt and schedule registers, counters, command execution
   * - ``reg_tables``
     - ``clk``
     - core reset
     - descriptor map, code slots, interleaver sets and their lookups
   * - ``reg_counter``
     - ``clk``
     - core reset
     - 32-bit counter in four segments with registered carries

APB bridge
~~~~~~~~~~

The two halves of the bridge are joined by a four-phase handshake. The
``pclk`` half raises ``req`` in the cycle after the setup phase, with the word
address, the write flag and the write data in registers that hold until the
next access. The ``clk`` half sees ``req`` through ``sync_2ff``, takes the
request into its own registers and hands it to ``reg_file`` as a one-cycle
command. When the command ends, it sets the read data and the error flag,
which have no reset, and raises ``ack``. The ``pclk`` half takes them when it
sees ``ack``, drops ``req``, and ends the APB access only after ``ack`` has
fallen again. Every access therefore starts with the handshake idle.

.. list-table::
   :header-rows: 1

   * - Access
     - ``pclk`` cycles from the setup phase
   * - read or write
     - 7 or 8
   * - write of ``SCHED_DATA_HI``
     - 8 or 9
   * - any access while the core reset is seen
     - 6

The paths from the request registers into the ``clk`` half and from the
response registers into the ``pclk`` half carry values that are stable for
at least two cycles of the receiving clock before they are used. They need a
``set_max_delay`` of one ``clk`` period in the SDC, like the first stages of
the synchronizers.

Resets
~~~~~~

The ``clk`` half of the bridge is reset by the APB reset only, so that it keeps
working through a core reset. It refuses, with the error flag and no effect,
every request that it sees while ``srst_n`` is 0 and during the first 10
cycles after ``srst_n`` rises. Those 10 cycles separate two kinds of request.
A request for an access whose setup phase came before ``rst_n`` fell, and
that was raised after the reset had begun, reaches the ``clk`` half at most
8.3 ``clk`` cycles after ``srst_n`` rises (one ``pclk`` period of 11.25 cycles
and two synchronizer cycles, less the five cycles that ``srst_n`` is low at
least). A request for an access whose setup phase came after the reset ended
arrives at least 12.25 cycles after ``srst_n`` rises. The window therefore
depends on the clock periods of the interface chapter. With a reset of the
minimum length, the first kind is refused as long as the ``pclk`` period is
at most 13 ``clk`` cycles (11.6 ns), which leaves a margin of 1.75 cycles at
10 ns. A request that the ``clk`` half took before the reset completes
normally, with the read data it had.

The ``pclk`` half sees ``rst_n`` through a ``sync_2ff`` of its own. An access
that starts while this flag shows the core in reset waits up to three cycles
for the flag to clear. The flag lags ``rst_n`` by up to two edges, so an
access that starts after the reset ended always goes ahead. If the flag is
still set after the wait, the access ends with ``apb_pslverr`` = 1 without a
handshake, which also works while ``clk`` is stopped.

The APB reset clears both halves of the bridge. A command that the ``clk``
half has passed to ``reg_file`` has taken effect, and one that it has not
received never will, because its request synchronizer is held in reset
until the ``pclk`` half has dropped ``req``.

Register file
~~~~~~~~~~~~~

A register write takes effect in the cycle in which the command arrives, and
that is also the cycle in which ``reg_file`` reports it done, so that a core
reset never leaves a write done without a report or reported without effect.
A schedule write is reported done on the edge that loads ``sched_we``. From
there its enable, address and data pass ``sched_we_q``, the side registers
of the top, the partition's input register and the pending write of
``part_sched_stream`` on their way to the memory, and none of these stages
takes the core reset, so a write that was reported done always reaches the
memory. The schedule stream is idle under reset, which gives the pending
write the next memory cycle. The stages flush to 0 within a reset because
``reg_file`` clears ``sched_we``. A read is registered and reported in the
next cycle.

A write to ``SCHED_DATA_HI`` first visits the 16 code slots, one a cycle.
Slot s conflicts when ``slot_busy[s]`` is 1, its partition is that of
``SCHED_ADDR`` and 3((w - first) mod 512) < entries, where w is the word in
``SCHED_ADDR``. This is the range of words that the slot's schedule occupies,
with the same wrap at word 511 as the schedule memory. The command ends 18
cycles after it arrives, with ``sched_we`` for one cycle if there was no
conflict. Partitions 6 and 7 write no memory, and ``SCHED_ADDR`` still
advances.

``FRAME_INTERVAL`` is taken from a counter that restarts at every hand-off,
which equals the difference of a free-running count at the two hand-offs. It
stays 0 until the second hand-off after a reset. The counters are
``reg_counter`` instances whose segment carries come from registered all-ones
flags, because a plain 32-bit increment maps to a gate chain longer than the
clock period.

``ITER_LIMIT`` reads back as written, and ``iter_limits`` carries 1 in place of
a written 0.

``IRQ_STATUS`` bit 3 is reserved. The nets ``limit_event`` (the ``ev_limit``
input), ``status_w1c[3]`` (the write-one-to-clear strobe of bit 3) and
``limit_status`` (the read entry of bit 3, tied to 0) carry the ``keep``
attribute. A later stepping can add the sticky bit from spare cells by a
metal-only change: a flop that sets on ``limit_event``, clears on
``status_w1c[3]`` and drives ``limit_status``.

Tables
~~~~~~

The descriptor map, the code slots and the interleaver sets take 3,904
flops. Their data flops have no reset. Each 32-bit word has a written flag
instead, which the core reset clears, and a word reads as 0 until it is
written again. This saves a reset gate on every data bit. The lookups and
the read-back are AND-OR trees over one-hot selects that include the written
flags, which map to about half the cells of the equivalent multiplexer trees.

Each column twist is stored in six bits, as the register map gives it.

A table write lands one cycle after the command that carries it. The word
selects are decoded from the command address into 152 registered one-hot
selects, and the write data is registered beside them, so that each word's
clock gate takes its enable straight from a flop. Decoded in the cycle of
the command, the enables missed setup by about 330 ps at SS after routing
(run 28), because a gate's clock arrives ahead of its registers' by the
branch below it. Accesses reach the tables one at a time through the
bridge's handshake, so the extra cycle is never seen at the APB.

Implementation results
----------------------

Cell counts are from ``flow/synth.tcl`` at the slow corner, after clock-gate
insertion.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``bch_decoder``
     - 9,793
     - 1,343
   * - of which ``bch_chien``
     - 3,063
     - 210
   * - of which ``bch_syndrome``
     - 2,494
     - 384
   * - of which ``bch_solver`` with ``bch_gf_mul``
     - 2,039
     - 360
   * - ``bicm_regbank``
     - 15,232
     - 4,888
   * - of which ``reg_tables``
     - 11,455
     - 4,112

Static timing on the synthesized netlists, with the high-fanout nets buffered
by ``repair_design`` and ideal clocks, meets 888.889 ps at the slow corner with
a worst slack of 50 ps in ``bch_decoder`` (solver write-back) and 54 ps in
``bicm_regbank`` (table write enables). No placement parasitics were included.

Verification
------------

``tb/unit/bch`` runs frames made by ``gen.py`` through ``bch_decoder``. The
script encodes random information bits with the generator of the standard,
adds error patterns and decodes them with its own Berlekamp-Massey and Chien
search to give the expected bytes and flags. The short set has both fields,
t = 10 and 12, t = 0, 1 to 5 groups, and for each code no errors, t errors,
t + 1 errors, 2t + 3 errors, errors at both ends and two in one byte,
errors in the parity bits only, and a word of the (t - 1)-error code, whose
locator length jumps past t. The full set has one frame of 150, 90 and 37
groups with t and t + 1 errors. Each set runs with ``out_ready`` always 1 and
at random with 35 % probability.

``tb/unit/regs`` checks the reset value and access type of every register,
the lookups, ``ITER_LIMIT`` 0 as 1, the write-one-to-clear of each
``IRQ_STATUS`` bit with an event in the same cycle, ``apb_irq``, the counters
and measurements, busy-slot refusal, the schedule window with ranges that
wrap, and the reset sweeps. The core reset is applied at each of 90 ``clk``
cycles of a read of ``CTRL`` and of a write of ``SCHED_DATA_HI``, for 4 and 40
cycles. A completed read must return the value from before the reset, and
the write must issue one schedule write if it completed and none if it was
refused. The first read after each of 60 core resets of 4 to 24 cycles, in
the first ``pclk`` cycle after ``srst_n`` rises, must return the reset value
without error. The APB reset is applied at each of 10 ``pclk`` cycles of a
read and of a write, and the bench checks that the outputs are 0 during the
reset, that at most the write in flight took effect, and that the first
access after the reset is served.

Both benches have been checked against deliberate faults in the RTL (core
reset on the ``clk`` half of the bridge, no refusal window, a window of 15
cycles, an error answer on the reset flag without waiting, lost busy-slot
checks, a clear that beats a new event, no flips, no padding of the last
byte, no replay, a wrong minimal polynomial, a lost failure flag, select
copies loaded a cycle early, select positions of a partition rounded up),
and each fault fails its bench. ``faults.sh`` beside each bench repeats this.
