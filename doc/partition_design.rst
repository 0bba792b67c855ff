Partition design
================

``ldpc_part`` decodes 15 lanes. A sequencer turns the schedule stream into
posterior reads, one per cycle. Each read comes back through the top's
shifter stage to the lanes, which update the check of their own lane and
write the new posterior to their own slot. Reads of the next sub-layer
overlap the write-back of the current one, so a sub-layer of ``d`` edges
costs about ``d`` cycles.

All six partitions see the same start, schedule stream and replies. Every
stall of the decoder depends only on these and on the partition's own traffic
in the decoded half and the check memory, which is the same in all six, so
the partitions stay in lockstep. Load writes go to the other half and never
stall the decoder.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``part_frame_ctl``
     - frame and iteration states, stop decision, hand-off start
   * - ``part_sched_stream``
     - schedule memory port, schedule stream of the storing partition
   * - ``part_edge_gen``
     - entry FIFO, edges of each sub-layer, bank and row of each edge
   * - ``part_div3``
     - word address to bank and row, over two cycles
   * - ``part_sequencer``
     - issue, scoreboard, edge buffer, delta queue, write-phase control
   * - ``part_post_mem``
     - bank arbitration, posted writes, command register, rotation to
       ``sh_out``
   * - ``part_lanes``
     - Q stage, two-minimum loop, Q buffer, results, write-back values
   * - ``part_check_read``, ``part_check_write``
     - check-message streams
   * - ``part_load``
     - load queue, read-modify-write, load command register

Pipeline
--------

The stages are counted from the cycle ``p0`` in which the SRAM is read. In
the cycle before it, ``p-1``, the read register takes part in the bank
arbitration, and the result is held in the command register in front of the
macros.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Operation
   * - p-1
     - command register
     - bank arbitration of the read
   * - p0
     - SRAM
     - read of the sub-column
   * - p1
     - word register
     - bank select, ``δ = (σ - ρ) mod 90`` from the stored ρ
   * - p2
     - ``sh_out``
     - rotation of the own 15 slots by ``β = δ mod 15``
   * - p3
     - top leg register
     - leg from the partition's pins to halfway to the centre
   * - p4
     - top select register
     - slot selection across partitions
   * - p5
     - top leg register
     - leg from the centre to halfway to the partition's pins
   * - p6
     - ``sh_in``, R_old
     - R_old of the edge from the check-message streams
   * - p7
     - Q register
     - ``Q = sat(P - R_old)``, ``m = min(|P - R_old|, 31)``, ``hard(P)``
   * - p8
     - two-minimum registers
     - min1, min2, idx, sign XOR and check parity; Q into the Q buffer
   * - p9
     - result FIFO, operand register
     - after the last edge: ``M1`` and ``M2`` with the offset, idx, S into
       the FIFO; write phase of the first edge: its Q and R_new, record bits
       to the writer
   * - p10
     - write register
     - ``sat(Q + R_new)``, new ρ = σ
   * - p11
     - command register
     - bank arbitration of the write, directly or from the posted-write
       buffer
   * - p12
     - bank
     - write of the word

The word register at p1 is one stage more than the architecture's eight,
because the SRAM's clock-to-output of about 220 ps leaves no room for the
bank select, the subtraction of ρ and the rotation in one cycle. The command
register is a further stage. Every posterior macro input comes from it or
from the load unit's own command register through one 2:1 select, so neither
the bank arbitration nor the load merge ends at the macro pins. The command
register has a copy for each posterior macro, loaded only while that macro's
half is decoded, because the two halves stand at opposite ends of the SRAM
row and a shared copy drove both across the partition. The two leg registers
of the top (p3 and p5) are two more, because the legs between the partition
pins and the select register at the centre of the band miss setup at SS
(design review DR21).

The table follows the last edge of a sub-layer and the first edge of its
write phase, which starts in the cycle of the capture (p9) when the result
FIFO is empty. The operand register then takes R_new from the two-minimum
totals with the offset applied, which the FIFO also takes for the later
edges of the sub-layer. When older results still wait, the write phase
starts later from the FIFO. The first write-back of a sub-layer that finds
the FIFO empty therefore follows its last read by 12 cycles, which is the
architecture's limit, so no further stage can be added to the loop. Behind
queued results the wait is a stall (design review DR23).

The sequencer's token pipeline has eleven stages (``STAGES``). Stage 0 is the
read register at p-1, so stage ``s`` is cycle ``p(s-1)``, and the taps for
p6, p7 and p8 and the result capture at p9 are stages 7 to 10. Each cycle
that the loop grows adds to the time before a read of a word written by the
previous sub-layer may issue, because the scoreboard holds that read until
the write has won its bank.

The two-minimum stage is a one-cycle loop. The first edge of a sub-layer
loads it, and in the cycle after the last edge the result FIFO (three
entries) takes the totals with the offset applied, while the loop already
takes the next sub-layer. The write phase replays the edges of the oldest
result in order and reads their Q back from the Q buffer.

