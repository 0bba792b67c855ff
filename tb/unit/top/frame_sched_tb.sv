module frame_sched_tb;

  logic         clk = 1'b0;
  logic         srst_n = 1'b0;
  int           cycle = 0;
  int           errors = 0;

  logic         claim;
  logic         accept_frame;
  logic         free_half;
  logic         lookup_ok;
  logic         lookup_drop;
  logic         load_end;
  logic         event_half;
  logic [3:0]   frame_slot;
  logic [2:0]   frame_channel;
  logic         frame_long;
  logic [7:0]   frame_groups;
  logic [6:0]   frame_rows;
  logic [3:0]   frame_t;
  logic [8:0]   frame_sched_base;
  logic [2:0]   frame_sched_part;
  logic [10:0]  frame_sched_count;
  logic         ctrl_enable;
  logic         ctrl_early_stop;
  logic [47:0]  iter_limits;
  logic [5:0]   part_ld_idle;
  logic [5:0]   part_busy;
  logic [5:0]   part_iter_end;
  logic [5:0]   part_clean;
  logic [5:0]   part_done;
  logic [5:0]   part_limit;
  logic [35:0]  part_iters;
  logic         cfg_half;
  logic [7:0]   cfg_groups;
  logic [6:0]   cfg_rows;
  logic [5:0]   cfg_max_iter;
  logic         cfg_early_stop;
  logic [2:0]   cfg_offset;
  logic [5:0]   cfg_sched_src;
  logic [8:0]   cfg_sched_base;
  logic [10:0]  cfg_sched_count;
  logic         ctl_start;
  logic         ctl_reply;
  logic         ctl_all_clean;
  logic         ctl_hd_grant;
  logic [2:0]   relay_source;
  logic         bch_start;
  logic         bch_size;
  logic [7:0]   bch_groups;
  logic [3:0]   bch_t;
  logic [2:0]   bch_chan;
  logic         bch_busy;
  logic         bch_hd_release;
  logic         bch_last_taken;
  logic         out_last_taken;
  logic         out_last_err;
  logic [15:0]  slot_busy;
  logic         ev_frame_in;
  logic         ev_dropped;
  logic         ev_frame_out;
  logic         ev_failed;
  logic         ev_limit;
  logic         ev_handoff;
  logic [5:0]   handoff_iters;
  logic [31:0]  handoff_cycles;
  logic         ev_decode_start;
  logic [31:0]  load_cycles;

  always #1 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  frame_sched u_dut (.*, .ctrl_offset(3'd2));

  // frames as the bench made them
  typedef struct {
    int         id;
    bit         dropped;
    bit         half;
    int         slot;
    int         channel;
    bit         long_frame;
    int         groups;
    int         rows;
    int         t;
    int         part;
    int         claim_cycle;
    int         end_cycle;
    int         start_cycle;
    int         done_cycle;
    int         iters;
    bit         limit;
  } frame_record_t;

  frame_record_t frames [64];
  int           made = 0;
  int           started = 0;
  int           handed = 0;
  int           bch_started = 0;
  int           bch_finished = 0;
  int           bch_done = 0;
  int           dropped_made = 0;
  int           total = 40;
  int           count_in = 0;
  int           count_drop = 0;
  int           count_start = 0;
  int           count_handoff = 0;
  int           count_limit = 0;
  int           expect_limit = 0;
  bit           half_used [2] = '{1'b0, 1'b0};
  bit           claim_ptr = 1'b0;
  bit           holding = 1'b0;

  // source: claim, look up, load; one frame loads at a time
  initial begin
    claim = 1'b0;
    lookup_ok = 1'b0;
    lookup_drop = 1'b0;
    load_end = 1'b0;
    event_half = 1'b0;
    ctrl_enable = 1'b1;
    ctrl_early_stop = 1'b0;
    part_ld_idle = 6'h3f;
    for (int c = 0; c < 8; c++) begin
      iter_limits[6*c +: 6] = 6'(c == 3 ? 0 : 2 + c);
    end
    repeat (4) @(negedge clk);
    srst_n = 1'b1;
    while (made < total) begin
      @(negedge clk);
      if (!accept_frame || ($urandom_range(9) != 0)) begin
        ctrl_enable = $urandom_range(19) != 0;
        continue;
      end
      frames[made].id = made;
      frames[made].half = free_half;
      frames[made].dropped = $urandom_range(7) == 0;
      frames[made].slot = $urandom_range(15);
      frames[made].channel = $urandom_range(7);
      frames[made].long_frame = $urandom_range(1);
      frames[made].groups = $urandom_range(20, 180);
      frames[made].rows = $urandom_range(8, 90);
      frames[made].t = $urandom_range(8, 12);
      frames[made].part = $urandom_range(5);
      frames[made].claim_cycle = cycle;
      claim = 1'b1;
      @(negedge clk);
      claim = 1'b0;
      repeat ($urandom_range(3, 8)) @(negedge clk);
      event_half = frames[made].half;
      frame_slot = 4'(frames[made].slot);
      frame_channel = 3'(frames[made].channel);
      frame_long = frames[made].long_frame;
      frame_groups = 8'(frames[made].groups);
      frame_rows = 7'(frames[made].rows);
      frame_t = 4'(frames[made].t);
      frame_sched_base = 9'(made);
      frame_sched_part = 3'(frames[made].part);
      frame_sched_count = 11'(3 * made);
      if (frames[made].dropped) begin
        lookup_drop = 1'b1;
        @(negedge clk);
        lookup_drop = 1'b0;
        dropped_made++;
        made++;
        continue;
      end
      lookup_ok = 1'b1;
      @(negedge clk);
      lookup_ok = 1'b0;
      repeat ($urandom_range(50, 400)) @(negedge clk);
      load_end = 1'b1;
      frames[made].end_cycle = cycle;
      @(negedge clk);
      load_end = 1'b0;
      // load writes still draining in some partitions
      for (int k = 0; k < $urandom_range(0, 12); k++) begin
        part_ld_idle = 6'($urandom) | 6'h21;
        @(negedge clk);
      end
      part_ld_idle = 6'h3f;
      made++;
    end
  end

  // halves as the bench sees them, sampled before each edge; a hand-off
  // frees its half at the edge that raises ev_handoff
  always @(posedge clk) begin
    if (srst_n) begin
      if ((accept_frame !== (ctrl_enable && (!half_used[claim_ptr] || (ev_handoff && cfg_half == claim_ptr)))) ||
          (free_half !== claim_ptr)) begin
        $display("ERROR %0d accept_frame %b free_half %b", cycle, accept_frame, free_half);
        errors++;
      end
      if (ev_handoff) begin
        half_used[cfg_half] = 1'b0;
      end
      if (claim) begin
        half_used[claim_ptr] = 1'b1;
        claim_ptr = !claim_ptr;
      end
      if (lookup_drop) begin
        half_used[event_half] = 1'b0;
        claim_ptr = event_half;
      end
    end
  end

  // six lockstep sequencers
  int     iteration;
  int     stop_at;
  int     reply_wait;
  logic   current;

  initial begin
    part_busy = '0;
    part_iter_end = '0;
    part_clean = '0;
    part_done = '0;
    part_limit = '0;
    part_iters = '0;
    forever begin
      @(negedge clk);
      if (!ctl_start) begin
        continue;
      end
      current = cfg_half;
      if (started >= made || frames[started].dropped) begin
        while (started < made && frames[started].dropped) started++;
      end
      if (cfg_half !== frames[started].half || cfg_groups !== 8'(frames[started].groups) ||
          cfg_rows !== 7'(frames[started].rows) || cfg_sched_base !== 9'(started) ||
          cfg_sched_src !== 6'(1 << frames[started].part) || relay_source !== 3'(frames[started].part) ||
          cfg_offset !== 3'd2 || cfg_max_iter === 6'd0) begin
        $display("ERROR %0d start of frame %0d with wrong parameters", cycle, started);
        errors++;
      end
      if (cycle - frames[started].end_cycle < 5) begin
        $display("ERROR %0d frame %0d started %0d cycles after its last write", cycle, started,
                 cycle - frames[started].end_cycle);
        errors++;
      end
      frames[started].start_cycle = cycle - 1;
      if (load_cycles !== 32'(cycle - 1 - frames[started].claim_cycle)) begin
        $display("ERROR load cycles %0d for frame %0d", load_cycles, started);
        errors++;
      end
      stop_at = $urandom_range(1, int'(cfg_max_iter));
      part_busy = 6'h3f;
      iteration = 0;
      forever begin
        repeat ($urandom_range(5, 30)) @(negedge clk);
        iteration++;
        part_iter_end = 6'h3f;
        part_clean = (iteration == stop_at && stop_at != int'(cfg_max_iter)) ? 6'h3f : 6'($urandom) & 6'h1f;
        @(negedge clk);
        part_iter_end = '0;
        reply_wait = 1;
        while (!ctl_reply) begin
          @(negedge clk);
          reply_wait++;
        end
        if (reply_wait != 2) begin
          $display("ERROR reply %0d cycles after the iteration end", reply_wait);
          errors++;
        end
        if (ctl_all_clean !== (part_clean == 6'h3f)) begin
          $display("ERROR all-clean %b for clean %b", ctl_all_clean, part_clean);
          errors++;
        end
        if (ctl_all_clean || iteration == int'(cfg_max_iter)) begin
          break;
        end
      end
      frames[started].iters = iteration;
      frames[started].limit = !ctl_all_clean;
      while (!ctl_hd_grant) @(negedge clk);
      if (holding) begin
        $display("ERROR %0d hand-off of frame %0d while the BCH decoder holds the hard decisions", cycle, started);
        errors++;
      end
      repeat ($urandom_range(20, 60)) @(negedge clk);
      part_done = 6'h3f;
      part_limit = {6{!ctl_all_clean}};
      part_iters = {6{6'(iteration)}};
      expect_limit += int'(!ctl_all_clean);
      frames[started].done_cycle = cycle;
      holding = 1'b1;
      @(negedge clk);
      part_done = '0;
      part_busy = '0;
      started++;
    end
  end

  // BCH decoder
  int hold_for;
  initial begin
    bch_busy = 1'b0;
    bch_hd_release = 1'b0;
    bch_last_taken = 1'b0;
    out_last_taken = 1'b0;
    out_last_err = 1'b0;
    forever begin
      @(negedge clk);
      if (!bch_start) begin
        continue;
      end
      while (frames[bch_started].dropped) bch_started++;
      if (bch_started >= started || bch_size !== frames[bch_started].long_frame ||
          bch_groups !== 8'(frames[bch_started].groups) || bch_t !== 4'(frames[bch_started].t) ||
          bch_chan !== 3'(frames[bch_started].channel)) begin
        $display("ERROR %0d BCH start of frame %0d", cycle, bch_started);
        errors++;
      end
      bch_busy = 1'b1;
      repeat ($urandom_range(10, 300)) @(negedge clk);
      bch_hd_release = 1'b1;
      @(negedge clk);
      bch_hd_release = 1'b0;
      holding = 1'b0;
      repeat ($urandom_range(10, 300)) @(negedge clk);
      bch_last_taken = 1'b1;
      @(negedge clk);
      bch_last_taken = 1'b0;
      bch_busy = 1'b0;
      bch_started++;
    end
  end

  // the last byte leaves the output register one to three cycles later
  initial begin
    forever begin
      @(negedge clk);
      if (!bch_last_taken) begin
        continue;
      end
      repeat ($urandom_range(1, 2)) @(negedge clk);
      while (frames[bch_finished].dropped) bch_finished++;
      out_last_taken = 1'b1;
      out_last_err = 1'($urandom_range(1));
      @(negedge clk);
      out_last_taken = 1'b0;
      out_last_err = 1'b0;
      bch_finished++;
      bch_done++;
    end
  end

  // events and figures
  always @(negedge clk) begin
    if (srst_n) begin
      count_in += int'(ev_frame_in);
      count_drop += int'(ev_dropped);
      count_limit += int'(ev_limit);
      if (ev_decode_start) begin
        count_start++;
      end
      if (ev_handoff) begin
        count_handoff++;
        if (handoff_iters !== 6'(frames[started - 1].iters) ||
            handoff_cycles !== 32'(frames[started - 1].done_cycle + 1 - frames[started - 1].claim_cycle)) begin
          $display("ERROR hand-off figures %0d %0d for frame %0d", handoff_iters, handoff_cycles, started - 1);
          errors++;
        end
      end
    end
  end

  // a slot is busy from its lookup until its last byte left; the flag
  // follows the bench's count two cycles later
  int live [16];
  int live_prev [16];
  int live_prev2 [16];

  initial begin
    for (int s = 0; s < 16; s++) begin
      live[s] = 0;
      live_prev[s] = 0;
      live_prev2[s] = 0;
    end
  end

  always @(negedge clk) begin
    if (srst_n) begin
      for (int s = 0; s < 16; s++) begin
        if ((live_prev[s] == 0) && (live_prev2[s] == 0) && (live[s] == 0) && slot_busy[s]) begin
          $display("ERROR %0d slot %0d busy with no frame", cycle, s);
          errors++;
        end
        if ((live_prev[s] != 0) && (live_prev2[s] != 0) && (live[s] != 0) && !slot_busy[s]) begin
          $display("ERROR %0d slot %0d idle with a frame in flight", cycle, s);
          errors++;
        end
        live_prev2[s] = live_prev[s];
        live_prev[s] = live[s];
      end
      if (lookup_ok) begin
        live[frame_slot]++;
      end
      if (out_last_taken) begin
        live[frames[bch_finished].slot]--;
      end
    end
  end

  initial begin
    int limit;
    limit = 0;
    wait (srst_n);
    while ((made < total || bch_done + dropped_made < made) && limit < 300000) begin
      @(negedge clk);
      limit++;
    end
    repeat (10) @(negedge clk);
    if (limit >= 300000) begin
      $display("state %0d %0d decoding %0d held %0d pending %0d bch_busy %0d grant %0d", u_dut.state[0], u_dut.state[1],
               u_dut.decoding, u_dut.held, u_dut.pending, bch_busy, ctl_hd_grant);
      $display("ERROR timeout: %0d made, %0d started, %0d through the BCH decoder", made, started, bch_finished);
      errors++;
    end
    if (count_in + count_drop != total || count_start != count_in || count_handoff != count_in ||
        count_limit != expect_limit || slot_busy != 16'd0) begin
      $display("ERROR events: in %0d dropped %0d starts %0d hand-offs %0d limits %0d of %0d busy %h",
               count_in, count_drop, count_start, count_handoff, count_limit, expect_limit, slot_busy);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d frames, %0d dropped", total, count_drop);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
