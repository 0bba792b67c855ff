Top design
==========

``bicm_top`` holds the six partitions and the logic that feeds and steers
them: the input unit, the shifter stage, the schedule relay and the frame
scheduler, with the BCH decoder and the register bank beside them. All of it
runs on ``clk``. The core reset passes the two registers of ``reset_sync``
and then one register copy for each consumer (see Register copies), which
drives the unit's reset or the partition's ``srst_n`` pin. No top unit holds
an SRAM.

Input unit
----------

The input unit (``in_unit``) turns the LLR stream into load writes of the
partitions. It is a pipeline of five units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Task
   * - ``in_port``
     - pin registers, ``in_ready``, frame tracking and a beat queue of 4
   * - ``in_frame``
     - descriptor lookup, frame parameters, beat sequencing, frame end
   * - ``in_window``
     - row assembly and the window store
   * - ``in_column``
     - column positions, the job register and its skid register
   * - ``in_segment``
     - segments and the per-partition credits
   * - ``in_queue`` (six)
     - segment store of six, write unpacking and the ``ld_*`` registers

Beats and frames
~~~~~~~~~~~~~~~~

Every ``in_*`` pin is registered, and ``in_ready`` comes from a register. The
frame tracker works on the pin register. It opens a frame on a beat with
``in_first``, claims the free half from the frame scheduler and counts N/8
beats. Beats outside a frame are dropped there, and only beats of frames
enter the beat queue, marked first and last.

``in_ready`` is 1 while the queue has room for the two beats that can be on
their way, and, between frames, while ``CTRL.ENABLE`` is 1 and the next half
is free. With one beat left in a frame and no half free for the next frame,
the register cannot know whether the beat now at the pins is the last, so it
alternates between 1 and 0: the last beat gets in within two cycles and a
first beat of the next frame never does.

On the first beat ``in_frame`` drives ``desc_index`` and, two cycles later,
``slot_index`` and ``ilv_index`` from the entry. It samples each answer two
cycles after the index, so the register bank may answer combinationally or
from a register. A lookup takes about 13 cycles, and a new frame starts its
lookup only after the previous frame has sent its last write. The frame keeps
its own copy of the slot fields and of ``COLUMNS``, ``WINDOWS`` and
``PARITY_IL``. The twists and demultiplexer entries are read once, at frame
start, into the column table of ``in_column``.

A frame is discarded at the full rate, with ``ev_dropped``, when the entry is
not valid, when the slot size differs from ``in_size`` or when the
interleaver set is not one of the two forms below. The unit does not check
that a column-twist ``DEMUX`` is a permutation, so a set that repeats an
entry is not discarded.

.. list-table::
   :header-rows: 1

   * - Form
     - ``COLUMNS``
     - ``SUBSTREAMS``
     - ``PARITY_IL``
     - ``DEMUX``
   * - column twist (16-, 64- and 256-QAM)
     - 8, 12 or 16
     - equal to ``COLUMNS``
     - 1
     - a permutation
   * - linear (QPSK)
     - 1
     - 1 or 2
     - 0 or 1
     - identity

Window store
~~~~~~~~~~~~

With the column twist a demultiplexer word is one row of the interleaver, and
output bit ``do`` of the word holds column ``DEMUX[do]``. The row assembly
collects a row of S LLRs by ``do``. A 12-LLR row starts at offset 0, 4 or 8
of a beat, so the beat that ends a row may start the next one, and that head
waits in a partial register of 8 LLRs.

The window store is a corner turner of 16 by 16 LLRs. Rows of one window shift
in along one axis while the columns of the previous window leave along the
other, and the axes swap after 16 shifts. A window is 15 rows and one pad
shift, so it needs no second buffer. The S columns are spread over the 16
places, so that at full input rate a real column leaves about every second
cycle, the rate at which the job register takes them.

