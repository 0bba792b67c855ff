Design review
=============

The plan was reviewed before design work against concrete cases: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each row gives the
failing case, its severity, the fix now in the plan, and the test or run that
covers it. The last column states what has run so far. A later change of the
architecture is reviewed in the same way and adds a row (DR19 to DR21),
with the faults that the review of DR21 finds (DR22 and DR23).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Rate 2/3 at 64800 bits has column group 0 twice in block row 0, with
       shifts that give the same sub-column. Both edges of a sub-layer read the
       same old posterior; blocking the second read hangs the decoder, and not
       blocking it lets the second write overwrite the first. Where the two
       shifts give different sub-columns, one "previous shift" field per entry
       gives a wrong delta.
     - high
     - the rotation is stored in the posterior word; the compiler flags the
       second edge of a same-sub-column pair, whose write-back is a delta pass
     - ``tools/weight2.py`` lists the pairs; bench run ``w2`` compares the
       weight-2 code bit-exactly with the model
   * - DR2
     - Two channels on rate 2/3 at 64800 bits in 256-QAM and 64-QAM selected
       one slot with one set of interleaver parameters; rates 2/3 and 5/6 have
       t = 10, so a fixed 24-syndrome decoder flags clean frames.
     - high
     - a descriptor map takes size, rate and modulation to a code slot and an
       interleaver set; the slot carries t
     - bench run ``twochan``; error-free rate-2/3 frames in ``workload`` must
       report no failure
   * - DR3
     - The six 64800-bit codes need 3,294 information circulants and one
       partition's schedule held 1,024, so one channel's frames were discarded.
     - high
     - each slot is stored once, in one partition, and streamed to all six on
       the ``sch_*`` bus
     - the capacity table of the model chapter; bench run ``capacity``
   * - DR4
     - Ten lanes need 1,080 posterior words of 80 bits in a half of 768; twenty
       lanes need a 160-bit word.
     - medium
     - LANES is 15, held by an elaboration assertion
     - the assertion in ``ldpc_part``; the partition's synthesis count,
       45,668 cells against the estimate of 23,000 (the specification's
       level table gives the cause)
   * - DR5
     - For 64-QAM at 64800 bits the 12 LLRs of a row land in one partition in
       different words; merged one at a time the load takes about 41,000
       cycles and the frame 111,000.
     - high
     - 15-row gather per column, three or four slots per write, bank map
       spread over the window
     - the model's load table; ``LOAD_CYCLES`` in bench run ``workload``
       (15,820 cycles at 64-QAM after the input unit's queues grew to six
       segments; 17,244 with two)
   * - DR6
     - The top ended a frame on all-clean; with the B0 stop rule it would end
       frames the sequencers still decode, and a frame clean only in its 24th
       of 25 iterations would never set the new sticky bit.
     - high
     - the sequencers report ``ctl_done`` and ``ctl_limit``, and the top uses
       only these
     - B0 bench run ``limit_bit``: a frame clean only in its 24th of 25
       iterations reaches its limit, sets ``LIMIT`` and leaves with the
       model's bytes; the partition's flag bench runs the same sequence.
       The partition ports carry no all-clean to the frame scheduler
   * - DR7
     - A core reset during an APB read: the first ``pclk`` synchronizer stage
       sees the acknowledge, the reset clears data and acknowledge, and the
       second stage still raises ``apb_pready`` with cleared data and no error.
     - high
     - a core-in-reset flag synchronized into ``pclk`` answers every access with
       ``apb_pslverr``; the ``clk``-side read data register has no reset
     - the reset sweep of bench run ``reset_apb`` and the register unit bench
   * - DR8
     - An 8-bit-a-cycle Chien search over both fields needs about 15,500 XOR
       gates, so the top exceeds 18,000 cells.
     - medium
     - Chien search and correction at 2 to 4 bits a cycle
     - the top's synthesis count: 51,502 logic cells against a limit of
       54,000, the BCH decoder being 9,800 of them
   * - DR9
     - An SRAM clock 50 ps early at SS is about 28 ps early at FF, so a flop
       next to the macro misses the 50 ps hold by 10 to 22 ps.
     - medium
     - the SRAM clock arrives at least 45 ps early at FF
     - hold at FF on ``ldpc_part`` after the clock tree, every SRAM input pin
       reported
   * - DR10
     - A 55 um spare grid gives 1.3% of a partition's cells and leaves cells
       55 um from a group.
     - medium
     - groups of 26 cells on a grid sized from the placed cell count: with
       the partition at about 49,000 cells this is 54 groups on a 24.6 by
       16.8 um grid, in place of the 18 groups planned for 23,000 cells
     - ``scripts/check_spares.py`` on the placed partition: 2.84% of the
       instances, at most 24.4 um from any cell to a spare cell
   * - DR11
     - QPSK frames pass no bit interleaver in DVB-T2, so the parity part
       arrives in the order of the LDPC encoder and each of its LLRs lands in
       a different word of one partition. At one read-modify-write per LLR the
       load of a 64800-bit QPSK frame exceeds the 16,000-cycle load budget.
     - low
     - none in the load path; the rate-2/3 frame stays under 110,000
       cycles, and QPSK channels carry a quarter of the bits of 256-QAM ones
     - bench run ``qpsk``: a rate-2/3 64800-bit QPSK frame at 25
       iterations takes 101,154 cycles (99,997 before the leg registers of
       DR21), 26,923 of them load (over the load budget, under 110,000). The
       input unit's bench gives 36,366 load cycles at rate 1/2, and with the
       cycle model's 75,561 cycles of decoding (72,582 before DR21) that
       frame comes to about 111,930 cycles, over 110,000, an estimate for a
       synthetic code whose sub-layers of seven edges wait for the result
       FIFO's three entries.
   * - DR12
     - Densely packed check records of variable width need a barrel shifter
       in every lane's reader and writer, about 20,000 cells a partition, which
       with the 32-entry Q buffer breaks the partition's cell limit.
     - medium
     - the check memory holds two aligned streams per lane slice: record
       headers (minima and index) two to a row from row 0 up, and signs 34 to
       a row from row 255 down. Rate 1/2 at 64800 bits, the fullest code, uses
       255 of the 256 rows.
     - partition unit runs of all 14 codes compared with the model
   * - DR13
     - Only the partition that holds lane 0 has the masked parity edge, but
       six identical hardened partitions with identical inputs cannot tell
       which of them that is, and a hardened block takes no parameter.
     - high
     - a strap port ``cfg_lane0``, tied to 1 at ``u_part0`` and to 0 at the others
     - the bench's decoding runs, whose first block row would otherwise fail
       check 0
   * - DR14
     - The hard-decision memory holds one frame and the top has no copy. A
       frame that converges in a few iterations behind a frame still being
       read by the BCH decoder (about 27,000 cycles, more while ``out_ready``
       is 0) would overwrite the words that are still to be read.
     - high
     - the hand-off waits for ``ctl_hd_grant``, which the top gives to all six
       partitions in one cycle once the BCH decoder has read the previous
       frame for the last time
     - bench run ``handoff``: a frame at its limit of 6 with eight errors
       left, then a noiseless frame that waits 37,492 cycles for the grant
       while ``out_ready`` is held for 10,000 cycles; every byte of both
       frames is checked. ``tb/unit/part/handoff.sh`` adds an assertion that
       no hard-decision word is written between a frame's ``ctl_done`` and
       its last byte. Both fail with the grant forced to 1.
   * - DR15
     - Treating the staircase as full circulants joins check 0 of block row 0
       to the last parity bit, an edge that the code does not have. A correct
       codeword whose last parity bit is 1 then never has all checks clean,
       and with early stop about half of the error-free frames run to their
       limit.
     - high
     - the masked edge of the decoding chapter (lane 0, sub-layer 0 of block
       row 0) takes no part in the minima, the sign product or the check and
       writes its posterior back unchanged; the model does the same
     - bench run ``handoff``: noiseless 64800-bit and 16200-bit rate 2/3
       frames with the last parity bit 1 and 0 stop after one iteration with
       no limit; five masked-edge sets of the partition unit bench. With the
       wrap edge taken into the check, the frames with that bit at 1 run to
       their limit of 25.
   * - DR16
     - A spare gate up to 40 um from a change site adds up to 80 um of
       unbuffered wire, about 45 ps at SS before the gate and its load, so a
       reserve of 30 ps on the two B0 paths lets A0 meet every stated
       provision while B0 fails setup.
     - high
     - a reserve of 100 ps of setup slack at SS on both change sites in A0;
       both B0 changes are routed and timed on the A0 database before A0 is
       released
     - ``flow/eco_slack.tcl``, on every stage from placement on: 366.7 ps
       through the stop term's all-clean input on the placed partition. It
       fails (-102.2 ps) with a 420 ps clock. On the routed levels of run 27:
       the top's limit event 227.7 ps, its four status strobe nets 171.8 ps,
       the partition's stop term 175.9 ps. The B0 change scripts
       (``eco/b0/stop_rule.tcl``, ``eco/b0/status_bit.tcl``) were routed and
       timed on run 28's databases (``runs/28-b0-change-trial.rst``): the
       partition's stop term keeps 149.3 ps in B0, but run 28's top misses
       the reserve in A0 (status strobes -61.8 ps) and B0 misses setup by
       99.5 ps and hold by 13.1 ps at the new flop and 350.3 ps on the read
       entry's path, which the reserve does not cover.
   * - DR17
     - A short core reset between two ``pclk`` edges is missed by a flag
       synchronized into ``pclk``, so a write answered with an error can still
       take effect, or an access can run twice.
     - high
     - the ``clk`` half of the bridge stays out of the core reset, sees
       ``srst_n`` itself and refuses every request while it is 0 and for ten
       cycles after; the window holds for a ``pclk`` period of at most 13
       ``clk`` cycles, stated in the integration chapter
     - ``tb/unit/regs/tb_core_reset.sv``: resets of 4 to 16 cycles at every
       ``clk`` phase of four kinds of access, 63,232 accesses at two ``pclk``
       phases, every one served before the reset or refused with no effect.
       It fails with the ``clk`` half under the core reset (6,706 errors) and
       with a window of 8 cycles.
   * - DR18
     - ``in_ready`` is an output and ``out_ready`` an input, but the port
       table gave each stream only the delay of its data direction. An
       untimed ``out_ready`` path can let some registers see a stall that
       others miss, and the unconstrained-endpoint check does not show it
       because the same endpoints are reached from registers.
     - medium
     - ``out_ready`` takes the input budget of 400 ps and ``in_ready`` the
       output budget of 355 ps, in the port table, both SDC files and the
       sign-off configuration
     - ``flow/check_mode.tcl`` fails on any port without a timed setup path;
       it fails on a partition SDC without the ``ld_ready`` output delay
   * - DR19
     - Single registers at the top drive loads along the whole 1,400 um
       band, and in the routed tops of run 35 and run 38
       (``runs/38-top-gate-copies.rst``) they missed setup at SS. The BCH
       decoder's last byte index register missed by 469 ps into the 45
       ``byte_select`` flops, which are spread over about 570 um. The
       schedule relay's second register missed by 235 ps into
       ``u_part5/sch_in_entry[7]``, and ``srst_n`` of ``u_reset_sync`` by
       156 to 252 ps into the top units and the partitions' ``srst_n`` pins.
     - high
     - each is held as copies that load in the same cycle, one for each
       group of loads (``select_copy``, ``valid_copy`` and ``entry_copy``,
       ``reset_copy``, listed in the top design chapter), each with ``keep``
       against Yosys's merge of equal registers. The reset copies load from
       the synchronizer's second stage and add one cycle of core reset for
       every consumer alike.
     - the top's synthesis keeps all 172 copy flops (15,282 flops on
       29cbe53, 15,431 on 01700cb). On 01700cb the bench passes its 12 runs,
       ``reset_core`` with its first beat in the first cycle after the later
       end of reset, with 99.2% of lines, 98.5% of branches and 30 of 30 and
       18 of 20 mutants. B0's ``limit_bit`` run passes on the B0 sources.
       Timing of a top with the copies has not been run.
   * - DR20
     - The BCH decoder ORed the six partition slices, each registered at the
       pins of its partition, into ``selected_data`` in one cycle. The
       slices lie along about 1,200 um of the band, so the path ran up to
       about 600 um of wire before the OR. The top of bec238c read -26.8 ps
       at placement with ideal clocks, from ``u_bch/slice[0][0]`` through
       five repeaters to ``u_bch/selected_data[7]``, and -94.7 ps on the same
       endpoint after the clock tree.
     - high
     - the merge takes two register stages. Partitions 0 to 2 are ORed into
       ``merge_west`` and 3 to 5 into ``merge_east``, and the two into
       ``selected_data`` a cycle later, each group register with ``keep``.
       The read pipeline's ``merged`` flag carries valid, flush and drain
       through the new stage, so each read pass takes one cycle more and a
       stall in the output pass costs n + 10 cycles
     - the top's synthesis of 14631f5 keeps all 16 group flops (15,448
       flops). The BCH unit bench passes both sets at 100% and 35% ready,
       with every frame two cycles longer at 100%, and detects 16 of 16
       faults, five of them on the merge stages. On 14631f5 the top bench
       passes its 12 runs with the frame figures unchanged (81,776, 73,075
       and QPSK 99,997 cycles), with 99.2% of lines, 98.5% of branches and
       30 of 30 and 18 of 20 mutants. Timing of a top with the merge stages
       has not been run.
   * - DR21
     - The posterior loop crosses the top twice. In the routed tops of runs
       34, 35 and 38 the legs of up to about 600 um from a partition's
       ``sh_out`` register to the select register at the centre of the band,
       and from there back to its ``sh_in`` register, miss setup at SS by 250
       to 282 ps with repeaters every 150 um and layers chosen by resistance,
       about 0.85 ns/mm after global route. A register halfway along each leg
       adds two cycles to the loop, and with the word register, the result
       FIFO and the command register of the partition the first write-back
       of a sub-layer would then follow its last read by 13 cycles, over the
       limit of 12.
     - high
     - one bank of leg registers per partition on each leg in
       ``shift_stage`` (``g_leg[p].out_stage_*`` and ``g_leg[p].in_stage_*``),
       to be placed halfway along the leg; a token pipeline of eleven stages
       in the sequencer; the write phase of a sub-layer starts in its capture
       cycle from the two-minimum totals when the result FIFO is empty, so
       the loop takes exactly 12 cycles. The rate-2/3 frame grows from 81,776
       to 82,933 cycles and the interval from 73,075 to 74,232. The top's
       synthesis grows by 1,578 registers and 2,316 cells in all (58,001
       with the six partition boxes, 55,685 before), the partition's by 623
       cells (49,315).
     - bench runs compared bit-exactly with the model: ``short`` and ``bch``
       (16200-bit rate 2/3, whose edges wait for the scoreboard in about two
       of every five cycles, with delta passes), ``w2`` and ``handoff``
       (64800-bit rates 3/4 and 2/3, write phases from the FIFO and held in
       the capture cycle); every decoding run passes the masked wrap edge and
       the hand-off pass. ``tb/unit/part/loop_watch.sh`` counts these events
       in the four runs and fails when one is missing. The shifter's unit
       bench checks the latency of three, and the partition unit bench runs
       with a three-register model of the top. The top's floorplan places
       each partition's banks halfway along its legs, and in run 41 no leg
       is among the 50 worst setup endpoints at global route
       (``runs/41-top-leg-banks.rst``).

       The review of the change ran ``tb/unit/part/loop_check.sh``
       (verification chapter): in runs ``raw_23``, ``early_13`` (stopped
       after 4 of 6 iterations), ``limit_13`` (limit of 5 reached) and
       ``queued_34`` no read overtakes a write in flight, the first edge of
       every direct start that goes straight to its bank is written exactly
       12 cycles after the last read (1,354 sub-layers), a delta pass writes
       10 cycles after its read, and every flush and iteration end finds the
       pipeline empty. It fails on eight broken copies of the partition,
       among them the write phase taken only from the FIFO, a direct start
       with results queued and a delta pass that does not wait, four of
       which the unit bench passes. The shifter's unit bench fails with
       either leg valid register without reset. The B0 benches
       (``eco/b0/smoke.sh``, ``eco/b0/bench_faults.sh``) give their expected
       outcomes, and the sign-off bench passes its 12 runs with the figures
       above. The partition's sign-off of run 37 is of the RTL before this
       change, and no partition has been built with it. After synthesis
       without wires the new path from the two-minimum registers to the
       operand register keeps 229.8 ps of setup at SS, against 381.9 ps for
       the worst path from those registers before the change.
   * - DR22
     - The leg registers add 1,578 flops to the ``clk`` domain of the top.
       Its synthesis (``make LEVEL=bicm_top synth``) then holds 16,860
       flops, 2,304 of them in ``u_shift``, and 122 of them are in the
       ``pclk`` domain, so the 16 ``clk`` chains take at least 1,047 flops
       each before the spare flops are added, over the 1,000 of the test
       plan. Before the change the same count gave 15,160 ``clk`` flops,
       948 a chain.
     - medium
     - two more top scan port pairs (bits 113 and 114, from f5389c8) give
       18 ``clk`` chains and put the ``pclk`` chain on bit 114, which both
       top SDCs, the pin plan and the chain ranges of
       ``scripts/check_floorplan.py`` and ``scripts/check_scan.py`` follow.
       Run 45's placed top stitches 17,122 ``clk`` flops, spare flops
       included, in 18 chains of up to 952 and the 122 ``pclk`` flops on
       bit 114.
     - the placed tops of runs 41 and 42 stitch 16 ``clk`` chains of up to
       1,071 flops (``flow/scan.tcl`` warns); ``scripts/check_floorplan.py``
       on run 45's placed top finds 19 chains of 122 to 952 flops.
       ``scripts/check_scan.py`` and the shift simulation have not yet run
       on a routed top with 19 chains. ``tests/scan/cases.sh`` holds both
       checks and the shift simulation to 19 chains on small tops.
   * - DR23
     - The loop of 12 cycles holds for a sub-layer whose capture finds the
       result FIFO empty. When the previous sub-layer writes its last edge in
       the capture cycle, the first write-back follows the last read by 13
       cycles (11 before the change), and behind queued results by 14 to 17.
       With a posted write or a W2 first edge it reaches 15 cycles in
       ``raw_23`` and 20 in ``queued_34``. Later write-backs than 12 cycles
       also occurred before the change (14 and 20 cycles in the same runs),
       but they now concern 72 and 212 of 360 sub-layers, where they
       concerned 24 and 158.
     - low
     - none in the RTL, since the write phase takes one edge a cycle and is
       busy with the previous sub-layer. The specification states the 12
       cycles as those of the pipeline from an empty result FIFO and counts
       the wait for the write phase and the posted-write buffer as stalls,
       like bank conflicts
     - ``LOOP_BY_FIFO`` and ``loop_longest`` of
       ``tb/unit/part/loop_check.sh``; the same watch on the RTL before the
       change
