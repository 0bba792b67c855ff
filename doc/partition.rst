Partition
=========

``ldpc_part`` holds 15 lanes of the decoder, their sequencer and 13 SRAMs. Six
identical instances, ``u_part0`` to ``u_part5``, stand in a row, and partition
``d`` holds lanes ``15d`` to ``15d + 14``. Every input is registered next to its
pin, and every output comes from a register. The six sequencers receive the
same start, schedule stream and replies in the same cycle and therefore run in
lockstep, so the shifter can combine their words without handshakes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``srst_n``
     - in
     - core clock; synchronized core reset, active low, used synchronously
       and registered at the pin like every other input, so that the
       partition enters and leaves reset one cycle after the top's units
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - scan; not used by the RTL
   * - ``scan_out[15:0]``
     - out
     - scan; 0 in the RTL
   * - ``ld_valid``, ``ld_half``, ``ld_addr[9:0]``, ``ld_mask[14:0]``, ``ld_llr[89:0]``
     - in
     - load write: into half ``ld_half``, word ``ld_addr``, the slots whose mask
       bit is 1 take the LLR in ``ld_llr[6k+5:6k]``; the other slots keep their
       value, and ρ becomes 0
   * - ``ld_ready``
     - out
     - 1 while at least four more writes can be taken
   * - ``ld_idle``
     - out
     - 1 while no load write is held or in progress
   * - ``sh_out_valid``, ``sh_out_group[5:0]``, ``sh_out_wrap[14:0]``, ``sh_out_data[119:0]``
     - out
     - a sub-column read: the partition's 15 posteriors rotated by
       ``β = δ mod 15`` (bits ``8j+7:8j`` hold physical slot ``(j + β) mod 15``),
       ``α = δ div 15`` one-hot in ``sh_out_group``, and ``sh_out_wrap[j]`` set
       where ``j + β ≥ 15``
   * - ``sh_in_valid``, ``sh_in_data[119:0]``
     - in
     - the shifted word: bits ``8j+7:8j`` hold the posterior for lane ``15d + j``
   * - ``hd_rd``, ``hd_addr[7:0]``
     - in
     - read of a hard-decision word
   * - ``hd_valid``, ``hd_data[59:0]``
     - out
     - the word read, three cycles after ``hd_rd`` at the pin
   * - ``cfg_sched_we``, ``cfg_sched_addr[8:0]``, ``cfg_sched_data[63:0]``
     - in
     - schedule memory write (words 0 to 255 in the first macro, 256 to 511
       in the second); performed within four cycles
   * - ``cfg_half``, ``cfg_groups[7:0]``, ``cfg_rows[6:0]``, ``cfg_max_iter[5:0]``,
       ``cfg_early_stop``, ``cfg_offset[2:0]``
     - in
     - frame parameters, sampled with ``ctl_start``: half, G, q, iteration
       limit (1 to 63), early stop, min-sum offset
   * - ``cfg_lane0``
     - in
     - sampled with ``ctl_start``: this partition holds lane 0 and so the
       masked edge; tied to 1 at ``u_part0`` and to 0 elsewhere
   * - ``cfg_sched_src``, ``cfg_sched_base[8:0]``, ``cfg_sched_count[10:0]``
     - in
     - sampled with ``ctl_start``: this partition streams the schedule, from
       word ``cfg_sched_base``, ``cfg_sched_count`` entries
   * - ``ctl_start``
     - in
     - one-cycle pulse: decode the frame in half ``cfg_half``
   * - ``ctl_busy``
     - out
     - 1 from ``ctl_start`` until ``ctl_done``
   * - ``ctl_iter_end``, ``ctl_clean``
     - out
     - one-cycle pulse at the end of each iteration; all checks of this
       partition held
   * - ``ctl_reply``, ``ctl_all_clean``
     - in
     - one-cycle pulse: the top's AND of the six ``ctl_clean``
   * - ``ctl_hd_grant``
     - in
     - level: the hard-decision memory may be written
   * - ``ctl_done``, ``ctl_limit``, ``ctl_iters[5:0]``
     - out
     - one-cycle pulse when the last hard-decision word is written; the frame
       stopped at its limit with a check failing; iterations made
   * - ``sch_out_valid``, ``sch_out_entry[18:0]``
     - out
     - schedule stream from the storing partition (0 elsewhere)
   * - ``sch_in_valid``, ``sch_in_entry[18:0]``
     - in
     - the stream as relayed by the top to all six partitions

Rules at the boundary
---------------------

* The top sends a load write only in a cycle in which it sees ``ld_ready`` = 1.
  After its last write of a frame it waits four cycles and then for
  ``ld_idle`` = 1 in every partition before it starts decoding that half.
* The top never writes the half that a busy partition decodes, and never
  reads the hard-decision memory between a grant and the ``ctl_done`` that
  ends it.
* ``sh_in`` at the pins is ``sh_out`` at the pins three cycles later: the
  top's shifter stage has exactly three registers, a leg register, the select
  register and a leg register. For destination partition ``d`` and
  slot ``j``, with ``α = δ div 15`` and ``β = δ mod 15``, the stage takes slot
  ``j`` of source partition ``(d + α) mod 6`` if ``j + β < 15`` and of partition
  ``(d + α + 1) mod 6`` otherwise, using the δ of partition ``d`` itself.
* ``sch_in`` at the pins is ``sch_out`` of the storing partition two cycles
  later: the relay has exactly two registers. The storing partition paces the
  stream by its own sequencer's buffer, which receives the same stream.
* ``ctl_reply`` follows the six ``ctl_iter_end`` by a fixed number of cycles.
  The sequencer waits for it before the next iteration or the hand-off.
* The top writes at most one schedule word every eight cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_post0`` to ``u_post5``
     - ``fakeram_256x128``
     - posterior words, half ``h`` in macros ``3h`` to ``3h + 2``
   * - ``g_check[0].u_check`` to ``g_check[3].u_check``
     - ``fakeram_256x128``
     - compressed check messages, one 512-bit row across the four macros
   * - ``u_sched0``, ``u_sched1``
     - ``fakeram_256x64``
     - schedule words 0 to 255 and 256 to 511
   * - ``u_hd``
     - ``fakeram_256x64``
     - hard decisions, word ``g`` for column group ``g``

The instance names are those of the SRAM wrappers; each wrapper holds the
macro as ``u_macro``.