.. list-table::
   :header-rows: 1

   * - S
     - Places of the columns (``do``)
   * - 8
     - even places, in the order 0, 4, 1, 5, 2, 6, 3, 7
   * - 12
     - three of every four places, in order
   * - 16
     - every place, in order

The interleaved order for 8 columns matters at 64800 bits. The DVB-T2
demultiplexer of 16-QAM puts the odd and the even twist columns into the two
halves of the word, and these load two different partitions (8100 is 22.5
groups), so the natural order would keep one partition idle while the other
takes sixteen writes. A real column waits in a column register until the job
register takes it. After the last beat the store shifts in empty rows until
the last window has left.

Column positions
~~~~~~~~~~~~~~~~

Column ``c`` starts at ``c * Nr`` with ``Nr = 15 * WINDOWS``. At frame start
``in_column`` fills a table of these bases and of the twists, indexed by
``do``, over 16 cycles. ``in_frame`` splits ``Nr`` into 360-bit groups and a
rest by a six-step division of ``WINDOWS`` by 24. Positions are kept as a
group and a place within the group (0 to 359), so no division is needed later.
Every base is a multiple of 15 within its group, and the fill counts it in
units of 15. The register bank answers the interleaver set combinationally,
so the demultiplexer is searched for the next column one cycle ahead of each
table write.

For window ``w`` and column ``c`` the 15 rows from ``15w`` lie at
``c * Nr + ((15w + k - t_c) mod Nr)``. Rows before the twist wrap to the end
of the column. A column therefore gives one run of 15 positions, or, when
``t_c > 15w``, a run at the column end followed by a run at its start. The
result (two run starts as group, partition and place, two lengths and whether
each run crosses a partition edge) joins the column's LLRs in the job register.

A position passes three stages before the job register. The first reads the
table, and the second forms the shift ``15w - t_c`` or, for a wrapped run,
``Nr - (t_c - 15w)``. The third adds the column base but leaves the place
unreduced (up to 718), and the split into group, partition and place on the
way into the job register takes out the 360.

In the linear form the job is a chunk of two beats. With ``PARITY_IL`` = 0
the LLRs from K on are parity bits ``K + q s + t`` and are counted off as
parity, the last chunk of a 16200-bit frame being a single beat.

A skid register stands in front of the job register. It takes a job when the
job register is full and is not emptied in that cycle, and the stages ahead
of it, the chunks of the linear form included, advance only while it is
empty. The pop of ``in_segment`` is combinational and reaches only the job
and skid registers, so no path runs from the segment stage back to the
window store or the pins.

Segments and queues
~~~~~~~~~~~~~~~~~~~

``in_segment`` cuts a job into segments, one a cycle. A segment is the part of
a run that lies in one partition, so it ends at a partition edge (every 60
places), at a group edge and at the end of a run. It carries the half, group,
first and last place within the partition, and a word of 16 LLR entries: the
LLR for place ``p`` sits in entry ``p mod 16``. The entry order is set by a
rotation of the job's LLRs. A run holds at most 16 LLRs, so only its first
segment can cross an edge, and the job brings that crossing with it.

A parity run becomes segments of up to four LLRs of one lane, one for each of
four successive groups, up to the group wrap. Their LLRs sit in entries
``4 (k mod 4) + i``.

Each partition has a store of six segments. ``in_segment`` holds two credits
for every queue and sends a segment only with a credit. The queue gives a
credit back in the cycle a segment arrives, until four of the segments it
holds have had their credit returned. Beyond that a credit goes back with the
last write of a segment, and the segment stage can never overrun the store.

A segment moves one place a cycle towards the head of the store. It enters at
the tail, or directly at place 0 or 1 when no older segment lies behind that
place, so only these two places need a data select. Neighbouring places hold
the segment in opposite polarity, because a move between two QN-only flops
then needs no inverter.