The masked edge is the last edge of sub-layer 0 of block row 0. In lane 0 it
reads with R_old = 0, stays out of the loop and the check parity, and writes
back ``sat(Q + 0)``, which is the posterior read. No port tells a partition
whether it holds lane 0, so the parameter ``HOLDS_LANE0`` does. It must be 1
for ``u_part0`` and 0 for the other five instances.

Sequencer
---------

The edge generator takes the entries of a block row from its entry FIFO once
for every sub-layer. For sub-layer ``r`` and an entry with 360-shift
``a = 4A + B`` it forms the word ``w = 4g + (r - B) mod 4`` and
``σ = (-A - [r < B]) mod 90``. After the LAST entry it appends group
``G + t`` with shift 0 and group ``G + t - 1`` with shift 0, or in block row 0
group ``G + q - 1`` with shift 1, which is the masked edge in sub-layer 0.
Bank ``w mod 3`` is the sum of the base-4 digits of ``w`` modulo 3, and row
``w div 3`` is ``21a + (a + c) div 3`` for ``w = 64a + c``, split over two
cycles.

Candidates wait in a FIFO of six and then in a head register. The
scoreboard result of the head is computed one cycle ahead, against the
candidate that enters the head register and the edge that leaves it in the
same cycle, so the issue decision works from flops. An empty head takes no
part in that comparison, because its fields are not reset. A write that
retires counts as in flight for one more cycle. A pending delta pass goes
first and uses the comparators while it waits. An edge is issued when all of
the following hold:

* the scoreboard holds no edge with the same word, unless the edge is W2,
* its tag is free in the edge buffer,
* fewer than 32 edges are between issue and the write phase,
* for the first edge of a sub-layer, fewer than three sub-layers are between
  issue and the end of their write phase,
* for a W2 edge, fewer than four W2 edges wait for their delta pass,
* in iterations after the first, the check-message reader has its first rows.

A sub-layer can only be written after all its edges are read, so the Q
buffer limits ``d`` to 32. The delta queue holds four W2 edges, so a block
row may hold at most four W2 entries. The standard codes have at most 22
edges per block row.

Scoreboard and posted writes
----------------------------

Every issued edge takes a tag in an edge buffer of 38 entries that holds its
bank, row, σ and flags. The tag stays valid until the write of the edge has
won the bank arbitration, so a read of a word whose write waits in the
posted-write buffer is stalled by the same comparison. The tag retires in the
arbitration cycle, one cycle before the write reaches the macro. This is safe
because every later read of the bank passes the same command register and so
reaches the macro after the write.

Reads always take their bank. The write register and a posted-write buffer
of four words share the other two banks: each bank takes the oldest buffered
write for it, or else the write register directly, and a write that finds its
bank busy enters the buffer. A delta pass may start with at most two writes
pending between the operand register and the banks, and the write phase with
at most three, so the buffer never overflows.

Weight-2 pairs
--------------

