`timescale 1ns/1ps

module part_flags_tb;

  localparam int REPLY_DELAY = 3;
  localparam int MAX_WORDS = 512;

  real period_ns = 0.888889;
  logic clk = 1'b0;
  logic srst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  logic         sh_out_valid;
  logic [5:0]   sh_out_group;
  logic [14:0]  sh_out_wrap;
  logic [119:0] sh_out_data;
  logic         sh_in_valid = 1'b0;
  logic [119:0] sh_in_data = '0;
  logic         hd_valid;
  logic [59:0]  hd_data;
  logic         cfg_sched_we = 1'b0;
  logic [8:0]   cfg_sched_addr = '0;
  logic [63:0]  cfg_sched_data = '0;
  logic [7:0]   cfg_groups = '0;
  logic [6:0]   cfg_rows = '0;
  logic [5:0]   cfg_max_iter = 6'd25;
  logic         cfg_early_stop = 1'b1;
  logic [10:0]  cfg_sched_count = '0;
  logic         ctl_start = 1'b0;
  logic         ctl_busy;
  logic         ctl_iter_end;
  logic         ctl_clean;
  logic         ctl_reply = 1'b0;
  logic         ctl_all_clean = 1'b0;
  logic         ctl_hd_grant = 1'b0;
  logic         ctl_done;
  logic         ctl_limit;
  logic [5:0]   ctl_iters;
  logic         sch_out_valid;
  logic [18:0]  sch_out_entry;
  logic         sch_in_valid = 1'b0;
  logic [18:0]  sch_in_entry = '0;
  logic         ld_ready;
  logic         ld_idle;
  logic [15:0]  scan_out;

  ldpc_part dut (
    .clk             (clk),
    .srst_n          (srst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .ld_valid        (1'b0),
    .ld_half         (1'b0),
    .ld_addr         (10'd0),
    .ld_mask         (15'd0),
    .ld_llr          (90'd0),
    .ld_ready        (ld_ready),
    .ld_idle         (ld_idle),
    .sh_out_valid    (sh_out_valid),
    .sh_out_group    (sh_out_group),
    .sh_out_wrap     (sh_out_wrap),
    .sh_out_data     (sh_out_data),
    .sh_in_valid     (sh_in_valid),
    .sh_in_data      (sh_in_data),
    .hd_rd           (1'b0),
    .hd_addr         (8'd0),
    .hd_valid        (hd_valid),
    .hd_data         (hd_data),
    .cfg_sched_we    (cfg_sched_we),
    .cfg_sched_addr  (cfg_sched_addr),
    .cfg_sched_data  (cfg_sched_data),
    .cfg_half        (1'b0),
    .cfg_groups      (cfg_groups),
    .cfg_rows        (cfg_rows),
    .cfg_max_iter    (cfg_max_iter),
    .cfg_early_stop  (cfg_early_stop),
    .cfg_offset      (3'd1),
    .cfg_lane0       (1'b1),
    .cfg_sched_src   (1'b1),
    .cfg_sched_base  (9'd0),
    .cfg_sched_count (cfg_sched_count),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy),
    .ctl_iter_end    (ctl_iter_end),
    .ctl_clean       (ctl_clean),
    .ctl_reply       (ctl_reply),
    .ctl_all_clean   (ctl_all_clean),
    .ctl_hd_grant    (ctl_hd_grant),
    .ctl_done        (ctl_done),
    .ctl_limit       (ctl_limit),
    .ctl_iters       (ctl_iters),
    .sch_out_valid   (sch_out_valid),
    .sch_out_entry   (sch_out_entry),
    .sch_in_valid    (sch_in_valid),
    .sch_in_entry    (sch_in_entry)
  );

  // verdict

  int errors = 0;
  int passed = 0;
  int frames = 0;
  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #(4.0e6);
    fail("watchdog expired");
    finish_bench();
  end

  // the top's side of one partition: its own shift data back after the shifter stage's three
  // registers, the schedule relay of two registers, and the all-clean reply a few cycles after
  // each iteration end

  logic         shift_valid [2] = '{1'b0, 1'b0};
  logic [119:0] shift_data [2] = '{'0, '0};
  logic         relay_valid = 1'b0;
  logic [18:0]  relay_entry = '0;

  always @(posedge clk) begin
    shift_valid[0] <= sh_out_valid;
    shift_data[0] <= sh_out_data;
    shift_valid[1] <= shift_valid[0];
    shift_data[1] <= shift_data[0];
    sh_in_valid <= shift_valid[1];
    sh_in_data <= shift_data[1];
    relay_valid <= sch_out_valid;
    relay_entry <= sch_out_entry;
    sch_in_valid <= relay_valid;
    sch_in_entry <= relay_entry;
  end

  string flags = "C";
  int iteration = 0;
  int reply_timer = -1;
  logic [31:0] noise = 32'h1d87_2b41;

  // all_clean carries noise outside the reply cycle, because the partition must sample it only there
  always @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    ctl_reply <= 1'b0;
    ctl_all_clean <= noise[0];
    if (!srst_n) begin
      reply_timer <= -1;
    end else if (ctl_iter_end) begin
      iteration <= iteration + 1;
      reply_timer <= REPLY_DELAY;
    end else if (reply_timer > 0) begin
      reply_timer <= reply_timer - 1;
    end else if (reply_timer == 0) begin
      ctl_reply <= 1'b1;
      ctl_all_clean <= flags[(iteration - 1) % flags.len()] == "C";
      reply_timer <= -1;
    end
  end

  // frames

  int last_iters = 0;
  bit last_limit = 1'b0;

  task automatic frame(input string name, input string pattern, input int limit, input bit early,
                       input int expected_iterations, input bit expected_limit);
    int cycles;
    @(negedge clk);
    flags = pattern;
    iteration = 0;
    cfg_max_iter = 6'(limit);
    cfg_early_stop = early;
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    frames++;
    cycles = 0;
    while (!ctl_done && !finished) begin
      // the last frame's result holds until this one stops decoding
      if (iteration < expected_iterations && (int'(ctl_iters) != last_iters || ctl_limit != last_limit)) begin
        fail($sformatf("%s: iters %0d limit %0d in iteration %0d, the last frame's %0d %0d", name,
                       ctl_iters, ctl_limit, iteration, last_iters, last_limit));
        last_iters = ctl_iters;
        last_limit = ctl_limit;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 200000) begin
        fail($sformatf("%s: no ctl_done", name));
        finish_bench();
      end
    end
    if (iteration != expected_iterations || int'(ctl_iters) != expected_iterations
        || ctl_limit != expected_limit)
      fail($sformatf("%s: %0d iterations, iters %0d, limit %0d; expected %0d, limit %0d", name,
                     iteration, ctl_iters, ctl_limit, expected_iterations, expected_limit));
    else
      passed++;
    @(negedge clk);
    if (ctl_done)
      fail($sformatf("%s: ctl_done longer than one cycle", name));
    last_iters = ctl_iters;
    last_limit = ctl_limit;
    repeat (5) @(negedge clk);
  endtask

  logic [63:0] words [MAX_WORDS + 3];

  initial begin
    int count;
    string dir;
    dir = "tests/cases/b0/part_flags";
    void'($value$plusargs("case=%s", dir));
    for (int i = 0; i < MAX_WORDS + 3; i++)
      words[i] = '1;
    $readmemh({dir, "/sched.hex"}, words);
    count = 0;
    while (count < MAX_WORDS && words[count + 3] != '1)
      count++;
    if (words[0] == '1 || count == 0) begin
      fail($sformatf("no schedule in %s/sched.hex", dir));
      finish_bench();
    end
    cfg_groups = 8'(words[0]);
    cfg_rows = 7'(words[1]);
    cfg_sched_count = 11'(words[2]);

    repeat (6) @(negedge clk);
    srst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int w = 0; w < count; w++) begin
      cfg_sched_we = 1'b1;
      cfg_sched_addr = 9'(w);
      cfg_sched_data = words[w + 3];
      @(negedge clk);
      cfg_sched_we = 1'b0;
      repeat (3) @(negedge clk);
    end
    ctl_hd_grant = 1'b1;

    // the specification's flag sequences, with C an all-clean iteration and D one that is not
    frame("C C", "CC", 25, 1, 2, 0);
    frame("C C again", "CC", 25, 1, 2, 0);
    frame("D C C", "DCC", 25, 1, 3, 0);
    frame("D D D D C D C C", "DDDDCDCC", 25, 1, 8, 0);
    frame("C only in iteration 24", {{23{"D"}}, "CD"}, 25, 1, 25, 1);
    frame("C D repeated", "CD", 25, 1, 25, 0);
    frame("C C after a frame that ends all-clean", "CC", 25, 1, 2, 0);
    frame("C, limit 1", "C", 1, 1, 1, 0);
    frame("D, limit 1", "D", 1, 1, 1, 1);
    frame("C, limit 0", "C", 0, 1, 1, 0);
    frame("D, limit 0", "D", 0, 1, 1, 1);
    frame("C C, early stop cleared", "CC", 25, 0, 25, 0);
    frame("C D, early stop cleared, iteration 25 is C", "CD", 25, 0, 25, 0);
    frame("D C, early stop cleared, iteration 25 is D", "DC", 25, 0, 25, 1);
    frame("C D C C, limit 3", "CDCC", 3, 1, 3, 0);
    frame("C C D, limit 3", "CCD", 3, 1, 2, 0);

    // a reset in the middle of a frame after an all-clean iteration leaves no flag behind
    @(negedge clk);
    flags = "C";
    iteration = 0;
    cfg_max_iter = 6'd25;
    cfg_early_stop = 1'b1;
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    while (iteration < 1 || reply_timer >= 0 || ctl_reply)
      @(negedge clk);
    srst_n = 1'b0;
    repeat (4) @(negedge clk);
    srst_n = 1'b1;
    repeat (4) @(negedge clk);
    last_iters = ctl_iters;
    last_limit = ctl_limit;
    frame("C C after a reset in mid-frame", "CC", 25, 1, 2, 0);

    $display("%0d of %0d frames as expected", passed, frames);
    finish_bench();
  end

endmodule
