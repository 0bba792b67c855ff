Balbriggan-BICM specification
=============================

Balbriggan-BICM decodes the bit-interleaved coded modulation of DVB-T2 and
T2-Lite for the eight channels of a terrestrial demodulator. It takes demapped
6-bit LLRs, undoes the cell-word demultiplexer and the column-twist bit
interleaver, decodes the LDPC code with a layered offset min-sum decoder of 90
lanes, corrects the BCH code and sends the baseband frames as bytes. It is
built in ASAP7 at 1.125 GHz (888.889 ps) at the SS corner (0.63 V, 100 C),
with 78 SRAMs and about 325,000 cells after synthesis (the first estimate
was 156,000).

.. toctree::
   :maxdepth: 1

   interface
   decoding
   partition
   partition_design
   top_design
   bch_regs_design
   model
   implementation
   test_and_spares
   backend
   verification
   design_review
   integration

Levels
------

The design has two levels. ``ldpc_part`` is a hardened partition that holds 15
lanes, their sequencer and 13 SRAMs. ``bicm_top`` holds six copies of it
(``u_part0`` to ``u_part5``, written out so that each instance has a plain
name), the input unit, the shifter stage, the schedule relay, the frame
scheduler, the BCH decoder and the APB register bank, and no SRAM.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells, first estimate
     - Cells after synthesis
     - SRAMs
   * - ``ldpc_part``
     - lanes, sequencer, scoreboard, posted-write buffer, check-message
       packing, schedule store and stream, hand-off, load merge
     - 23,000
     - 45,668
     - 13
   * - ``bicm_top``
     - six partitions as blocks, and the top units
     - 18,000 to 24,000 of its own
     - 51,502 of its own
     - 0

The synthesized counts correct the estimates. In the partition the lanes'
32-entry Q buffers and their read multiplexers take about 8,000 cells and the
two check-message streams about 7,000. At the top the register tables take
about 11,500 cells, the BCH decoder 9,800 and the input unit's queues and
window store about 12,000. Both levels stay within their cell limits.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 888.889 ps in ``func``, 10 ns in ``shift``
     - every partition register and all top logic but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - the APB side of the register bridge, asynchronous to ``clk``

In the ``shift`` mode both clocks run at 10 ns, ``test_mode`` is 1 and
``scan_en`` is a timed input. ``rst_n`` (core) and ``presetn`` (APB) are active
low, asserted asynchronously and released through a synchronizer in their own
domain. Every register behind them has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. The partition takes the synchronized core
reset on ``srst_n``.

Only two signals cross between the clock domains: the four-phase request and
acknowledge of the register bridge (with their held address, data and read
data), and the core-in-reset flag that the bridge reads in ``pclk``.

Decoding plan
-------------

The permuted DVB-T2 parity-check matrix is made of 360x360 circulants. With 15
lanes per partition the decoder has 90 lanes, so each circulant is split into a
4x4 block of 90x90 circulants, and a block row of 360 checks is processed as
four sub-layers of 90 checks. Each lane computes one check of the sub-layer
and reads one posterior per cycle, so an edge of the matrix costs one
lane-cycle and 720 bits cross the shifter every cycle. The exact arithmetic is
given in the chapter on decoding.

The shifter has three stages. The source partition subtracts the stored
rotation of the sub-column from the edge's shift and rotates its own 15 lanes
by the remainder modulo 15 before its output register. The top's stage picks,
for each destination lane, one of two source partitions and registers the
result in a cluster at the centre of the south band. The destination partition
registers it at its input. A leg between a partition's south pins and that
cluster is up to about 600 um long, and at the 0.85 ns/mm of repeated wire
that the top shows at SS after global route it does not fit a cycle. Each
leg therefore has a register bank of its own partition at the top, placed
halfway along it.

The pipeline from a read address to the write of the same lane takes eight
cycles in its plain form: SRAM read, rotate and ``sh_out`` register, top
select register, ``sh_in`` register, ``Q = P - R``, two-minimum update, ``R``
selection and ``P = Q + R``, and the write register. The time from a
sub-layer's last read to its first write-back is limited to 12 cycles of
pipeline, counted for a sub-layer that finds the result FIFO empty at its
capture. A write-back that waits for the write phase, still busy with the
previous sub-layer's edges, or for the posted-write buffer is a stall, like a
bank conflict, and does not count against the 12. The
four stages that this leaves are all taken for timing closure: a word
register behind the SRAM, the two leg registers and a command register in
front of the posterior macros. A scoreboard in each sequencer stalls a read
of a sub-column still in flight, and a posted-write buffer of four words
stands in front of the posterior banks, with reads first.