The W2 edge of a pair reads the old posterior in the normal order and skips
the scoreboard. In the write phase it writes nothing. Its lanes keep R_old
(from p6) and R_new (from its write phase), and its tag, bank, row and σ go
to the delta queue. The delta pass is issued once no valid tag holds the
word other than those of W2 edges whose delta pass has not yet issued, that
is once the write of the previous edge on the sub-column has won the bank
arbitration. It reads the word again, rotates it with the W2 edge's own σ,
and at p7 the lanes load ``P'`` and ``R_new - R_old`` into the operand
register, so the write register gets ``sat(P' + R_new - R_old)``. The write phase pauses for
that cycle, and the word then stores ρ = σ of the W2 edge.

Check messages
--------------

The four check macros form one 512-bit row, in which lane ``k`` owns bits
``34k + 33 : 34k``. A record per lane and sub-layer holds M1 and M2 after the
offset, idx and the sign of R_new of every edge (0 for the masked edge). The
records are kept in two streams so that every field sits at a fixed place:

.. list-table::
   :header-rows: 1

   * - Stream
     - Rows
     - Content of a lane slice
   * - headers
     - 0 upwards
     - two headers, bits 16:0 and 33:17, each M1 (4:0), M2 (9:5), idx (14:10)
   * - signs
     - 255 downwards
     - 34 signs, one per edge in schedule order

An iteration needs ``2q`` header rows and ``4(E + 2q) / 34`` sign rows,
rounded up, for ``E`` information entries. The largest is 255 rows (180 and
75) for rate 1/2 at 64800 bits, followed by 238 rows for rate 3/5.

The reader holds one header row, one sign row and the header of the current
sub-layer. Its requests come from flops. A header row is requested after its
second header was taken and lands two cycles later, before the next sub-layer
can start. A sign row is requested when bit 30 is taken; bits 31 to 33 are
kept aside, so the new row may land one cycle late. The writer fills one
header row and one sign row per lane. A full row waits for a cycle without a
read, and while a sign row waits the write phase stops, as does the first
edge of a sub-layer while a header row waits. The macros serve, in this
order: header read, sign read, sign write, header write. In the first
iteration nothing is read and R_old is 0, and at the end of an iteration the
partial rows are written.

Schedule stream
---------------

With ``cfg_sched_src`` set at ``ctl_start`` the partition reads one schedule
word per entry and sends every block row four times on ``sch_out``, once for
each sub-layer. It restarts at ``cfg_sched_base`` after ``cfg_sched_count``
entries, so the stream repeats for every iteration and carries the next
iteration's first entries before the reply. Each sequencer keeps the entries
in a FIFO of ten. The sender counts the entries it has read and that its own
FIFO has not yet taken, and reads only while that count is below the free
room of its FIFO. A LAST entry is recognised only when its word arrives, so
the entry read in the following cycle is dropped and read again from the
right place. A configuration write waits at most one cycle for the memory.

Iteration end and stop
----------------------

The iteration ends when the edge generator has finished, every tag has
retired and the last check rows are written. The partition then pulses
``ctl_iter_end`` with ``ctl_clean`` and waits for ``ctl_reply``.
``part_frame_ctl`` evaluates the reply with these signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``at_limit``
     - iterations made ≥ ``cfg_max_iter``
   * - ``stop_now``
     - ``(cfg_early_stop & ctl_all_clean) | at_limit``
   * - ``limit_unresolved``
     - ``stop_now & !ctl_all_clean``, reported as ``ctl_limit``
   * - ``next_iteration``
     - ``ctl_reply & !stop_now``, restarts the edge generator and the lanes

``stop_now`` is the only place where the decision is made, so a second
all-clean term and its flop can be added to it without touching any other
logic.

Hand-off
--------

After the stop the partition waits for ``ctl_hd_grant`` and reads words
``4g`` to ``4g + 3`` of every information group with σ = 0, so that the
shifter returns every lane its own bit. The sign bits of the four sub-blocks
form word ``g`` of ``u_hd``, written in the cycle the fourth sub-block
arrives, and ``ctl_done`` follows the last word. ``hd_rd`` reads ``u_hd`` and
returns the word three cycles later.

Load
----

A load write goes from its input register into a queue of eight entries.
Its bank is known at once and its row one cycle later, and an entry is not
dispatched before its row is there. ``ld_ready`` is 1 while the queue and the
input register hold at most four writes. The queue is dispatched in order to
a read-modify-write in three stages, counted from the dispatch in cycle
``d``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Operation
   * - d
     - queue head
     - dispatch, read command into the load command register
   * - d+1
     - load command register
     - read of the word
   * - d+2
     - merge stage
     - masked slots take the sign-extended LLRs (-32 becomes -31), ρ becomes
       0, the word goes to the write register of its bank
   * - d+3
     - load command register
     - write of the word, in d+4 when it is deferred

The load command register holds ce, we and the address of each of the six
macros and a write word for each bank. An entry is held back while the
previous one reads the same macro. A macro takes one command a cycle, and a
read goes first, so a dispatch to the macro of the word in the merge stage
defers that write by one cycle. The deferred word stays in its bank's write
register. A dispatch that would defer a write is therefore also held back
while the read stage holds a word for the same bank of the other half, which
would replace the deferred word one cycle too early. The read that defers a
write sees the word as it was before the write. When both are for the same
word, the merge takes the deferred word from the write register instead of
the SRAM output. ``ld_idle`` is 1 when nothing is queued or in these stages.
A write is deferred only while the read that deferred it is in the stages,
so ``ld_idle`` rises only after the last write has reached its macro.

The load unit may use a macro only while neither the frame nor the decoder's
command register holds its half. At the end of a frame the half therefore
passes to the load unit one cycle later, after a command still in the register has
reached its macro. A decoder read carries its half and bank to the word
select, so a read made just before the end of the frame still takes its word
from its own macro. A load write reaches its macro up to four cycles after
its dispatch. The decoder takes a half only after ``ld_idle`` of every
partition, so no load write for that half is left in the load unit.

The merge keeps pace with the port, which carries one write a cycle, as long
as successive writes use different banks. The input unit orders its writes
that way, and a faster merge would therefore not shorten the load. About two
fifths of the load writes follow a write to the same macro two cycles earlier
and defer it. Holding back their dispatch instead would lengthen the 64-QAM
load from 15820 to 23257 cycles.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Structure
     - Entries
     - Set by
   * - Q buffer
     - 32 per lane
     - 30 information entries and two parity edges
   * - edge buffer
     - 38
     - Q buffer, four pending writes and two W2 edges; with more W2 edges
       waiting for their delta passes, issue waits for the next tag
   * - result FIFO
     - 3 sub-layers
     - overlap of read and write phases for sub-layers of 10 edges or
       more, since a sub-layer of ``d`` edges holds its entry for
       ``2d + 10`` cycles
   * - delta queue
     - 4
     - W2 edges in flight
   * - posted-write buffer
     - 4 words
     - architecture
   * - entry FIFO
     - 10 entries
     - schedule round trip through the relay
   * - load queue
     - 8 writes
     - ``ld_ready`` margin of four
