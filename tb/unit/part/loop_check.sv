// Bound into every partition of tb_part by tb/unit/part/loop_check.sh. It follows each posterior
// word from its read at the macro to its write-back, and each sub-layer from its last read to
// its first write-back, and counts an error where the loop of the specification is not kept.
module loop_check #(
  parameter int EW = 6,
  parameter int LANES = 15
) (
  input logic                 clk,
  input logic                 srst_n,
  input logic                 frame_run,
  input logic                 flush,
  input logic                 iter_end,
  input logic                 done,
  input logic                 half,
  input logic [7:0]           groups,

  input logic                 issue_edge,
  input logic                 issue_delta,
  input logic                 issue_hand,
  input logic [EW-1:0]        issue_tag,
  input logic                 head_first,
  input logic                 head_last,
  input logic                 head_w2,
  input logic                 head_stalled,
  input logic [1:0]           head_bank,
  input logic [7:0]           head_row,
  input logic [1:0]           delta_bank,
  input logic [7:0]           delta_row,
  input logic [EW-1:0]        delta_tag,

  input logic [2:0]           stage1_kind,
  input logic [5:0]           mem_ce,
  input logic [5:0]           mem_we,
  input logic [47:0]          mem_addr,

  input logic [2:0]           retire_valid,
  input logic [3*EW-1:0]      retire_tag,
  input logic [2:0]           from_buffer,

  input logic                 capture,
  input logic                 w0_adv,
  input logic                 w0_last,
  input logic                 w0_w2,
  input logic                 w0_index_zero,
  input logic                 p7_delta,
  input logic [2:0]           writes_pending,
  input logic                 sign_block,
  input logic                 head_block,
  input logic [16*LANES-1:0]  res_next,
  input logic [16*LANES-1:0]  res_head
);

  localparam int LOOP = 12;
  localparam int DELTA_LOOP = 10;
  localparam int WORDS = 768;
  localparam int TAGS = 1 << EW;

  typedef struct {
    logic [2:0] kind;
    int         word;
    int         tag;
    longint     order;
    logic       w2;
    logic       last;
    logic       stalled;
    int         sub_layer;
  } read_t;

  // state of the result FIFO at a capture
  localparam int EMPTY = 0;
  localparam int JUST_EMPTIED = 1;
  localparam int QUEUED = 2;

  longint cycle = 0;
  int     errors = 0;

  // words in flight
  int     pending [WORDS];
  longint written [WORDS];
  int     writer [WORDS];
  int     tag_word [TAGS];
  logic   tag_pending [TAGS];
  longint tag_order [TAGS];
  longint order = 0;
  int     tag_sub_layer [TAGS];
  logic   tag_first [TAGS];
  longint tag_delta_read [TAGS];
  read_t  reads [$];
  int     write_slot [3];
  logic   write_posted [3];
  logic   write_due [3];

  // sub-layers, numbered in issue order from the start of the frame
  int     issued = 0;
  int     captured = 0;
  int     finished = 0;
  longint last_read [int];
  longint first_write [int];
  logic   loop_expected [int];
  int     fill_state [int];
  logic   first_w2 [int];
  logic   [16*LANES-1:0] results [$];

  // counts reported at the end
  int     iterations = 0;
  int     frames = 0;
  int     sub_layers = 0;
  int     loop_exact = 0;
  int     loop_longest = 0;
  int     loop_histogram [9];
  int     fifo_states [3];
  int     loop_min [3];
  int     loop_max [3];
  int     held_at_capture = 0;
  int     stalled_reads = 0;
  int     w2_reads = 0;
  int     delta_reads = 0;
  int     delta_exact = 0;
  int     hand_reads = 0;
  int     raw_next = 0;
  int     raw_next_gap = 1000;
  int     raw_next_at_gap = 0;
  int     hand_expected = 0;
  logic   waited = 1'b0;

  function automatic void error(string what);
    if (errors < 20) begin
      $display("LOOP_CHECK_ERROR %m cycle %0d: %s", cycle, what);
    end
    errors++;
  endfunction

  // writes in flight to a word from edges issued before the given one, the given tag left out
  function automatic int ahead(int word, longint first_order, int own);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_pending[t] && tag_word[t] == word && tag_order[t] < first_order && t != own) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int macro(int word);
    return 3 * int'(half) + word / 256;
  endfunction

  function automatic void clear_frame();
    for (int w = 0; w < WORDS; w++) begin
      pending[w] = 0;
      written[w] = -1;
      writer[w] = -1;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_pending[t] = 1'b0;
      tag_delta_read[t] = -1;
    end
    reads.delete();
    results.delete();
    last_read.delete();
    first_write.delete();
    loop_expected.delete();
    fill_state.delete();
    first_w2.delete();
    issued = 0;
    captured = 0;
    finished = 0;
    hand_expected = 0;
    for (int k = 0; k < 3; k++) begin
      write_due[k] = 1'b0;
    end
  endfunction

  initial begin
    clear_frame();
    for (int b = 0; b < 9; b++) begin
      loop_histogram[b] = 0;
    end
    for (int s = 0; s < 3; s++) begin
      fifo_states[s] = 0;
      loop_min[s] = 1000;
      loop_max[s] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // done comes with the end of frame_run
    if (srst_n && done) begin
      frames++;
      if (hand_expected != 4 * int'(groups) || reads.size() != 0) begin
        error($sformatf("frame end after %0d hand-off reads, %0d expected", hand_expected, 4 * int'(groups)));
      end
    end
    if (!srst_n || !frame_run) begin
      clear_frame();
    end else begin
      int unfinished;
      int sub_layer;

      // writes that won their bank last cycle are at the macro now
      for (int k = 0; k < 3; k++) begin
        if (write_due[k]) begin
          int tag;
          int word;
          int m;
          tag = write_slot[k];
          word = tag_word[tag];
          m = macro(word);
          if (!mem_we[m] || !mem_ce[m] || int'(mem_addr[8*m +: 8]) != word % 256) begin
            error($sformatf("write of tag %0d to word %0d not at its macro", tag, word));
          end
          if (pending[word] <= 0) begin
            error($sformatf("write to word %0d with no write pending", word));
          end
          pending[word]--;
          tag_pending[tag] = 1'b0;
          written[word] = cycle;
          writer[word] = tag_sub_layer[tag];
          sub_layer = tag_sub_layer[tag];
          if (!first_write.exists(sub_layer)) begin
            longint distance;
            first_write[sub_layer] = cycle;
            if (!last_read.exists(sub_layer)) begin
              error($sformatf("sub-layer %0d written before its last read", sub_layer));
            end else begin
              distance = cycle - last_read[sub_layer];
              sub_layers++;
              if (distance > loop_longest) begin
                loop_longest = int'(distance);
              end
              loop_histogram[(distance - LOOP < 0) ? 0 : (distance - LOOP > 8) ? 8 : int'(distance - LOOP)]++;
              if (distance < LOOP) begin
                error($sformatf("sub-layer %0d written %0d cycles after its last read", sub_layer, distance));
              end
            end
          end
          // first edges written straight to their bank, by the state of the FIFO at the capture
          if (tag_first[tag] && fill_state.exists(sub_layer) && !first_w2[sub_layer] && !write_posted[k]) begin
            int distance;
            distance = int'(cycle - last_read[sub_layer]);
            if (distance < loop_min[fill_state[sub_layer]]) begin
              loop_min[fill_state[sub_layer]] = distance;
            end
            if (distance > loop_max[fill_state[sub_layer]]) begin
              loop_max[fill_state[sub_layer]] = distance;
            end
          end

          // a direct start with nothing in the way writes its first edge exactly at the loop
          if (tag_first[tag] && loop_expected.exists(sub_layer) && loop_expected[sub_layer] && !write_posted[k]) begin
            if (cycle - last_read[sub_layer] != LOOP) begin
              error($sformatf("sub-layer %0d: first edge written %0d cycles after the last read, not %0d",
                              sub_layer, cycle - last_read[sub_layer], LOOP));
            end else begin
              loop_exact++;
            end
          end
          // the write of a delta pass follows its read by the lanes' fixed pipeline
          if (tag_delta_read[tag] >= 0) begin
            if (!write_posted[k]) begin
              if (cycle - tag_delta_read[tag] != DELTA_LOOP) begin
                error($sformatf("delta pass of tag %0d written %0d cycles after its read, not %0d", tag,
                                cycle - tag_delta_read[tag], DELTA_LOOP));
              end else begin
                delta_exact++;
              end
            end
            tag_delta_read[tag] = -1;
          end
          write_due[k] = 1'b0;
        end
      end

      // reads at the macro, one token stage after the read register
      if (stage1_kind != 3'd0) begin
        read_t token;
        int m;
        if (reads.size() == 0) begin
          error("read at the macro that was never issued");
        end else begin
          token = reads.pop_front();
          m = macro(token.word);
          if (token.kind != stage1_kind) begin
            error($sformatf("token kind %b at the macro, %b issued", stage1_kind, token.kind));
          end
          if (!mem_ce[m] || mem_we[m] || int'(mem_addr[8*m +: 8]) != token.word % 256) begin
            error($sformatf("read of word %0d not at its macro", token.word));
          end
          if (token.kind[0]) begin
            // no earlier write to the word is in flight, but for the first edge of a W2 pair
            if (ahead(token.word, token.order, token.tag) > (token.w2 ? 1 : 0)) begin
              error($sformatf("edge of sub-layer %0d reads word %0d with %0d earlier writes in flight",
                              token.sub_layer, token.word, ahead(token.word, token.order, token.tag)));
            end
            if (token.w2) begin
              w2_reads++;
            end
            if (token.stalled) begin
              stalled_reads++;
            end
            if (writer[token.word] == token.sub_layer - 1) begin
              raw_next++;
              if (cycle - written[token.word] < raw_next_gap) begin
                raw_next_gap = int'(cycle - written[token.word]);
                raw_next_at_gap = 0;
              end
              if (cycle - written[token.word] == raw_next_gap) begin
                raw_next_at_gap++;
              end
            end
            if (token.last) begin
              last_read[token.sub_layer] = cycle;
            end
          end else if (token.kind[1]) begin
            // the delta pass reads what the first edge of the pair wrote
            delta_reads++;
            tag_delta_read[token.tag] = cycle;
            if (ahead(token.word, token.order, token.tag) != 0) begin
              error($sformatf("delta pass reads word %0d with %0d other writes in flight", token.word,
                              ahead(token.word, token.order, token.tag)));
            end
          end else begin
            hand_reads++;
            if (pending[token.word] != 0) begin
              error($sformatf("hand-off reads word %0d with %0d writes in flight", token.word, pending[token.word]));
            end
          end
        end
      end

      // writes that win a bank in this cycle
      for (int k = 0; k < 3; k++) begin
        if (retire_valid[k]) begin
          write_due[k] = 1'b1;
          write_slot[k] = int'(retire_tag[EW*k +: EW]);
          write_posted[k] = from_buffer[k];
        end
      end

      // issue
      if (issue_edge || issue_delta || issue_hand) begin
        read_t token;
        token.kind = {issue_hand, issue_delta, issue_edge};
        token.w2 = 1'b0;
        token.last = 1'b0;
        token.stalled = 1'b0;
        token.sub_layer = -1;
        token.tag = -1;
        token.order = order;
        order++;
        if (issue_delta) begin
          token.word = 256 * int'(delta_bank) + int'(delta_row);
          token.tag = int'(delta_tag);
        end else begin
          token.word = 256 * int'(head_bank) + int'(head_row);
        end
        if (issue_edge) begin
          if (head_first) begin
            issued++;
          end
          token.sub_layer = issued - 1;
          token.w2 = head_w2;
          token.last = head_last;
          token.stalled = waited;
          token.tag = int'(issue_tag);
          tag_word[issue_tag] = token.word;
          tag_pending[issue_tag] = 1'b1;
          tag_order[issue_tag] = token.order;
          tag_sub_layer[issue_tag] = token.sub_layer;
          tag_first[issue_tag] = head_first;
          pending[token.word]++;
        end
        if (issue_hand) begin
          hand_expected++;
        end
        reads.push_back(token);
      end

      // an edge held by the scoreboard
      if (issue_edge) begin
        waited = 1'b0;
      end else if (head_stalled) begin
        waited = 1'b1;
      end

      // result FIFO: its state at each capture, and the totals that every write uses
      unfinished = captured - finished;
      if (capture) begin
        int   fill;
        logic held;
        fill = (unfinished == 0) ? EMPTY : (unfinished == 1 && w0_adv && w0_last) ? JUST_EMPTIED : QUEUED;
        fifo_states[fill]++;
        held = p7_delta || sign_block || head_block || (!w0_w2 && writes_pending > 3'd3);
        if (fill == EMPTY && !held && !w0_adv) begin
          error($sformatf("sub-layer %0d: write phase not started at its capture with the FIFO empty", captured));
        end
        if (fill == EMPTY && held) begin
          held_at_capture++;
        end
        loop_expected[captured] = fill == EMPTY && !held && !w0_w2;
        fill_state[captured] = fill;
        captured++;
        results.push_back(res_next);
      end
      if (w0_adv && w0_index_zero) begin
        first_w2[finished] = w0_w2;
      end
      if (w0_adv) begin
        if (results.size() == 0) begin
          error("write phase with no result captured");
        end else if (res_head !== results[0]) begin
          error($sformatf("write phase of sub-layer %0d takes totals other than those captured", finished));
        end
        if (w0_last) begin
          void'(results.pop_front());
          finished++;
        end
      end

      // every write is at its macro and every result written when the iteration ends
      if (flush || iter_end) begin
        string where;
        where = flush ? "flush" : "iteration end";
        iterations += int'(iter_end);
        for (int w = 0; w < WORDS; w++) begin
          if (pending[w] != 0) begin
            error($sformatf("%s with %0d writes to word %0d in flight", where, pending[w], w));
          end
        end
        if (captured != issued || finished != captured || reads.size() != 0) begin
          error($sformatf("%s with %0d sub-layers issued, %0d captured, %0d written, %0d reads queued",
                          where, issued, captured, finished, reads.size()));
        end
      end
    end
  end

  function automatic string span(int fill);
    return (loop_max[fill] == 0) ? "none" : $sformatf("%0d to %0d", loop_min[fill], loop_max[fill]);
  endfunction

  final begin
    $display("LOOP_CHECK %m errors %0d frames %0d iterations %0d sub_layers %0d loop_exact %0d loop_longest %0d fifo_empty %0d fifo_just_emptied %0d fifo_queued %0d held_at_capture %0d stalled_reads %0d raw_next %0d raw_next_gap %0d raw_next_at_gap %0d w2_reads %0d delta_reads %0d delta_exact %0d hand_reads %0d",
             errors, frames, iterations, sub_layers, loop_exact, loop_longest, fifo_states[EMPTY], fifo_states[JUST_EMPTIED],
             fifo_states[QUEUED], held_at_capture, stalled_reads, raw_next, raw_next_gap, raw_next_at_gap, w2_reads,
             delta_reads, delta_exact, hand_reads);
    $display("LOOP_BY_FIFO %m empty %s just_emptied %s queued %s", span(EMPTY), span(JUST_EMPTIED), span(QUEUED));
    $display("LOOP_HISTOGRAM %m %0d %0d %0d %0d %0d %0d %0d %0d %0d", loop_histogram[0], loop_histogram[1],
             loop_histogram[2], loop_histogram[3], loop_histogram[4], loop_histogram[5], loop_histogram[6],
             loop_histogram[7], loop_histogram[8]);
  end

endmodule

bind ldpc_part loop_check #(
  .EW    (EW),
  .LANES (LANES)
) u_loop_check (
  .clk            (clk),
  .srst_n         (srst_q),
  .frame_run      (frame_run),
  .flush          (flush),
  .iter_end       (ctl_iter_end),
  .done           (ctl_done),
  .half           (cfg_half_q),
  .groups         (cfg_groups_q),
  .issue_edge     (u_sequencer.issue_edge),
  .issue_delta    (u_sequencer.issue_delta),
  .issue_hand     (u_sequencer.issue_hand),
  .issue_tag      (u_sequencer.issue_tag),
  .head_first     (u_sequencer.h_first),
  .head_last      (u_sequencer.h_last),
  .head_w2        (u_sequencer.h_w2),
  .head_stalled   (u_sequencer.h_valid && !u_sequencer.h_handoff && !u_sequencer.h_w2 && !u_sequencer.delta_pending
                   && u_sequencer.h_fresh && u_sequencer.h_hit),
  .head_bank      (u_sequencer.h_bank),
  .head_row       (u_sequencer.h_row),
  .delta_bank     (u_sequencer.dq_bank[u_sequencer.dq_rd]),
  .delta_row      (u_sequencer.dq_row[u_sequencer.dq_rd]),
  .delta_tag      (u_sequencer.dq_tag[u_sequencer.dq_rd]),
  .stage1_kind    (u_sequencer.tok_kind[1]),
  .mem_ce         (post_ce),
  .mem_we         (post_we),
  .mem_addr       ({post_addr[5], post_addr[4], post_addr[3], post_addr[2], post_addr[1], post_addr[0]}),
  .retire_valid   (retire_valid),
  .retire_tag     ({retire_tag[2], retire_tag[1], retire_tag[0]}),
  .from_buffer    (u_post_mem.bank_from_buffer),
  .capture        (capture),
  .w0_adv         (w0_adv),
  .w0_last        (u_sequencer.w0_last),
  .w0_w2          (w0_w2),
  .w0_index_zero  (w0_index == 5'd0),
  .p7_delta       (p7_delta),
  .writes_pending (u_sequencer.writes_pending),
  .sign_block     (check_sign_block),
  .head_block     (check_head_block),
  .res_next       (u_lanes.res_next),
  .res_head       (u_lanes.res_head)
);