The queue sends one write a cycle while its registered ``ld_ready`` is 1, one
for each sub-block that the segment touches, at word ``4g + b``. Slot ``k`` of
a write for sub-block ``b`` takes entry ``4 (k mod 4) + b``, so ``ld_llr`` is
four LLRs repeated over the fifteen slots, and the mask picks the slots that
the segment covers. Writes leave from registers in the queue, with at most
two writes on their way when ``ld_ready`` falls.

A partition merges a load write by a read-modify-write on bank ``w mod 3`` of
its half and cannot start two writes to one bank in successive cycles. Words
``4g`` and ``4g + 3`` share a bank, so the queue never sends sub-blocks 0 and
3 of a group back to back. When the first write of a segment would meet the
bank of the write just before, the queue starts the segment with another
sub-block where the segment allows it.

.. list-table::
   :header-rows: 1

   * - Writes
     - First sub-block
     - Order
     - Second order
   * - 4
     - any
     - 0, 1, 2, 3
     - 1, 0, 2, 3
   * - 3
     - 0
     - 0, 1, 2
     - 1, 2, 0
   * - 3
     - 1
     - 1, 2, 3
     - 2, 3, 1
   * - 3
     - 2
     - 0, 2, 3
     - none
   * - 3
     - 3
     - 0, 1, 3
     - none
   * - 2
     - 0, 1 or 2
     - b, b + 1
     - b + 1, b
   * - 2
     - 3
     - 0, 3
     - none

When the last beat has been taken and every unit is empty, ``in_frame``
reports the load end. The frame scheduler waits four cycles and for
``ld_idle`` of all six partitions before it marks the half loaded.

Load time
~~~~~~~~~

The unit bench measures from the claim of the half to the load end, with
the input offered every cycle. Its partitions hold a load queue of eight that
reports ready while four entries are free, and start one write a cycle unless
the bank of the oldest write started one in the cycle before. Decode start
follows six cycles later when the partitions are idle.

.. list-table::
   :header-rows: 1

   * - Modulation, 64800 bits, rate 2/3
     - Load cycles
   * - QPSK (rate 1/2)
     - 36366
   * - 16-QAM
     - 8682
   * - 64-QAM
     - 15813
   * - 256-QAM
     - 8694

64-QAM sets the size of the segment store. Its twelve columns start 5400 bits
apart, which is 15 whole groups, so all twelve load one partition at a time.
A window then brings 48 writes to one partition in 22.5 beats, and the
partitions take their turn for four windows each while the other five wait.
A partition takes one write a cycle on its ``ld_*`` port, and this port
rather than the partition's merge bounds the load. The store lets a
partition drain its backlog while the next one fills, and every place of the
store saves about 360 cycles. Two places give 17237 cycles, five give 16169
and six are the fewest that stay below the load budget of 16000. QPSK is
limited by its parity part, which loads one partition at a time with one LLR
per write.

Shifter stage
-------------

``shift_stage`` is exactly three registers between ``sh_out`` and ``sh_in``:
a leg register, the select register and a leg register. The select register
stands at the centre of the south band. Each partition has its own bank of
leg registers on each leg, to be placed halfway between its south pins and
the select register, so that no wire from a register to the next is longer
than about 300 um. A direct leg of up to about 600 um missed setup at SS by
250 to 282 ps in the routed tops of runs 34, 35 and 38, with repeaters every
150 um and layers chosen by resistance (design review DR21).

.. list-table::
   :header-rows: 1

   * - Register (``u_shift``)
     - Bits per partition
     - Input
     - Reset
   * - ``g_leg[p].out_stage_valid``
     - 1
     - ``sh_out_valid`` of partition ``p``
     - ``srst_n``
   * - ``g_leg[p].out_stage_group``, ``g_leg[p].out_stage_wrap``,
       ``g_leg[p].out_stage_data``
     - 6, 15, 120
     - ``sh_out_group``, ``sh_out_wrap``, ``sh_out_data`` of partition ``p``
     - none
   * - ``select_valid``, ``select_data``
     - 1, 120
     - the select of destination ``d`` from the six ``out_stage`` banks
     - ``select_valid`` on ``srst_n``
   * - ``g_leg[p].in_stage_valid``, ``g_leg[p].in_stage_data_n`` (held inverted)
     - 1, 120
     - ``select_valid`` and ``select_data`` of destination ``p``, driving
       ``sh_in_valid`` and ``sh_in_data`` of partition ``p``
     - ``in_stage_valid`` on ``srst_n``

