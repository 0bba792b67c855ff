`timescale 1ns/1ps

module tb_part;

  localparam int PARTS = 6;
  localparam int MAX_LOADS = 4096;
  localparam int MAX_WORDS = 512;
  localparam int REPLY_DELAY = 3;
  localparam longint CYCLE_LIMIT = 400000;

  logic clk = 1'b0;
  logic srst_n = 1'b0;
  always #0.5 clk = !clk;

  string vec_dir;

  logic [15:0]  params [12];
  logic [63:0]  sched_words [MAX_WORDS];
  logic [0:0]   clean_expected [64];
  logic [127:0] loads [PARTS][MAX_LOADS];
  logic [59:0]  hd_expected [PARTS][256];

  int groups;
  int rows;
  int entries;
  int max_iter;
  int early_stop;
  int offset;
  int exp_iters;
  int exp_limit;
  int half;
  int sender;
  int base;
  int sched_count;

  // partition ports
  logic         ld_valid [PARTS];
  logic         ld_half [PARTS];
  logic [9:0]   ld_addr [PARTS];
  logic [14:0]  ld_mask [PARTS];
  logic [89:0]  ld_llr [PARTS];
  logic         ld_ready [PARTS];
  logic         ld_idle [PARTS];
  logic         sh_out_valid [PARTS];
  logic [5:0]   sh_out_group [PARTS];
  logic [14:0]  sh_out_wrap [PARTS];
  logic [119:0] sh_out_data [PARTS];
  logic         sh_in_valid [PARTS];
  logic [119:0] sh_in_data [PARTS];
  logic         hd_rd;
  logic [7:0]   hd_addr;
  logic         hd_valid [PARTS];
  logic [59:0]  hd_data [PARTS];
  logic         cfg_sched_we [PARTS];
  logic [8:0]   cfg_sched_addr;
  logic [63:0]  cfg_sched_data;
  logic         cfg_sched_src [PARTS];
  logic         ctl_start;
  logic         ctl_busy [PARTS];
  logic         ctl_iter_end [PARTS];
  logic         ctl_clean [PARTS];
  logic         ctl_reply;
  logic         ctl_all_clean;
  logic         ctl_hd_grant;
  logic         ctl_done [PARTS];
  logic         ctl_limit [PARTS];
  logic [5:0]   ctl_iters [PARTS];
  logic         sch_out_valid [PARTS];
  logic [18:0]  sch_out_entry [PARTS];
  logic         sch_in_valid;
  logic [18:0]  sch_in_entry;
  logic [15:0]  scan_out [PARTS];

  int errors = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "FAIL: cycle limit reached");
    end
  end

  for (genvar d = 0; d < PARTS; d++) begin : g_part
    ldpc_part u_part (
      .clk             (clk),
      .cfg_lane0       (d == 0),
      .srst_n          (srst_n),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (16'd0),
      .scan_out        (scan_out[d]),
      .ld_valid        (ld_valid[d]),
      .ld_half         (ld_half[d]),
      .ld_addr         (ld_addr[d]),
      .ld_mask         (ld_mask[d]),
      .ld_llr          (ld_llr[d]),
      .ld_ready        (ld_ready[d]),
      .ld_idle         (ld_idle[d]),
      .sh_out_valid    (sh_out_valid[d]),
      .sh_out_group    (sh_out_group[d]),
      .sh_out_wrap     (sh_out_wrap[d]),
      .sh_out_data     (sh_out_data[d]),
      .sh_in_valid     (sh_in_valid[d]),
      .sh_in_data      (sh_in_data[d]),
      .hd_rd           (hd_rd),
      .hd_addr         (hd_addr),
      .hd_valid        (hd_valid[d]),
      .hd_data         (hd_data[d]),
      .cfg_sched_we    (cfg_sched_we[d]),
      .cfg_sched_addr  (cfg_sched_addr),
      .cfg_sched_data  (cfg_sched_data),
      .cfg_half        (1'(half)),
      .cfg_groups      (8'(groups)),
      .cfg_rows        (7'(rows)),
      .cfg_max_iter    (6'(max_iter)),
      .cfg_early_stop  (1'(early_stop)),
      .cfg_offset      (3'(offset)),
      .cfg_sched_src   (cfg_sched_src[d]),
      .cfg_sched_base  (9'(base)),
      .cfg_sched_count (11'(entries)),
      .ctl_start       (ctl_start),
      .ctl_busy        (ctl_busy[d]),
      .ctl_iter_end    (ctl_iter_end[d]),
      .ctl_clean       (ctl_clean[d]),
      .ctl_reply       (ctl_reply),
      .ctl_all_clean   (ctl_all_clean),
      .ctl_hd_grant    (ctl_hd_grant),
      .ctl_done        (ctl_done[d]),
      .ctl_limit       (ctl_limit[d]),
      .ctl_iters       (ctl_iters[d]),
      .sch_out_valid   (sch_out_valid[d]),
      .sch_out_entry   (sch_out_entry[d]),
      .sch_in_valid    (sch_in_valid),
      .sch_in_entry    (sch_in_entry)
    );
  end

  // shifter stage of the top: a leg register, the select register and a leg register, with
  // the source partition from the own delta
  logic         leg_valid [PARTS];
  logic [5:0]   leg_group [PARTS];
  logic [14:0]  leg_wrap [PARTS];
  logic [119:0] leg_data [PARTS];
  logic         select_valid [PARTS];
  logic [119:0] select_data [PARTS];

  always_ff @(posedge clk) begin
    for (int d = 0; d < PARTS; d++) begin
      int beta;
      beta = $countones(sh_out_wrap[d]);
      if (sh_out_valid[d] && (!$onehot(sh_out_group[d]) || sh_out_wrap[d] != 15'((32'h7fff << (15 - beta)) & 32'h7fff))) begin
        $display("FAIL: partition %0d group %b wrap %b not a split delta", d, sh_out_group[d], sh_out_wrap[d]);
        errors++;
      end
      leg_valid[d] <= sh_out_valid[d];
      leg_group[d] <= sh_out_group[d];
      leg_wrap[d] <= sh_out_wrap[d];
      leg_data[d] <= sh_out_data[d];
      sh_in_valid[d] <= select_valid[d];
      sh_in_data[d] <= select_data[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < PARTS; d++) begin
      int alpha;
      int beta;
      alpha = 0;
      for (int g = 0; g < 6; g++) begin
        if (leg_group[d][g]) begin
          alpha = g;
        end
      end
      beta = $countones(leg_wrap[d]);
      select_valid[d] <= leg_valid[d];
      for (int j = 0; j < 15; j++) begin
        int source;
        source = (j + beta < 15) ? (d + alpha) % PARTS : (d + alpha + 1) % PARTS;
        select_data[d][8*j +: 8] <= leg_data[source][8*j +: 8];
      end
    end
  end

  // schedule relay: exactly two registers
  logic        relay_valid;
  logic [18:0] relay_entry;

  always_ff @(posedge clk) begin
    logic        valid;
    logic [18:0] entry;
    valid = 1'b0;
    entry = 19'd0;
    for (int d = 0; d < PARTS; d++) begin
      valid = valid | sch_out_valid[d];
      entry = entry | sch_out_entry[d];
    end
    relay_valid <= valid;
    relay_entry <= entry;
    sch_in_valid <= relay_valid;
    sch_in_entry <= relay_entry;
  end

  // lockstep of the six partitions and per-iteration replies
  int iter_seen = 0;
  int reply_timer = -1;
  logic all_clean_pending;

  always_ff @(posedge clk) begin
    ctl_reply <= 1'b0;
    if (srst_n) begin
      for (int d = 1; d < PARTS; d++) begin
        if (ctl_iter_end[d] !== ctl_iter_end[0] || ctl_done[d] !== ctl_done[0] || sh_out_valid[d] !== sh_out_valid[0]
            || ctl_busy[d] !== ctl_busy[0] || {sh_out_group[d], sh_out_wrap[d]} !== {sh_out_group[0], sh_out_wrap[0]} && sh_out_valid[0]) begin
          $display("FAIL: partition %0d out of lockstep at cycle %0d", d, cycle);
          errors++;
        end
        if (d != sender && (sch_out_valid[d] !== 1'b0 || sch_out_entry[d] !== 19'd0)) begin
          $display("FAIL: partition %0d drives the schedule stream", d);
          errors++;
        end
      end
      if (scan_out[0] !== 16'd0) begin
        $display("FAIL: scan_out is not 0");
        errors++;
      end
      if (ctl_iter_end[0]) begin
        logic all;
        all = 1'b1;
        for (int d = 0; d < PARTS; d++) begin
          all = all & ctl_clean[d];
        end
        $display("iteration %0d ends at cycle %0d, all-clean %0d", iter_seen + 1, cycle, all);
        if (iter_seen < 64 && all !== clean_expected[iter_seen][0]) begin
          $display("FAIL: iteration %0d all-clean %0d, model %0d", iter_seen + 1, all, clean_expected[iter_seen][0]);
          errors++;
        end
        iter_seen <= iter_seen + 1;
        all_clean_pending <= all;
        reply_timer <= REPLY_DELAY;
      end else if (reply_timer > 0) begin
        reply_timer <= reply_timer - 1;
      end else if (reply_timer == 0) begin
        ctl_reply <= 1'b1;
        ctl_all_clean <= all_clean_pending;
        reply_timer <= -1;
      end
    end
  end

  // load of one partition, honouring its own ld_ready
  task automatic load_part(input int d);
    int n;
    n = 0;
    while (loads[d][n][127]) begin
      @(negedge clk);
      if (ld_ready[d] && $urandom_range(0, 3) != 0) begin
        ld_valid[d] = 1'b1;
        ld_half[d] = 1'(half);
        ld_addr[d] = loads[d][n][114:105];
        ld_mask[d] = loads[d][n][104:90];
        ld_llr[d] = loads[d][n][89:0];
        n++;
      end else begin
        ld_valid[d] = 1'b0;
        ld_addr[d] = 10'(($urandom));
      end
    end
    @(negedge clk);
    ld_valid[d] = 1'b0;
  endtask

  // traffic while decoding: load writes to the other half with a different pattern in every
  // partition, and schedule writes outside the decoded range
  logic busy_traffic = 1'b0;
  logic load_traffic = 1'b0;
  logic sched_traffic = 1'b0;
  logic decoding = 1'b0;
  int traffic_writes = 0;

  task automatic load_other_half(input int d);
    while (decoding && load_traffic) begin
      @(negedge clk);
      if (ld_ready[d] && $urandom_range(0, d + 1) == 0) begin
        ld_valid[d] = 1'b1;
        ld_half[d] = 1'(1 - half);
        ld_addr[d] = 10'($urandom_range(0, 719));
        ld_mask[d] = 15'($urandom);
        ld_llr[d] = {26'($urandom), 32'($urandom), 32'($urandom)};
        traffic_writes++;
      end else begin
        ld_valid[d] = 1'b0;
      end
    end
    ld_valid[d] = 1'b0;
  endtask

  task automatic sched_noise();
    while (decoding && sched_traffic) begin
      repeat (8) @(negedge clk);
      cfg_sched_we[sender] = 1'b1;
      cfg_sched_addr = 9'(base + sched_count + $urandom_range(0, 511 - sched_count - base));
      cfg_sched_data = {32'($urandom), 32'($urandom)};
      @(negedge clk);
      cfg_sched_we[sender] = 1'b0;
    end
  endtask

  initial begin
    load_traffic = $test$plusargs("traffic") || $test$plusargs("load_traffic");
    sched_traffic = $test$plusargs("traffic") || $test$plusargs("sched_traffic");
    busy_traffic = load_traffic || sched_traffic;
    if (!$value$plusargs("vec=%s", vec_dir)) begin
      $fatal(1, "FAIL: no +vec=DIR");
    end
    for (int i = 0; i < 64; i++) begin
      clean_expected[i] = 1'bx;
    end
    $readmemh({vec_dir, "/params.hex"}, params);
    groups = int'(params[0]);
    rows = int'(params[1]);
    entries = int'(params[2]);
    max_iter = int'(params[3]);
    early_stop = int'(params[4]);
    offset = int'(params[5]);
    exp_iters = int'(params[6]);
    exp_limit = int'(params[7]);
    half = int'(params[8]);
    sender = int'(params[9]);
    base = int'(params[10]);
    sched_count = int'(params[11]);
    $readmemh({vec_dir, "/sched.hex"}, sched_words, 0, sched_count - 1);
    $readmemh({vec_dir, "/clean.hex"}, clean_expected);
    for (int d = 0; d < PARTS; d++) begin
      $readmemh({vec_dir, $sformatf("/load%0d.hex", d)}, loads[d]);
      $readmemh({vec_dir, $sformatf("/hd%0d.hex", d)}, hd_expected[d], 0, groups - 1);
    end

    for (int d = 0; d < PARTS; d++) begin
      ld_valid[d] = 1'b0;
      ld_half[d] = 1'b0;
      ld_addr[d] = 10'd0;
      ld_mask[d] = 15'd0;
      ld_llr[d] = 90'd0;
      cfg_sched_we[d] = 1'b0;
      cfg_sched_src[d] = (d == sender);
    end
    hd_rd = 1'b0;
    hd_addr = 8'd0;
    ctl_start = 1'b0;
    ctl_all_clean = 1'b0;
    ctl_hd_grant = 1'b0;
    cfg_sched_addr = 9'd0;
    cfg_sched_data = 64'd0;

    repeat (8) @(negedge clk);
    srst_n = 1'b1;
    repeat (4) @(negedge clk);

    // schedule words, one every eight cycles
    for (int w = 0; w < sched_count; w++) begin
      cfg_sched_we[sender] = 1'b1;
      cfg_sched_addr = 9'(base + w);
      cfg_sched_data = sched_words[w];
      @(negedge clk);
      cfg_sched_we[sender] = 1'b0;
      cfg_sched_data = 64'(($urandom));
      repeat (7) @(negedge clk);
    end

    $display("schedule written at cycle %0d", cycle);
    fork
      load_part(0);
      load_part(1);
      load_part(2);
      load_part(3);
      load_part(4);
      load_part(5);
    join
    $display("load sent at cycle %0d", cycle);
    repeat (4) @(negedge clk);
    for (int d = 0; d < PARTS; d++) begin
      while (!ld_idle[d]) begin
        @(negedge clk);
      end
    end

    $display("decoding starts at cycle %0d", cycle);
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    ctl_hd_grant = 1'b1;
    decoding = 1'b1;
    fork
      begin
        while (!ctl_done[0]) begin
          @(negedge clk);
        end
        decoding = 1'b0;
      end
      if (busy_traffic) begin
        fork
          load_other_half(0);
          load_other_half(1);
          load_other_half(2);
          load_other_half(3);
          load_other_half(4);
          load_other_half(5);
          sched_noise();
        join
      end
    join
    $display("done at cycle %0d: iterations %0d limit %0d", cycle, ctl_iters[0], ctl_limit[0]);
    for (int d = 0; d < PARTS; d++) begin
      if (int'(ctl_iters[d]) != exp_iters || int'(ctl_limit[d]) != exp_limit) begin
        $display("FAIL: partition %0d iterations %0d limit %0d, model %0d %0d", d, ctl_iters[d], ctl_limit[d],
                 exp_iters, exp_limit);
        errors++;
      end
    end
    @(negedge clk);
    ctl_hd_grant = 1'b0;
    repeat (2) @(negedge clk);

    // hard decisions, three cycles after the read
    for (int g = 0; g < groups + 3; g++) begin
      hd_rd = g < groups;
      hd_addr = 8'(g);
      if (g >= 3) begin
        for (int d = 0; d < PARTS; d++) begin
          if (!hd_valid[d] || hd_data[d] !== hd_expected[d][g - 3]) begin
            $display("FAIL: partition %0d word %0d is %h, model %h", d, g - 3, hd_data[d], hd_expected[d][g - 3]);
            errors++;
          end
        end
      end
      @(negedge clk);
      hd_rd = 1'b0;
    end

    if (busy_traffic) begin
      $display("%0d load writes to the other half while decoding", traffic_writes);
      if (load_traffic && traffic_writes == 0) begin
        $display("FAIL: no traffic while decoding");
        errors++;
      end
    end
    if (iter_seen != exp_iters) begin
      $display("FAIL: %0d iteration ends, model %0d", iter_seen, exp_iters);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