LANES is 15. Ten lanes would need 1,080 posterior words of 80 bits in a half
of 768 words, and twenty lanes a word of 160 bits, wider than the 128-bit
macro. An elaboration assertion holds LANES to the memory map.

Memories
--------

Every partition holds 13 SRAMs, 78 in all.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - LLR and posterior, ping-pong
     - ``fakeram_256x128``
     - 6
     - two halves of three banks; 720 of 768 words used by a 64800-bit frame;
       15 lanes of 8 bits and the 7-bit stored rotation in a word
   * - compressed check messages
     - ``fakeram_256x128``
     - 4
     - one 512-bit row of fifteen 34-bit lane slices, records packed densely
   * - layer schedule
     - ``fakeram_256x64``
     - 2
     - 512 words of three 19-bit entries; each code slot stored in one partition
   * - hard decisions
     - ``fakeram_256x64``
     - 1
     - 180 words of 60 bits for a 64800-bit frame

The check-message memory is the tightest. Rates 1/2 and 3/5 at 64800 bits need
7,200 bits per lane (360 records of 20 bits, or 288 of 25 bits, each holding
two 5-bit minima, an index and one sign per edge) of the 8,704 bits of a
34-bit slice, so records are packed across row boundaries.

The six 64800-bit codes need 3,294 information circulants and the short codes
about 1,000 more, while one partition holds 1,536 entries. Each code slot is
therefore stored once, in a partition chosen by firmware, and streamed through
the top on the registered ``sch_*`` bus to all six sequencers, which each
buffer a block row and replay it for its four sub-layers.

The fakeram macros have no write mask, so the loading half is written by
read-modify-write of whole words. The input unit gathers each column's LLRs
over 15 rows and writes three or four slots of each word at once, which cuts
the read-modify-writes per LLR by about four.

Cycle budget
------------

A rate-2/3 64800-bit frame at 25 iterations must take at most 110,000 cycles
from its first input beat to its last hard-decision word, at 15 lanes and with
the input offered every cycle. The figure scales with 15/LANES.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - edges per iteration, 216,000 / 90
     - 2,400
   * - hazard and bank-conflict stalls, allowance 15%
     - 360
   * - iteration boundary
     - 20
   * - 25 iterations
     - 69,500
   * - load, first beat to decode start
     - at most 16,000
   * - hand-off pass
     - at most 800
   * - total
     - at most 86,300

Back-to-back frames overlap load with decoding, so the frame interval is about
70,300 cycles. Eight channels at the T2 maximum of 50 Mbit/s need one
rate-2/3 frame (43,040 bits) every 121,000 cycles.

Floorplan
---------

The die is a strip of about 1,446 by 223 um between the demodulator array to
the north and the transport subsystem to the south. The six partitions of
about 232 by 166 um stand in a row along the north edge, 10 um apart, and the
channels between them carry routing only. A south band about 55 um tall holds
all top logic and all horizontal top-level wiring, because the partitions block
M1 to M6 and M7 runs vertically. Its widest cut carries about 720 shifter
wires and about 250 others on M4 and M6. The LLR input pins stand above the
channel between ``u_part2`` and ``u_part3``, whose wires run down that channel
to the input unit. The short edges have no pins.

.. list-table::
   :header-rows: 1

   * - Top port group
     - Edge
     - Budget
   * - ``in_*``
     - north, above the channel between ``u_part2`` and ``u_part3``
     - 400 ps input delay
   * - ``out_*``
     - south, west of centre
     - 355 ps output delay
   * - ``apb_*``
     - south, east of centre
     - 5 ns in and out
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south, centre
     - asynchronous resets
   * - ``scan_*``, ``test_mode``
     - south, under each partition
     - 5 ns in ``shift``