A placement script finds the banks of partition ``p`` by the patterns
``u_shift/g_leg[p].out_stage_*`` and ``u_shift/g_leg[p].in_stage_*``, and
the select register by ``u_shift/select_*``. The valid registers reset
synchronously like every other valid register of the top, and the data
registers have no reset because every use is qualified by a valid.

Each partition splits δ into ``α = δ div 15`` and ``β = δ mod 15`` ahead of
its output register, so the stage decodes nothing. Destination ``d`` takes
slot ``j`` from source ``(d + α) mod 6``, or from ``(d + α + 1) mod 6`` where
its own ``sh_out_wrap[j]`` is set. The one-hot ``sh_out_group`` of ``d``,
rotated by ``d``, is the select itself. ``sh_in_valid`` of ``d`` is
``sh_out_valid`` of ``d`` three cycles later. Each output bit is an AND-OR
of six sources with a one-hot select.

Schedule relay
--------------

``sched_relay`` is two registers from ``sch_out`` to ``sch_in``. The first
is held in two halves. The west half selects among partitions 0 to 2 and the
east half among 3 to 5, each by ``SLOT.SCHED`` partition of the frame being
decoded, and the half that does not hold the storing partition loads 0. So no
other partition's output can disturb the stream, and no stream crosses more
than a third of the band before its first register. The second register is
held once for each partition and loads the OR of the two halves. Each copy
drives only the ``sch_in`` pins of its own partition.

Synthesis leaves one OR gate per bit for all six copies. The top's floorplan
gives every copy a gate of its own with the same inputs, placed at the copy
(``flow/plan_bicm_top.tcl``), so that each leg runs from its half straight to
its copy and not through a gate shared across the band. The netlist after the
floorplan therefore holds six gates per bit where synthesis wrote one; the
logic is the same.

Frame scheduler
---------------

``frame_sched`` owns the two posterior halves. Frames are claimed in turn and
decoded in the order of their first beats.

.. list-table::
   :header-rows: 1

   * - State
     - Entered on
     - Left on
   * - free
     - reset, discard, ``ctl_done``
     - first beat (claim)
   * - loading
     - first beat
     - load end, four cycles, all ``ld_idle``
   * - loaded
     - as above
     - decode start
   * - decoding
     - decode start
     - ``ctl_done``

Decoding starts when the oldest half is loaded, no frame decodes and no
partition reports ``ctl_busy``. The scheduler then registers the ``cfg_*``
values (slot fields, ``ITER_LIMIT`` of the channel with 0 taken as 1,
``CTRL.EARLY_STOP`` and ``CTRL.OFFSET``, ``cfg_sched_src`` for the storing
partition only) and pulses ``ctl_start``.

The six sequencers run in lockstep, so partition 0 stands for all.
``ctl_reply`` is ``ctl_iter_end`` of partition 0, three registers later at
the partition pins, and ``ctl_all_clean`` is the AND of the six
``ctl_clean``. The end of a frame is
taken from ``ctl_done`` and ``ctl_limit`` only, never from all-clean, so a
change of the stop rule inside the partitions changes nothing here.
Simulation assertions check that the six partitions agree on ``ctl_iter_end``,
``ctl_done``, ``ctl_limit``, ``ctl_iters`` and ``hd_valid``.

