module frame_sched (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         claim,
  output logic         accept_frame,
  output logic         free_half,
  input  logic         lookup_ok,
  input  logic         lookup_drop,
  input  logic         load_end,
  input  logic         event_half,
  input  logic [3:0]   frame_slot,
  input  logic [2:0]   frame_channel,
  input  logic         frame_long,
  input  logic [7:0]   frame_groups,
  input  logic [6:0]   frame_rows,
  input  logic [3:0]   frame_t,
  input  logic [8:0]   frame_sched_base,
  input  logic [2:0]   frame_sched_part,
  input  logic [10:0]  frame_sched_count,

  input  logic         ctrl_enable,
  input  logic         ctrl_early_stop,
  input  logic [2:0]   ctrl_offset,
  input  logic [47:0]  iter_limits,

  input  logic [5:0]   part_ld_idle,
  input  logic [5:0]   part_busy,
  input  logic [5:0]   part_iter_end,
  input  logic [5:0]   part_clean,
  input  logic [5:0]   part_done,
  input  logic [5:0]   part_limit,
  input  logic [35:0]  part_iters,

  output logic         cfg_half,
  output logic [7:0]   cfg_groups,
  output logic [6:0]   cfg_rows,
  output logic [5:0]   cfg_max_iter,
  output logic         cfg_early_stop,
  output logic [2:0]   cfg_offset,
  output logic [5:0]   cfg_sched_src,
  output logic [8:0]   cfg_sched_base,
  output logic [10:0]  cfg_sched_count,
  output logic         ctl_start,
  output logic         ctl_reply,
  output logic         ctl_all_clean,
  output logic         ctl_hd_grant,
  output logic [2:0]   relay_source,

  output logic         bch_start,
  output logic         bch_size,
  output logic [7:0]   bch_groups,
  output logic [3:0]   bch_t,
  output logic [2:0]   bch_chan,
  input  logic         bch_busy,
  input  logic         bch_hd_release,
  input  logic         bch_last_taken,
  input  logic         out_last_taken,
  input  logic         out_last_err,

  output logic [15:0]  slot_busy,
  output logic         ev_frame_in,
  output logic         ev_dropped,
  output logic         ev_frame_out,
  output logic         ev_failed,
  output logic         ev_limit,
  output logic         ev_handoff,
  output logic [5:0]   handoff_iters,
  output logic [31:0]  handoff_cycles,
  output logic         ev_decode_start,
  output logic [31:0]  load_cycles
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    LOADED,
    DECODING
  } half_t;

  half_t       state [2];
  logic        known [2];
  logic [31:0] elapsed [2];
  logic [3:0]  slot [2];
  logic [2:0]  channel [2];
  logic        size [2];
  logic [7:0]  groups [2];
  logic [6:0]  rows [2];
  logic [3:0]  t [2];
  logic [8:0]  sched_base [2];
  logic [2:0]  sched_part [2];
  logic [10:0] sched_count [2];

  logic        claim_half;
  logic        decode_half;
  logic        decoding;

  logic        settling;
  logic        settle_half;
  logic [2:0]  settle_count;

  logic [5:0]  busy_q;
  logic [5:0]  iter_end_q;
  logic [5:0]  clean_q;
  logic [5:0]  done_q;
  logic [5:0]  limit_q;
  logic [35:0] iters_q;

  logic        begin_decode;
  logic        frame_done;
  logic [5:0]  limit_value;

  logic        held;
  logic        pending;
  logic [3:0]  pending_slot;
  logic        in_bch;
  logic [3:0]  bch_slot;
  logic        in_port;
  logic [3:0]  port_slot;

  assign accept_frame = ctrl_enable && (state[claim_half] == FREE);
  assign free_half = claim_half;

  // partition status, registered at the top side
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy_q <= '0;
      iter_end_q <= '0;
      done_q <= '0;
    end else begin
      busy_q <= part_busy;
      iter_end_q <= part_iter_end;
      done_q <= part_done;
    end
  end

  always_ff @(posedge clk) begin
    clean_q <= part_clean;
    limit_q <= part_limit;
    iters_q <= part_iters;
  end

  // assertion-only flag, set by the first cycle of reset, because srst_n
  // can start high before reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the six sequencers run in lockstep, so partition 0 speaks for all
  always_ff @(posedge clk) begin
    if (srst_n && reset_seen) begin
      assert ((iter_end_q == 6'd0) || (iter_end_q == 6'h3f));
      assert ((done_q == 6'd0) || (done_q == 6'h3f));
      assert (!done_q[0] || ((limit_q == 6'd0) || (limit_q == 6'h3f)));
      assert (!done_q[0] || (iters_q == {6{iters_q[5:0]}}));
    end
  end

  assign frame_done = done_q[0];
  assign begin_decode = !decoding && (busy_q == 6'd0) && (state[decode_half] == LOADED);
  assign limit_value = iter_limits[6*channel[decode_half] +: 6];

  // cycles since each half was claimed
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (claim && (claim_half == 1'(h))) begin
        elapsed[h] <= 32'd1;
      end else begin
        elapsed[h] <= elapsed[h] + 32'd1;
      end
    end
  end

  // half ownership
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int h = 0; h < 2; h++) begin
        state[h] <= FREE;
        known[h] <= 1'b0;
      end
      claim_half <= 1'b0;
      decode_half <= 1'b0;
      decoding <= 1'b0;
      settling <= 1'b0;
      settle_half <= 1'b0;
      settle_count <= '0;
    end else begin
      if (claim) begin
        state[claim_half] <= LOADING;
        known[claim_half] <= 1'b0;
        claim_half <= !claim_half;
      end
      if (lookup_ok) begin
        known[event_half] <= 1'b1;
      end
      if (lookup_drop) begin
        state[event_half] <= FREE;
        claim_half <= event_half;
      end

      // the last write is at least four cycles old before ld_idle counts
      if (load_end) begin
        settling <= 1'b1;
        settle_half <= event_half;
        settle_count <= '0;
      end else if (settling) begin
        if (settle_count != 3'd4) begin
          settle_count <= settle_count + 3'd1;
        end else if (part_ld_idle == 6'h3f) begin
          settling <= 1'b0;
          state[settle_half] <= LOADED;
        end
      end

      if (begin_decode) begin
        state[decode_half] <= DECODING;
        decoding <= 1'b1;
      end
      if (decoding && frame_done) begin
        state[decode_half] <= FREE;
        known[decode_half] <= 1'b0;
        decode_half <= !decode_half;
        decoding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_ok) begin
      slot[event_half] <= frame_slot;
      channel[event_half] <= frame_channel;
      size[event_half] <= frame_long;
      groups[event_half] <= frame_groups;
      rows[event_half] <= frame_rows;
      t[event_half] <= frame_t;
      sched_base[event_half] <= frame_sched_base;
      sched_part[event_half] <= frame_sched_part;
      sched_count[event_half] <= frame_sched_count;
    end
  end

  // decode start and the all-clean reply
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ctl_start <= 1'b0;
      ctl_reply <= 1'b0;
      ctl_all_clean <= 1'b0;
      ctl_hd_grant <= 1'b0;
    end else begin
      ctl_start <= begin_decode;
      ctl_reply <= iter_end_q[0];
      ctl_all_clean <= iter_end_q[0] && (clean_q == 6'h3f);
      ctl_hd_grant <= !held;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_decode) begin
      cfg_half <= decode_half;
      cfg_groups <= groups[decode_half];
      cfg_rows <= rows[decode_half];
      cfg_max_iter <= (limit_value == 6'd0) ? 6'd1 : limit_value;
      cfg_early_stop <= ctrl_early_stop;
      cfg_offset <= ctrl_offset;
      for (int p = 0; p < 6; p++) begin
        cfg_sched_src[p] <= sched_part[decode_half] == 3'(p);
      end
      cfg_sched_base <= sched_base[decode_half];
      cfg_sched_count <= sched_count[decode_half];
      relay_source <= sched_part[decode_half];
    end
  end

  // hand-off to the BCH decoder, which holds the hard decisions from
  // ctl_done until hd_release
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      held <= 1'b0;
      pending <= 1'b0;
      bch_start <= 1'b0;
      in_bch <= 1'b0;
      in_port <= 1'b0;
    end else begin
      bch_start <= 1'b0;
      if (decoding && frame_done) begin
        held <= 1'b1;
        pending <= 1'b1;
      end else if (pending && !bch_busy && !bch_start) begin
        pending <= 1'b0;
        bch_start <= 1'b1;
        in_bch <= 1'b1;
      end
      if (bch_hd_release) begin
        held <= 1'b0;
      end
      if (bch_last_taken) begin
        in_bch <= 1'b0;
        in_port <= 1'b1;
      end else if (out_last_taken) begin
        in_port <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoding && frame_done) begin
      bch_size <= size[decode_half];
      bch_groups <= groups[decode_half];
      bch_t <= t[decode_half];
      bch_chan <= channel[decode_half];
      pending_slot <= slot[decode_half];
    end
    if (pending && !bch_busy && !bch_start) begin
      bch_slot <= pending_slot;
    end
    if (bch_last_taken) begin
      port_slot <= bch_slot;
    end
  end

  // slots in flight
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= '0;
      for (int h = 0; h < 2; h++) begin
        if ((state[h] != FREE) && known[h]) begin
          slot_busy[slot[h]] <= 1'b1;
        end
      end
      if (pending) begin
        slot_busy[pending_slot] <= 1'b1;
      end
      if (in_bch) begin
        slot_busy[bch_slot] <= 1'b1;
      end
      if (in_port) begin
        slot_busy[port_slot] <= 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ev_frame_in <= 1'b0;
      ev_dropped <= 1'b0;
      ev_frame_out <= 1'b0;
      ev_failed <= 1'b0;
      ev_limit <= 1'b0;
      ev_handoff <= 1'b0;
      ev_decode_start <= 1'b0;
    end else begin
      ev_frame_in <= lookup_ok;
      ev_dropped <= lookup_drop;
      ev_frame_out <= out_last_taken;
      ev_failed <= out_last_taken && out_last_err;
      ev_limit <= decoding && frame_done && limit_q[0];
      ev_handoff <= decoding && frame_done;
      ev_decode_start <= begin_decode;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_decode) begin
      load_cycles <= elapsed[decode_half];
    end
    if (decoding && frame_done) begin
      handoff_iters <= iters_q[5:0];
      handoff_cycles <= elapsed[decode_half];
    end
  end

endmodule
