module part_sequencer #(
  parameter int QD = 36,
  parameter int ED = 48,
  parameter int NSL = 4,
  parameter int NW2 = 2,
  localparam int QW = $clog2(QD),
  localparam int EW = $clog2(ED),
  localparam int SW = $clog2(NSL),
  localparam int WW = (NW2 > 1) ? $clog2(NW2) : 1
) (
  input  logic          clk,
  input  logic          srst_n,

  input  logic          frame_run,
  input  logic          decode_run,
  input  logic          handoff_run,
  input  logic          reader_ready,
  input  logic          sign_block,
  input  logic          head_block,

  input  logic          cand_valid,
  input  logic          cand_handoff,
  input  logic [1:0]    cand_bank,
  input  logic [7:0]    cand_row,
  input  logic [6:0]    cand_sigma,
  input  logic          cand_w2,
  input  logic          cand_masked,
  input  logic          cand_first,
  input  logic          cand_last,
  input  logic [4:0]    cand_edge,
  output logic          cand_pop,

  output logic          rd_valid,
  output logic [1:0]    rd_bank,
  output logic [7:0]    rd_row,
  output logic [6:0]    rd_sigma,

  input  logic [2:0]    retire_valid,
  input  logic [EW-1:0] retire_tag [3],

  output logic          p6_edge,
  output logic          p6_first,
  output logic [4:0]    p6_index,
  output logic          p7_edge,
  output logic          p7_delta,
  output logic          p7_handoff,
  output logic          p7_masked,
  output logic          p7_w2,
  output logic          p8_edge,
  output logic          p8_first,
  output logic          p8_masked,
  output logic [4:0]    p8_index,
  output logic          capture,

  output logic [QW-1:0] q_wr_ptr,
  output logic [QW-1:0] q_rd_ptr,
  output logic [SW-1:0] res_wr_ptr,
  output logic [SW-1:0] res_rd_ptr,
  output logic [WW-1:0] w2_l0_ptr,
  output logic [WW-1:0] w2_w0_ptr,
  output logic [WW-1:0] w2_dl_ptr,

  output logic          w0_adv,
  output logic          w0_direct,
  output logic          w0_w2,
  output logic          w0_masked,
  output logic [4:0]    w0_index,

  output logic          wr0_valid,
  output logic          chunk_valid,
  output logic          chunk_first,

  output logic          wr_valid,
  output logic [1:0]    wr_bank,
  output logic [7:0]    wr_row,
  output logic [6:0]    wr_sigma,
  output logic [EW-1:0] wr_tag,

  output logic          idle
);

  localparam int STAGES = 11;

  // token kinds: edge, delta pass, hand-off read
  logic [2:0]    tok_kind [STAGES];
  logic          tok_first [STAGES];
  logic          tok_last [STAGES];
  logic          tok_masked [STAGES];
  logic          tok_w2 [STAGES];
  logic [4:0]    tok_index [STAGES];
  logic [1:0]    tok_bank;
  logic [7:0]    tok_row;
  logic [6:0]    tok_sigma;
  logic          tok_busy;

  // edges in flight, indexed by tag
  logic [ED-1:0] eb_valid;
  logic [1:0]    eb_bank [ED];
  logic [7:0]    eb_row [ED];
  logic [6:0]    eb_sigma [ED];
  logic          eb_w2 [ED];
  logic          eb_masked [ED];
  logic          eb_last [ED];
  logic [ED-1:0] eb_delta_wait;

  logic [EW-1:0] issue_tag;
  logic [EW-1:0] w0_tag;

  // delta passes, kept from the write phase of the W2 edge until the pass reaches the lanes
  logic [EW-1:0] dq_tag [NW2];
  logic [1:0]    dq_bank [NW2];
  logic [7:0]    dq_row [NW2];
  logic [6:0]    dq_sigma [NW2];
  logic [WW-1:0] dq_wr;
  logic [WW-1:0] dq_rd;
  logic [WW-1:0] dq_done;
  logic [WW:0]   dq_count;

  logic [QW:0]   q_count;
  logic [SW:0]   sl_count;
  logic [WW:0]   w2_count;
  logic [SW:0]   res_count;
  logic [2:0]    writes_pending;

  logic          h_valid;
  logic          h_fresh;
  logic          h_hit;
  logic          h_handoff;
  logic [1:0]    h_bank;
  logic [7:0]    h_row;
  logic [6:0]    h_sigma;
  logic          h_w2;
  logic          h_masked;
  logic          h_first;
  logic          h_last;
  logic [4:0]    h_edge;
  logic          d_fresh;
  logic          d_hit;
  logic          delta_pending;
  logic [1:0]    probe_bank;
  logic [7:0]    probe_row;
  logic [ED-1:0] match;
  logic [ED-1:0] match_next;
  logic          next_hit;
  logic          hit_cand;
  logic          hit_delta;
  logic          can_delta;
  logic          can_edge;
  logic          can_hand;
  logic          issue_delta;
  logic          issue_edge;
  logic          issue_hand;

  logic          w0_ready;
  logic          w0_first;
  logic          w0_last;
  logic          w0_write;
  logic [1:0]    retire_count;

  logic [1:0]    wr0_bank;
  logic [7:0]    wr0_row;
  logic [6:0]    wr0_sigma;
  logic [EW-1:0] wr0_tag;

  // head register: the candidate at issue and its scoreboard result, both from flops
  always_ff @(posedge clk) begin
    if (!srst_n || !frame_run) begin
      h_valid <= 1'b0;
      h_fresh <= 1'b0;
      d_fresh <= 1'b0;
    end else begin
      if (cand_pop) begin
        h_valid <= 1'b1;
      end else if (issue_edge || issue_hand) begin
        h_valid <= 1'b0;
      end
      h_fresh <= cand_pop || !delta_pending;
      d_fresh <= delta_pending && !issue_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_pop) begin
      h_handoff <= cand_handoff;
      h_bank <= cand_bank;
      h_row <= cand_row;
      h_sigma <= cand_sigma;
      h_w2 <= cand_w2;
      h_masked <= cand_masked;
      h_first <= cand_first;
      h_last <= cand_last;
      h_edge <= cand_edge;
    end
  end

  // scoreboard, compared one cycle ahead: the candidate that may enter the head register
  // (and the edge leaving it in the same cycle), and the head itself or a waiting delta pass.
  // retiring writes count as in flight for one more cycle.
  assign delta_pending = dq_count != '0;
  assign cand_pop = cand_valid && (!h_valid || issue_edge || issue_hand);
  assign probe_bank = delta_pending ? dq_bank[dq_rd] : h_bank;
  assign probe_row = delta_pending ? dq_row[dq_rd] : h_row;

  always_comb begin
    for (int i = 0; i < ED; i++) begin
      match[i] = eb_valid[i] && eb_bank[i] == probe_bank && eb_row[i] == probe_row;
      match_next[i] = eb_valid[i] && eb_bank[i] == cand_bank && eb_row[i] == cand_row;
    end
  end

  // an empty head holds stale fields, random after power-up, and must not count as a hit
  assign next_hit = |match_next || (h_valid && cand_bank == h_bank && cand_row == h_row);

  always_ff @(posedge clk) begin
    h_hit <= cand_pop ? next_hit : |match;
    d_hit <= |(match & ~eb_delta_wait);
  end

  // issue, one posterior read per cycle
  assign hit_cand = h_hit || !h_fresh;
  assign hit_delta = d_hit || !d_fresh;
  assign can_delta = decode_run && delta_pending && !hit_delta && writes_pending <= 3'd2;
  assign can_edge = decode_run && !delta_pending && h_valid && !h_handoff && (h_w2 || !hit_cand) && !eb_valid[issue_tag]
                    && q_count < (QW+1)'(QD) && (!h_first || sl_count < (SW+1)'(NSL))
                    && (!h_w2 || w2_count < (WW+1)'(NW2)) && reader_ready;
  assign can_hand = handoff_run && h_valid && h_handoff;
  assign issue_delta = can_delta;
  assign issue_edge = can_edge && !can_delta;
  assign issue_hand = can_hand && !can_delta;

  always_ff @(posedge clk) begin
    if (!srst_n || !frame_run) begin
      for (int s = 0; s < STAGES; s++) begin
        tok_kind[s] <= 3'b000;
      end
    end else begin
      tok_kind[0] <= {issue_hand, issue_delta, issue_edge};
      for (int s = 1; s < STAGES; s++) begin
        tok_kind[s] <= tok_kind[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_delta) begin
      tok_first[0] <= 1'b0;
      tok_last[0] <= 1'b0;
      tok_masked[0] <= 1'b0;
      tok_w2[0] <= 1'b0;
      tok_index[0] <= 5'd0;
      tok_bank <= dq_bank[dq_rd];
      tok_row <= dq_row[dq_rd];
      tok_sigma <= dq_sigma[dq_rd];
    end else if (issue_edge || issue_hand) begin
      tok_first[0] <= h_first;
      tok_last[0] <= h_last;
      tok_masked[0] <= h_masked;
      tok_w2[0] <= h_w2;
      tok_index[0] <= h_edge;
      tok_bank <= h_bank;
      tok_row <= h_row;
      tok_sigma <= h_sigma;
    end
    for (int s = 1; s < STAGES; s++) begin
      tok_first[s] <= tok_first[s-1];
      tok_last[s] <= tok_last[s-1];
      tok_masked[s] <= tok_masked[s-1];
      tok_w2[s] <= tok_w2[s-1];
      tok_index[s] <= tok_index[s-1];
    end
  end

  assign rd_valid = |tok_kind[0];
  assign rd_bank = tok_bank;
  assign rd_row = tok_row;
  assign rd_sigma = tok_sigma;

  // the command register in front of the posterior macros puts p0 at token stage 1, and the
  // top's two leg registers put the sh_in register at p6
  assign p6_edge = tok_kind[7][0];
  assign p6_first = tok_first[7];
  assign p6_index = tok_index[7];
  assign p7_edge = tok_kind[8][0];
  assign p7_delta = tok_kind[8][1];
  assign p7_handoff = tok_kind[8][2];
  assign p7_masked = tok_masked[8];
  assign p7_w2 = tok_w2[8];
  assign p8_edge = tok_kind[9][0];
  assign p8_first = tok_first[9];
  assign p8_masked = tok_masked[9];
  assign p8_index = tok_index[9];
  assign capture = tok_kind[10][0] && tok_last[10];

  // edge buffer
  always_ff @(posedge clk) begin
    if (issue_edge) begin
      eb_bank[issue_tag] <= h_bank;
      eb_row[issue_tag] <= h_row;
      eb_sigma[issue_tag] <= h_sigma;
      eb_w2[issue_tag] <= h_w2;
      eb_masked[issue_tag] <= h_masked;
      eb_last[issue_tag] <= h_last;
    end
  end

  // a delta pass waits for the writes before it on its word, but not for a W2 edge whose own
  // delta pass has yet to issue: with three circulants of one group on a sub-column, the later
  // W2 edge stays in the buffer until the earlier one's delta pass has written
  always_ff @(posedge clk) begin
    if (!srst_n || !frame_run) begin
      eb_delta_wait <= '0;
    end else begin
      for (int i = 0; i < ED; i++) begin
        if (issue_edge && issue_tag == EW'(i)) begin
          eb_delta_wait[i] <= h_w2;
        end else if (issue_delta && dq_tag[dq_rd] == EW'(i)) begin
          eb_delta_wait[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || !frame_run) begin
      eb_valid <= '0;
    end else begin
      for (int i = 0; i < ED; i++) begin
        if (issue_edge && issue_tag == EW'(i)) begin
          eb_valid[i] <= 1'b1;
        end else if ((retire_valid[0] && retire_tag[0] == EW'(i)) || (retire_valid[1] && retire_tag[1] == EW'(i))
                     || (retire_valid[2] && retire_tag[2] == EW'(i))) begin
          eb_valid[i] <= 1'b0;
        end
      end
    end
  end

  // write phase. with the result FIFO empty, a sub-layer starts it in the cycle of its capture and
  // takes the totals straight from the two-minimum registers, which keeps the first write-back
  // within 12 cycles of the last read
  assign w0_direct = capture && res_count == '0;
  assign w0_ready = res_count != '0 || capture;
  assign w0_last = eb_last[w0_tag];
  assign w0_w2 = eb_w2[w0_tag];
  assign w0_masked = eb_masked[w0_tag];
  assign w0_first = w0_index == 5'd0;
  assign w0_write = !w0_w2;
  // at most four writes are pending between the operand register and the banks (a delta pass
  // starts at two, the write phase at three), so the posted-write buffer never overflows.
  // the write phase also waits while a full check row of the writer has not reached the macros
  assign w0_adv = w0_ready && !p7_delta && (w0_w2 || writes_pending <= 3'd3) && !sign_block && !(w0_first && head_block);
  assign retire_count = 2'(retire_valid[0]) + 2'(retire_valid[1]) + 2'(retire_valid[2]);

  always_ff @(posedge clk) begin
    if (!srst_n || !frame_run) begin
      issue_tag <= '0;
      w0_tag <= '0;
      w0_index <= 5'd0;
      q_wr_ptr <= '0;
      q_rd_ptr <= '0;
      res_wr_ptr <= '0;
      res_rd_ptr <= '0;
      w2_l0_ptr <= '0;
      w2_w0_ptr <= '0;
      w2_dl_ptr <= '0;
      q_count <= '0;
      sl_count <= '0;
      w2_count <= '0;
      res_count <= '0;
      writes_pending <= 3'd0;
      dq_wr <= '0;
      dq_rd <= '0;
      dq_done <= '0;
      dq_count <= '0;
    end else begin
      if (issue_edge) begin
        issue_tag <= (issue_tag == EW'(ED - 1)) ? '0 : issue_tag + 1'b1;
      end
      if (w0_adv) begin
        w0_tag <= (w0_tag == EW'(ED - 1)) ? '0 : w0_tag + 1'b1;
        w0_index <= w0_last ? 5'd0 : w0_index + 5'd1;
        q_rd_ptr <= (q_rd_ptr == QW'(QD - 1)) ? '0 : q_rd_ptr + 1'b1;
      end
      if (p8_edge) begin
        q_wr_ptr <= (q_wr_ptr == QW'(QD - 1)) ? '0 : q_wr_ptr + 1'b1;
      end
      if (capture) begin
        res_wr_ptr <= (res_wr_ptr == SW'(NSL - 1)) ? '0 : res_wr_ptr + 1'b1;
      end
      if (w0_adv && w0_last) begin
        res_rd_ptr <= (res_rd_ptr == SW'(NSL - 1)) ? '0 : res_rd_ptr + 1'b1;
      end
      if (p7_edge && p7_w2) begin
        w2_l0_ptr <= (w2_l0_ptr == WW'(NW2 - 1)) ? '0 : w2_l0_ptr + 1'b1;
      end
      if (w0_adv && w0_w2) begin
        w2_w0_ptr <= (w2_w0_ptr == WW'(NW2 - 1)) ? '0 : w2_w0_ptr + 1'b1;
      end
      if (p7_delta) begin
        w2_dl_ptr <= (w2_dl_ptr == WW'(NW2 - 1)) ? '0 : w2_dl_ptr + 1'b1;
      end

      q_count <= q_count + (QW+1)'(issue_edge) - (QW+1)'(w0_adv);
      sl_count <= sl_count + (SW+1)'(issue_edge && h_first) - (SW+1)'(w0_adv && w0_last);
      w2_count <= w2_count + (WW+1)'(issue_edge && h_w2) - (WW+1)'(p7_delta);
      res_count <= res_count + (SW+1)'(capture) - (SW+1)'(w0_adv && w0_last);
      writes_pending <= writes_pending + 3'(w0_adv && w0_write) + 3'(issue_delta) - 3'(retire_count);

      if (w0_adv && w0_w2) begin
        dq_wr <= (dq_wr == WW'(NW2 - 1)) ? '0 : dq_wr + 1'b1;
      end
      if (issue_delta) begin
        dq_rd <= (dq_rd == WW'(NW2 - 1)) ? '0 : dq_rd + 1'b1;
      end
      if (p7_delta) begin
        dq_done <= (dq_done == WW'(NW2 - 1)) ? '0 : dq_done + 1'b1;
      end
      dq_count <= dq_count + (WW+1)'(w0_adv && w0_w2) - (WW+1)'(issue_delta);
    end
  end

  always_ff @(posedge clk) begin
    if (w0_adv && w0_w2) begin
      dq_tag[dq_wr] <= w0_tag;
      dq_bank[dq_wr] <= eb_bank[w0_tag];
      dq_row[dq_wr] <= eb_row[w0_tag];
      dq_sigma[dq_wr] <= eb_sigma[w0_tag];
    end
  end

  // write-back side information, aligned with the lanes' operand and write registers
  always_ff @(posedge clk) begin
    if (!srst_n || !frame_run) begin
      wr0_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      wr0_valid <= p7_delta || (w0_adv && w0_write);
      wr_valid <= wr0_valid;

    end
  end

  always_ff @(posedge clk) begin
    if (p7_delta) begin
      wr0_tag <= dq_tag[dq_done];
      wr0_bank <= dq_bank[dq_done];
      wr0_row <= dq_row[dq_done];
      wr0_sigma <= dq_sigma[dq_done];
    end else if (w0_adv) begin
      wr0_tag <= w0_tag;
      wr0_bank <= eb_bank[w0_tag];
      wr0_row <= eb_row[w0_tag];
      wr0_sigma <= eb_sigma[w0_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (wr0_valid) begin
      wr_tag <= wr0_tag;
      wr_bank <= wr0_bank;
      wr_row <= wr0_row;
      wr_sigma <= wr0_sigma;
    end
  end

  // record bits go to the check writer in the cycle of the write phase
  assign chunk_valid = w0_adv;
  assign chunk_first = w0_first;

  always_comb begin
    tok_busy = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      tok_busy = tok_busy || tok_kind[s] != 3'd0;
    end
  end

  assign idle = eb_valid == '0 && dq_count == '0 && res_count == '0 && writes_pending == 3'd0 && !tok_busy;

endmodule