Inside a partition the ten 256x128 macros stand in a row flush with the north
edge as five mirrored pairs whose pin edges face a shared channel of about
10 um. Their pins are on the left edge on M4, and the wires leave south over
the macros on M5. The two schedule macros stand at the south-west corner and
the hard-decision macro at the south-east corner. Lanes run west to east in
lane order between the SRAM row and the south edge, with the sequencer in the
middle. The ``sh_out`` and ``sh_in`` pins are on the south edge in lane order,
and the clock pin is at the centre of the south edge. The partition is sized
to 53% utilization, counting standard cells and macros over the core.

Clocking and power
------------------

The ``clk`` pin is at the centre of the south edge. The top tree runs a trunk
east and west along the band to the six partition clock pins and the top
register groups, and balances the top registers that talk to partitions
against the partitions' own insertion delay. Inside a partition the SRAM clock
pins have their own branches, timed to arrive at least 45 ps before the
registers that launch their inputs at FF (about 85 ps at SS), so that the
macros' 50 ps hold time is met by clock arrival with at most one delay cell
per SRAM input. Clock buffers at FF have 0.54 to 0.58 of their SS delay, which
is why the early arrival is set at FF. The budgets are 30 ps of skew within a
level, 40 ps between communicating registers of different levels at SS, and
at most 550 ps of insertion.

Partitions have M1 and M2 rails and M5 and M6 straps over the whole core,
SRAMs included, with supply pins on M6. The top carries M7, M8 and M9 straps
and joins the partitions on M7. Power enters at flip-chip bumps of each rail
on a 50 um pitch, each fed on the M9 straps under its 16 um pad. The static
drop of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top,
with 3 mW per 256x128 and 2 mW per 256x64 macro.

Test and spare cells
--------------------

Every register is a scan flop (SDFH), and clock gates are ICG cells whose test
enable is ``scan_en``. Each chain holds at most 1,000 flops of one clock domain
and one level, and no chain ends on a synchronizer's first stage. Each
partition's 16 chains run straight to die pins under it, and the top has 16.

Spare groups of about 26 cells (NAND2, NOR2, INV, BUF, AOI22, OAI22, MUX2, XOR2
and two scan flops) stand on a grid in each partition's logic region and
along the band. The grid is sized from the placed cell count: 54 groups on a
24.6 by 16.8 um grid in a partition of about 49,000 cells, where the plan had
18 groups for 23,000 cells. They make up 2% of the
instances of each level, and no standard cell is more than 40 um from a group
by routed (Manhattan) distance. The spare flops are clocked and stitched into
chains in A0.

B0 stepping
-----------

B0 changes metal only and carries two changes to the A0 RTL: the stop rule
in every partition and a sticky limit bit in ``IRQ_STATUS``. Each change is a
patch on the frozen RTL in ``eco/b0/`` (``stop_rule.patch`` and
``status_bit.patch``, the second with the register tests that read bit 3).
``make b0-rtl`` copies ``rtl/`` and ``tb/`` to ``build/b0/`` and applies both
with no fuzz, and ``design-b0.json`` points the B0 sign-off at those copies.
The files in ``rtl/`` and ``tb/`` stay those of A0.

Stop rule
~~~~~~~~~

With ``CTRL.EARLY_STOP`` set, a B0 frame stops after the first iteration that
is all-clean and follows an all-clean iteration of the same frame, so the
earliest stop is after iteration 2. An iteration is all-clean when the
``ctl_all_clean`` that comes with its ``ctl_reply`` is 1. The iteration limit
ends a frame as in A0: the frame stops after iteration ``ITER_LIMIT`` of its
channel (0 taken as 1) whatever the flags. With ``EARLY_STOP`` cleared, every
frame runs to its limit and B0 behaves exactly as A0.

``part_frame_ctl`` in each partition holds the previous iteration's
all-clean in one flop, ``previous_clean``. The flop is 0 while ``frame_run``
is 0, which holds in reset and for at least one cycle between frames, so
every frame starts with 0. At each ``ctl_reply`` of the frame (exactly one
per iteration, in ``REPLY_WAIT``) it takes ``ctl_all_clean``. The stop term
becomes:

.. list-table::
   :header-rows: 1

   * - Signal
     - A0
     - B0
   * - ``stop_now``
     - ``(cfg_early_stop & ctl_all_clean) | at_limit``
     - ``(cfg_early_stop & ctl_all_clean & previous_clean) | at_limit``
   * - ``limit_unresolved``
     - ``stop_now & !ctl_all_clean``
     - unchanged
   * - ``next_iteration``
     - ``ctl_reply & !stop_now``
     - unchanged

``ctl_limit`` therefore is 1 for exactly the frames that stop at their limit
with the last iteration not all-clean, under both rules. A frame that reaches
its limit with an all-clean last iteration that follows a failing one stops
with ``ctl_limit`` = 0 and is not counted.

The partition's ports keep their A0 behaviour. ``ctl_limit`` and
``ctl_iters`` take their values at the reply that stops decoding and hold them
until the next frame stops, and ``ctl_done`` pulses for one cycle after the
last hard-decision word is written. The top learns that a frame has ended,
and how, only from ``ctl_done``, ``ctl_limit`` and ``ctl_iters``, never from
``ctl_all_clean`` (design review DR6). The frame scheduler, the loader, the
BCH order and the status block therefore follow a B0 frame that decodes past
an all-clean iteration without change, and the half it decodes stays busy
until its ``ctl_done``.

These flag sequences define the rule for verification (C is an all-clean
iteration, D one that is not, limit 25 and ``EARLY_STOP`` set unless given):

.. list-table::
   :header-rows: 1

   * - Iterations 1, 2, 3, ...
     - A0: iterations, ``ctl_limit``
     - B0: iterations, ``ctl_limit``
   * - C C
     - 1, 0
     - 2, 0
   * - D C C
     - 2, 0
     - 3, 0
   * - D D D D C D C C
     - 5, 0
     - 8, 0
   * - D in all but iteration 24, which is C
     - 24, 0
     - 25, 1
   * - C D repeated (iteration 25 is C)
     - 1, 0
     - 25, 0
   * - C, limit 1
     - 1, 0
     - 1, 0
   * - D, limit 1
     - 1, 1
     - 1, 1
   * - any, ``EARLY_STOP`` cleared
     - 25, 1 if iteration 25 is D
     - as A0

A frame that converges at once takes one iteration more in B0, about 2,780
cycles for a rate-2/3 64800-bit frame. The cycle budget counts 25 iterations
and is not changed by the rule.

Limit status bit
~~~~~~~~~~~~~~~~

``IRQ_STATUS`` bit 3 (``LIMIT``) is set by every frame that ``FRAMES_LIMIT``
counts, on the same ``clk`` edge as the count, and cleared by an APB write
with bit 3 at 1. An event in the cycle of the clear wins, the core reset
clears it, and it does not drive ``apb_irq``. The chapter on the interface
gives the register and its rules in full.

Model
~~~~~

The model has both rules. ``decoder.decode(..., stop_rule="B0")`` and
``Device(stop_rule="B0")`` apply the B0 stop rule, and under B0 the device
also keeps the limit bit, reads it in ``IRQ_STATUS`` bit 3 and clears it by a
write of 1. ``python3 tests/model/run.py`` runs the model's checks, among them
``stop_rules`` (a noiseless rate-2/3 64800-bit frame stops after one iteration
under A0 and after two under B0) and ``limit_bit`` (the B0 register
behaviour).

ECO provisions
~~~~~~~~~~~~~~

The sequencer's stop term is computed in one place next to the lanes' enable,
so that B0 adds one spare flop (the previous iteration's all-clean, cleared
at frame start) and a few gates. The status block already has the event of a
frame that reached its iteration limit unresolved, a reserved read-as-zero
bit 3 in ``IRQ_STATUS`` and the write decode of that register, so that the
sticky write-one-to-clear bit needs one spare flop and a few gates. Because
the top follows ``ctl_done`` and ``ctl_limit`` only, the stop rule changes
nothing at the top. Spare groups stand within 40 um of both places. The paths
through both places keep at least 100 ps of setup slack at SS in A0, because
B0 cannot move, resize or add cells: a spare 40 um away puts up to 80 um of
unbuffered wire and a gate into the path, about 45 ps of wire alone.
``flow/eco_slack.tcl`` measures the slack through the stop term's all-clean
input in the partition and through the limit event and the status write
strobes at the top, and fails under 100 ps. Both B0 changes are to be routed
and timed on the A0 database by script before A0 is released.