The BCH decoder holds the hard-decision memory from a frame's ``ctl_done``
until its ``hd_release``, and ``ctl_hd_grant`` is 0 for that time. The BCH
start follows ``ctl_done`` as soon as the decoder is not busy, with the
frame's size, G, t and channel. The decoder must raise ``hd_release`` only
after its last ``hd_rd``, because the grant reaches the partitions one cycle
later than that read.

.. list-table::
   :header-rows: 1

   * - Event
     - Cause
   * - ``ev_frame_in``
     - lookup accepted
   * - ``ev_dropped``
     - lookup refused
   * - ``ev_decode_start``, ``load_cycles``
     - decode start, with the cycles since the claim of the half
   * - ``ev_handoff``, ``handoff_iters``, ``handoff_cycles``
     - ``ctl_done``, with ``ctl_iters`` and the cycles since the claim
   * - ``ev_limit``
     - ``ctl_done`` with ``ctl_limit``
   * - ``ev_frame_out``, ``ev_failed``
     - ``out_last_taken`` of ``out_port``, the transfer of the last byte at
       the pins, with that byte's ``out_err`` for ``ev_failed``

``slot_busy`` is set for the slot of a frame from its lookup until its last
byte has left the pins, that is while the frame is in a half, waits for the
BCH decoder, is in the decoder or has its last byte in the output port.

Partition boundary
------------------

Every signal that faces a partition is registered at the top. Broadcast
signals leave the centre through a second register, one bank under
``u_part0`` to ``u_part2`` and one under ``u_part3`` to ``u_part5``, so that
no leg from the centre crosses the whole band.

.. list-table::
   :header-rows: 1

   * - Signals
     - Top registers
   * - ``ld_*`` out, ``ld_ready``, ``ld_idle`` in
     - 1 (in the queue of the partition)
   * - ``sh_out`` to ``sh_in``
     - 3
   * - ``sch_out`` to ``sch_in``
     - 2
   * - ``cfg_*``, ``ctl_start``, ``ctl_hd_grant``
     - 2
   * - ``ctl_iter_end`` to ``ctl_reply``, ``ctl_all_clean``
     - 3
   * - ``hd_rd``, ``hd_addr``, ``cfg_sched_*``
     - 2
   * - ``ctl_*`` in, ``hd_valid``, ``hd_data`` in
     - 1

The BCH decoder sees ``hd_valid`` and ``hd_data`` six cycles after its
``hd_rd``, so the decoder must align its reads by ``hd_valid`` or by that
latency. ``u_part0`` is built with ``HOLDS_LANE0`` set.

Inside the decoder the word passes three more registers before its byte
reaches the syndrome unit, so a byte is in ``selected_data`` nine cycles
after its ``hd_rd``.

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle after ``hd_rd``
     - Loaded from
     - Loads
   * - ``u_bch/slice[p]``, 6 of 8 bits
     - 7
     - the 60 ``hd_data`` bits of ``u_part<p>``
     - ``merge_west`` for p = 0 to 2, ``merge_east`` for p = 3 to 5
   * - ``u_bch/merge_west``, ``u_bch/merge_east``, 8 bits each
     - 8
     - three slices
     - ``selected_data``
   * - ``u_bch/selected_data``, 8 bits
     - 9
     - both group registers
     - syndrome unit, output stage

Partition ``p`` lies about 235.6 um east of partition ``p-1``, so a slice
and its group register can stay within about one partition pitch of each
other, and a group register within about 350 um of the band's centre. The
single OR of all six slices ran up to about 600 um from the outer slices,
which is why the merge takes two stages (design review DR20).

Register copies
---------------

A register whose loads lie along the whole band is held as several copies
that load the same value in the same cycle, one next to each group of
loads. Latency and function are those of a single register. Yosys merges
equal registers, so each copy is written by its own process with a
``keep`` attribute. The placement finds the copies by name.

