from collections import deque

from . import schedule

# sizes of the partition design chapter
ENTRY_FIFO = 10
CANDIDATE_FIFO = 6
Q_BUFFER = 32
EDGE_BUFFER = 38
SUB_LAYERS = 3
W2_QUEUE = 4
POSTED = 4
STAGES = 11
SIGN_SLICE = 34
BANKS = 3

# registers from ctl_iter_end to the partition's own ctl_reply register, and from sch_out to
# the partition's own sch_in register (top design chapter, partition boundary)
REPLY_DELAY = 4
RELAY_DELAY = 3

# cycles without an issued edge or write after which the decode is taken as hung
STALL_LIMIT = 20000


class Token:
    __slots__ = ("kind", "word", "tag", "first", "last", "w2")

    def __init__(self, kind, word, tag=0, first=False, last=False, w2=False):
        self.kind = kind
        self.word = word
        self.tag = tag
        self.first = first
        self.last = last
        self.w2 = w2


def decode_cycles(code, iterations, reply_delay=REPLY_DELAY, relay_delay=RELAY_DELAY, entries=None):
    """Cycles of one partition from the cycle in which its ctl_start register is set to the
    cycle in which its ctl_done register is set (done), the cycle of every ctl_iter_end, and
    the cycles of the second iteration in which no edge is issued, by cause (idle).

    The partition is followed register by register where its control sets the timing: the
    schedule stream, the edge generator, the sequencer's head, scoreboard, token pipeline and
    write phase, the bank arbitration with its posted writes, the check-message reader and
    writer, and the frame states. Data paths are left out. The hand-off grant is taken as 1."""
    entries = entries if entries is not None else schedule.schedule(code)
    count = len(entries)
    groups, rows = code.groups, code.q

    state = "IDLE"
    iteration = 0
    read_enable = False
    iter_end = False
    replies = deque([False] * reply_delay)
    start = True
    iteration_ends = []

    active = False
    index = row_index = 0
    stream_pass = 0
    fetch_d = skip = False
    fetched = None
    sch_valid = False
    sch_entry = None
    in_flight = 0
    relay = deque([(False, None)] * relay_delay)

    entry_fifo = deque()
    gen_iter = gen_hand = False
    phase = 0
    block_row = sub_layer = edge_index = 0
    hand_group = hand_sub = 0
    stage = [None, None, None]
    candidates = deque()

    h_valid = h_fresh = d_fresh = h_hit = d_hit = False
    head = None
    tokens = [None] * STAGES
    eb_valid = [False] * EDGE_BUFFER
    eb_word = [0] * EDGE_BUFFER
    eb_w2 = [False] * EDGE_BUFFER
    eb_last = [False] * EDGE_BUFFER
    eb_delta_wait = [False] * EDGE_BUFFER
    issue_tag = w0_tag = w0_index = 0
    q_count = sl_count = w2_count = res_count = writes_pending = 0
    delta_queue = deque()
    wr0 = wr = None
    posted = [None] * POSTED

    reader_active = primed = sign_loaded = head_loaded = False
    reader_head_sel = head_want = head_land = sign_want = sign_land = False
    reader_sign_ptr = 0

    writer_head_sel = head_full = sign_full = False
    writer_sign_ptr = 0

    hd_count = 0
    cycle = 0
    stalled = 0
    idle_cycles = dict(empty=0, scoreboard=0, q_buffer=0, sub_layers=0, w2=0, tag=0, reader=0, delta=0,
                       drain=0, boundary=0)
    while True:
        reply = replies[0]

        # frame control
        decode_run = state == "RUN"
        handoff_run = state == "HANDOFF"
        iter_start = state == "ITER_START"
        flush = state == "FLUSH"
        at_limit = iteration >= iterations
        stream_stop = state == "REPLY_WAIT" and reply and at_limit
        handoff_start = state == "GRANT_WAIT"

        # schedule stream
        fetch = active and not skip and in_flight < ENTRY_FIFO - len(entry_fifo)
        entry_taken, arriving = relay[0]

        # edge generator
        in_stages = sum(s is not None for s in stage)
        room = len(candidates) + in_stages < CANDIDATE_FIFO
        step_iter = gen_iter and room and (phase != 0 or len(entry_fifo) > 0)
        step_hand = gen_hand and room
        cand = candidates[0] if candidates else None

        # check-message requests; the reader's come from flops and go first
        reader_head_req = reader_active and head_want
        reader_sign_req = reader_active and sign_want and not head_want
        check_read = reader_head_req or reader_sign_req
        sign_grant = sign_full and not check_read
        head_grant = head_full and not check_read and not sign_full
        sign_block = sign_full and not sign_grant
        head_block = head_full and not head_grant
        ready = not read_enable or primed

        # issue
        delta_pending = len(delta_queue) > 0
        hit_cand = h_hit or not h_fresh
        hit_delta = d_hit or not d_fresh
        can_delta = decode_run and delta_pending and not hit_delta and writes_pending <= 2
        can_edge = (decode_run and not delta_pending and h_valid and head.kind == "edge"
                    and (head.w2 or not hit_cand) and not eb_valid[issue_tag] and q_count < Q_BUFFER
                    and (not head.first or sl_count < SUB_LAYERS) and (not head.w2 or w2_count < W2_QUEUE)
                    and ready)
        can_hand = handoff_run and h_valid and head.kind == "hand"
        issue_delta = can_delta
        issue_edge = can_edge and not can_delta
        issue_hand = can_hand and not can_delta
        cand_pop = cand is not None and (not h_valid or issue_edge or issue_hand)

        # why the second iteration issues nothing in a cycle
        if iteration == 2 and not start:
            if not decode_run:
                idle_cycles["boundary"] += 1
            elif issue_delta:
                idle_cycles["delta"] += 1
            elif not issue_edge:
                if not gen_iter and not candidates and not h_valid and in_stages == 0:
                    reason = "drain"
                elif not h_valid:
                    reason = "empty"
                elif not head.w2 and hit_cand:
                    reason = "scoreboard"
                elif eb_valid[issue_tag]:
                    reason = "tag"
                elif q_count >= Q_BUFFER:
                    reason = "q_buffer"
                elif head.first and sl_count >= SUB_LAYERS:
                    reason = "sub_layers"
                elif head.w2 and w2_count >= W2_QUEUE:
                    reason = "w2"
                else:
                    reason = "reader"
                idle_cycles[reason] += 1

        # scoreboard, one cycle ahead
        if delta_pending:
            probe = delta_queue[0].word
        else:
            probe = head.word if head is not None else None
        # a delta pass waits for no W2 edge whose own delta pass has yet to issue, itself included
        match = match_other = next_hit = False
        for i in range(EDGE_BUFFER):
            if eb_valid[i]:
                if eb_word[i] == probe:
                    match = True
                    if not eb_delta_wait[i]:
                        match_other = True
                if cand is not None and eb_word[i] == cand.word:
                    next_hit = True
        if cand is not None and h_valid and cand.word == head.word:
            next_hit = True

        p6, p7, p9 = tokens[7], tokens[8], tokens[10]
        p7_delta = p7 is not None and p7.kind == "delta"
        p7_handoff = p7 is not None and p7.kind == "hand"
        capture = p9 is not None and p9.kind == "edge" and p9.last

        # write phase
        w0_last = eb_last[w0_tag]
        w0_w2 = eb_w2[w0_tag]
        w0_first = w0_index == 0
        w0_adv = ((res_count > 0 or capture) and not p7_delta and (w0_w2 or writes_pending <= 3) and not sign_block
                  and not (w0_first and head_block))
        w0_write = w0_adv and not w0_w2

        # bank arbitration: a read takes its bank, a posted write goes before the write register
        read_bank = tokens[0].word % BANKS if tokens[0] is not None else None
        retired = []
        from_buffer = {}
        for i in range(POSTED - 1, -1, -1):
            if posted[i] is not None:
                from_buffer[posted[i].word % BANKS] = i
        free = next((i for i in range(POSTED) if posted[i] is None), 0)
        for bank, i in from_buffer.items():
            if bank != read_bank:
                retired.append(i)
        wr_direct = wr is not None and wr.word % BANKS != read_bank and wr.word % BANKS not in from_buffer
        retired_tags = [posted[i].tag for i in retired]
        if wr_direct:
            retired_tags.append(wr.tag)

        seq_idle = (not any(eb_valid) and not delta_queue and res_count == 0 and writes_pending == 0
                    and all(t is None for t in tokens))
        gen_busy = gen_iter or gen_hand or in_stages > 0 or len(candidates) > 0
        writer_idle = not head_full and not sign_full and not w0_adv
        hd_last = p7_handoff and hd_count == 4 * groups - 1

        # frame states
        next_iter_end = False
        if state == "IDLE":
            if start:
                state, iteration, read_enable = "ITER_START", 1, False
        elif state == "ITER_START":
            state = "RUN"
        elif state == "RUN":
            if not gen_busy and seq_idle:
                state = "FLUSH"
        elif state == "FLUSH":
            state = "FLUSH_WAIT"
        elif state == "FLUSH_WAIT":
            if writer_idle:
                state = "REPORT"
        elif state == "REPORT":
            next_iter_end = True
            iteration_ends.append(cycle + 1)
            state = "REPLY_WAIT"
        elif state == "REPLY_WAIT":
            if reply and not at_limit:
                iteration += 1
                read_enable = True
                state = "ITER_START"
            elif reply:
                state = "GRANT_WAIT"
        elif state == "GRANT_WAIT":
            state = "HANDOFF"
        elif state == "HANDOFF":
            if hd_last:
                state = "FINISH"
        elif state == "FINISH":
            return dict(done=cycle + 1, iteration_ends=iteration_ends, idle=idle_cycles)
        replies.popleft()
        replies.append(iter_end)
        iter_end = next_iter_end

        # schedule stream and relay
        relay.popleft()
        relay.append((sch_valid, sch_entry))
        if start:
            active = count > 0
            index = row_index = 0
            stream_pass = 0
            fetch_d = skip = False
            in_flight = 0
            sch_valid, sch_entry = False, None
        elif stream_stop:
            active = fetch_d = skip = False
            in_flight = 0
            sch_valid, sch_entry = False, None
        else:
            in_flight += int(fetch) - int(fetch_d and skip) - int(entry_taken)
            sch_valid, sch_entry = (True, fetched) if fetch_d and not skip else (False, None)
            new_fetched = entries[index] if fetch and index < count else None
            if fetch_d and not skip and fetched.last:
                skip = True
                if stream_pass == 3:
                    if index == count:
                        index = row_index = 0
                    else:
                        row_index = index
                else:
                    index = row_index
                stream_pass = (stream_pass + 1) % 4
            else:
                skip = False
                if fetch:
                    index += 1
            fetch_d = fetch
            fetched = new_fetched

        # edge generator
        if cand_pop:
            candidates.popleft()
        if stage[2] is not None:
            candidates.append(stage[2])
        stage = [None, stage[0], stage[1]]
        if iter_start:
            gen_iter, phase, block_row, sub_layer, edge_index = True, 0, 0, 0, 0
        elif step_iter:
            first = edge_index == 0
            if phase == 0:
                entry = entry_fifo.popleft()
                word = 4 * entry.group + (sub_layer - entry.shift % 4) % 4
                stage[0] = Token("edge", word, first=first, w2=entry.w2)
                edge_index += 1
                if entry.last:
                    phase = 1
            elif phase == 1:
                stage[0] = Token("edge", 4 * (groups + block_row) + sub_layer, first=first)
                edge_index += 1
                phase = 2
            else:
                if block_row == 0:
                    word = 4 * (groups + rows - 1) + (sub_layer - 1) % 4
                else:
                    word = 4 * (groups + block_row - 1) + sub_layer
                stage[0] = Token("edge", word, first=first, last=True)
                phase = 0
                edge_index = 0
                if sub_layer == 3:
                    if block_row == rows - 1:
                        block_row = 0
                        gen_iter = False
                    else:
                        block_row += 1
                sub_layer = (sub_layer + 1) % 4
        if handoff_start:
            gen_hand, hand_group, hand_sub = True, 0, 0
        elif step_hand:
            stage[0] = Token("hand", 4 * hand_group + hand_sub)
            if hand_sub == 3:
                if hand_group == groups - 1:
                    gen_hand = False
                hand_group += 1
            hand_sub = (hand_sub + 1) % 4
        if entry_taken:
            entry_fifo.append(arriving)

        # sequencer registers
        h_hit = next_hit if cand_pop else match
        d_hit = match_other
        h_fresh = cand_pop or not delta_pending
        d_fresh = delta_pending and not issue_delta
        if issue_delta:
            item = delta_queue.popleft()
            token = Token("delta", item.word, tag=item.tag)
            eb_delta_wait[item.tag] = False
        elif issue_edge or issue_hand:
            token = Token(head.kind, head.word, tag=issue_tag, first=head.first, last=head.last, w2=head.w2)
        else:
            token = None
        if issue_edge:
            eb_valid[issue_tag] = True
            eb_word[issue_tag] = head.word
            eb_w2[issue_tag] = head.w2
            eb_last[issue_tag] = head.last
            eb_delta_wait[issue_tag] = head.w2
        for tag in retired_tags:
            eb_valid[tag] = False
        tokens = [token] + tokens[:-1]

        q_count += int(issue_edge) - int(w0_adv)
        sl_count += int(issue_edge and head.first) - int(w0_adv and w0_last)
        w2_count += int(issue_edge and head.w2) - int(p7_delta)
        res_count += int(capture) - int(w0_adv and w0_last)
        writes_pending += int(w0_write) + int(issue_delta) - len(retired_tags)
        if issue_edge:
            issue_tag = (issue_tag + 1) % EDGE_BUFFER
        if w0_adv and w0_w2:
            delta_queue.append(Token("delta", eb_word[w0_tag], tag=w0_tag))

        if cand_pop:
            head = cand
            h_valid = True
        elif issue_edge or issue_hand:
            h_valid = False

        # write register and posted writes
        for i in retired:
            posted[i] = None
        if wr is not None and not wr_direct:
            posted[free] = wr
        wr = wr0
        if p7_delta:
            wr0 = Token("write", p7.word, tag=p7.tag)
        elif w0_write:
            wr0 = Token("write", eb_word[w0_tag], tag=w0_tag)
        else:
            wr0 = None
        if w0_adv:
            w0_tag = (w0_tag + 1) % EDGE_BUFFER
            w0_index = 0 if w0_last else w0_index + 1

        # check-message reader
        if iter_start:
            reader_active = read_enable
            primed = sign_loaded = head_loaded = reader_head_sel = head_land = sign_land = False
            head_want = sign_want = True
            reader_sign_ptr = 0
        elif reader_active:
            consume = p6 is not None and p6.kind == "edge"
            take_head = consume and p6.first
            if sign_loaded and head_loaded and not sign_land and not head_land:
                primed = True
            sign_land = reader_sign_req
            head_land = reader_head_req
            if reader_head_req:
                head_loaded, head_want = True, False
            elif take_head and reader_head_sel:
                head_want = True
            if reader_sign_req:
                sign_loaded, sign_want = True, False
            elif consume and reader_sign_ptr == 30:
                sign_want = True
            if take_head:
                reader_head_sel = not reader_head_sel
            if consume:
                reader_sign_ptr = 0 if reader_sign_ptr == SIGN_SLICE - 1 else reader_sign_ptr + 1

        # check-message writer
        if iter_start:
            writer_head_sel = head_full = sign_full = False
            writer_sign_ptr = 0
        else:
            if (w0_adv and w0_first and writer_head_sel) or (flush and writer_head_sel):
                head_full = True
            elif head_grant:
                head_full = False
            if w0_adv and w0_first:
                writer_head_sel = not writer_head_sel
            if flush:
                writer_head_sel = False
            sign_done = w0_adv and writer_sign_ptr == SIGN_SLICE - 1
            if w0_adv:
                writer_sign_ptr += 1
            if sign_done or (flush and writer_sign_ptr != 0):
                writer_sign_ptr = 0
                sign_full = True
            elif sign_grant:
                sign_full = False

        if not handoff_run:
            hd_count = 0
        elif p7_handoff:
            hd_count += 1
        start = False
        cycle += 1

        # the control follows the RTL's, so a deadlock of the RTL stops progress here as well
        stalled = 0 if issue_edge or issue_hand or w0_adv else stalled + 1
        if stalled > STALL_LIMIT:
            raise RuntimeError(f"{code.name}: no edge issued or written for {STALL_LIMIT} cycles "
                               f"from cycle {cycle - STALL_LIMIT} (iteration {iteration}, {state})")