.. list-table::
   :header-rows: 1

   * - Copies (flops)
     - Loaded from
     - Copy ``p`` or ``k`` drives
   * - ``u_bch/select_copy``, 6 of 6 bits, bits ``6p`` to ``6p+5``
     - ``live_byte[3]``
     - the eight ``byte_select[p]`` flops by the hard-decision pins of
       ``u_part<p>``
   * - ``u_relay/valid_copy``, 6 of 1 bit, bit ``p``
     - ``west_valid`` OR ``east_valid``
     - ``sch_in_valid`` of ``u_part<p>``
   * - ``u_relay/entry_copy``, 6 of 19 bits, bits ``19p`` to ``19p+18``
     - ``west_entry`` OR ``east_entry``
     - ``sch_in_entry`` of ``u_part<p>``
   * - ``reset_copy``, 16 of 1 bit, bit ``k``
     - ``srst_n`` of ``u_reset_sync``
     - the consumer in the table below

Partition ``p`` holds the bits ``60p`` to ``60p+59`` of ``hd_data``, which
touch the byte positions ``60p/8`` (rounded down) to ``60p/8 + 7``. Its
``byte_select[p][j]`` is set for byte position ``60p/8 + j``, so the
positions 7, 22 and 37, which two partitions share, have a select flop in
each of them.

.. list-table::
   :header-rows: 1

   * - ``reset_copy`` bit
     - Consumer
   * - 0 to 5
     - ``srst_n`` pin of ``u_part0`` to ``u_part5``
   * - 6
     - ``u_regbank``
   * - 7
     - ``u_input``
   * - 8
     - ``u_sched``
   * - 9
     - ``u_bch``
   * - 10
     - ``u_out``
   * - 11
     - ``u_shift``
   * - 12
     - ``u_relay``
   * - 13
     - west side registers, ``u_west_*``
   * - 14
     - east side registers, ``u_east_*``
   * - 15
     - centre registers of ``bicm_top`` (``hd_rd_q``, ``bch_hd_valid``)

The reset copies load from the second register of ``reset_sync``. Copies of
the first register could resolve a release near the clock edge in
different cycles, and two units would then leave reset a cycle apart. The
copies add one cycle to the core reset, the same for every consumer, so the
units and the partitions leave reset in the same order as before. The
register bridge counts its ten cycles of refusal from its own copy (bit 6).
In the table, edge 1 is the first ``clk`` edge that samples the new level of
``rst_n``.

.. list-table::
   :header-rows: 1

   * - Register
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - ``srst_n`` of ``reset_sync``
     - 0 from edge 1
     - 1 from edge 2
   * - ``reset_copy``
     - 0 from edge 2
     - 1 from edge 3
   * - top units
     - cleared at edge 3
     - first update at edge 4
   * - partition pin register
     - 0 from edge 3
     - 1 from edge 4
   * - partitions
     - cleared at edge 4
     - first update at edge 5

Synthesis of commit 01700cb (``make LEVEL=bicm_top synth``) keeps all 172
copy flops: 36 ``select_copy``, 6 ``valid_copy``, 114 ``entry_copy`` and
16 ``reset_copy``. Each is named after its bit, for example
``u_bch/select_copy[17]`` and ``reset_copy[6]``, with the suffix
``$_DFF_P_`` on the instance.

The group registers of the BCH merge, ``merge_west`` and ``merge_east``, are
not copies, since they hold different values, but each is also written by
its own process with ``keep``. Synthesis of commit 14631f5 keeps all 16 of
their flops (``u_bch/merge_west[0]`` to ``u_bch/merge_east[7]``), with
15,448 flops in all against 15,431 on 01700cb, the 17th being the
``merged`` flag. A synthesis of the same source without the two ``keep``
attributes also keeps them.

Output port
-----------

``out_port`` registers the byte stream at the pins with a skid register, so
the BCH decoder's ``out_ready`` comes from a register while ``out_valid`` and
every output hold as long as ``out_ready`` is 0.
