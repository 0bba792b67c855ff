module ldpc_part (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ld_valid,
  input  logic         ld_half,
  input  logic [9:0]   ld_addr,
  input  logic [14:0]  ld_mask,
  input  logic [89:0]  ld_llr,
  output logic         ld_ready,
  output logic         ld_idle,

  output logic         sh_out_valid,
  output logic [5:0]   sh_out_group,
  output logic [14:0]  sh_out_wrap,
  output logic [119:0] sh_out_data,
  input  logic         sh_in_valid,
  input  logic [119:0] sh_in_data,

  input  logic         hd_rd,
  input  logic [7:0]   hd_addr,
  output logic         hd_valid,
  output logic [59:0]  hd_data,

  input  logic         cfg_sched_we,
  input  logic [8:0]   cfg_sched_addr,
  input  logic [63:0]  cfg_sched_data,
  input  logic         cfg_half,
  input  logic [7:0]   cfg_groups,
  input  logic [6:0]   cfg_rows,
  input  logic [5:0]   cfg_max_iter,
  input  logic         cfg_early_stop,
  input  logic [2:0]   cfg_offset,
  input  logic         cfg_lane0,
  input  logic         cfg_sched_src,
  input  logic [8:0]   cfg_sched_base,
  input  logic [10:0]  cfg_sched_count,

  input  logic         ctl_start,
  output logic         ctl_busy,
  output logic         ctl_iter_end,
  output logic         ctl_clean,
  input  logic         ctl_reply,
  input  logic         ctl_all_clean,
  input  logic         ctl_hd_grant,
  output logic         ctl_done,
  output logic         ctl_limit,
  output logic [5:0]   ctl_iters,

  output logic         sch_out_valid,
  output logic [18:0]  sch_out_entry,
  input  logic         sch_in_valid,
  input  logic [18:0]  sch_in_entry
);

  localparam int LANES = 15;
  localparam int QD = 32;
  localparam int ED = 38;
  localparam int NSL = 3;
  localparam int NW2 = 4;
  localparam int EW = $clog2(ED);
  localparam int QW = $clog2(QD);
  localparam int SW = $clog2(NSL);
  localparam int WW = (NW2 > 1) ? $clog2(NW2) : 1;

  // the memory map holds 15 slots of 8 bits and a 7-bit rotation in a 128-bit word,
  // and the 720 words of a 64800-bit frame in the three 256-word banks of a half
  generate
    if (LANES * 8 + 7 > 127 || 64800 / 360 * 4 > 3 * 256 || 90 % LANES != 0) begin : g_map_check
      $error("LANES does not match the posterior memory map");
    end
  endgenerate

  // input registers
  logic         ld_valid_q;
  logic         ld_half_q;
  logic [9:0]   ld_addr_q;
  logic [14:0]  ld_mask_q;
  logic [89:0]  ld_llr_q;
  logic [119:0] sh_in_q;
  logic         hd_rd_q;
  logic [7:0]   hd_addr_q;
  logic         cfg_sched_we_q;
  logic [8:0]   cfg_sched_addr_q;
  logic [63:0]  cfg_sched_data_q;
  logic         cfg_half_q;
  logic [7:0]   cfg_groups_q;
  logic [6:0]   cfg_rows_q;
  logic [5:0]   cfg_max_iter_q;
  logic         cfg_early_stop_q;
  logic [2:0]   cfg_offset_q;
  logic         cfg_lane0_q;
  logic         cfg_sched_src_q;
  logic [8:0]   cfg_sched_base_q;
  logic [10:0]  cfg_sched_count_q;
  logic         ctl_start_q;
  logic         ctl_reply_q;
  logic         ctl_all_clean_q;
  logic         ctl_hd_grant_q;
  logic         sch_in_valid_q;
  logic [18:0]  sch_in_entry_q;

  // frame control
  logic         frame_run;
  logic         decode_run;
  logic         handoff_run;
  logic         iter_start;
  logic         read_enable;
  logic         flush;
  logic         handoff_start;
  logic         stream_stop;
  logic         check_failed;
  logic         hd_last;

  // edge generation
  logic [3:0]   entry_room;
  logic         gen_busy;
  logic         cand_pop;
  logic         cand_valid;
  logic         cand_handoff;
  logic [1:0]   cand_bank;
  logic [7:0]   cand_row;
  logic [6:0]   cand_sigma;
  logic         cand_w2;
  logic         cand_masked;
  logic         cand_first;
  logic         cand_last;
  logic [4:0]   cand_edge;

  // sequencer
  logic         rd_valid;
  logic [1:0]   rd_bank;
  logic [7:0]   rd_row;
  logic [6:0]   rd_sigma;
  logic [2:0]   retire_valid;
  logic [EW-1:0] retire_tag [3];
  logic         p6_edge;
  logic         p6_first;
  logic [4:0]   p6_index;
  logic         p7_edge;
  logic         p7_delta;
  logic         p7_handoff;
  logic         p7_masked;
  logic         p7_w2;
  logic         p8_edge;
  logic         p8_first;
  logic         p8_masked;
  logic [4:0]   p8_index;
  logic         capture;
  logic [QW-1:0] q_wr_ptr;
  logic [QW-1:0] q_rd_ptr;
  logic [SW-1:0] res_wr_ptr;
  logic [SW-1:0] res_rd_ptr;
  logic [WW-1:0] w2_l0_ptr;
  logic [WW-1:0] w2_w0_ptr;
  logic [WW-1:0] w2_dl_ptr;
  logic         w0_adv;
  logic         w0_direct;
  logic         w0_w2;
  logic         w0_masked;
  logic [4:0]   w0_index;
  logic         chunk_valid;
  logic         chunk_first;
  logic         wr_valid;
  logic [1:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [6:0]   wr_sigma;
  logic [EW-1:0] wr_tag;
  logic         seq_idle;
  logic         wr0_valid;

  // lanes
  logic [LANES-1:0]    parity;
  logic [16*LANES-1:0] chunk;
  logic [119:0]        post_out;
  logic [LANES-1:0]    rold_sign;
  logic [5*LANES-1:0]  rold_mag;

  // check memory
  logic         reader_ready;
  logic         check_rs_req;
  logic [7:0]   check_rs_row;
  logic         check_rh_req;
  logic [7:0]   check_rh_row;
  logic         check_wh_req;
  logic         check_wh_grant;
  logic         check_ws_req;
  logic         check_ws_grant;
  logic         check_read;
  logic         check_sign_block;
  logic         check_head_block;
  logic [7:0]   check_row;
  logic [7:0]   check_wr_row;
  logic [509:0] check_wr_data;
  logic [511:0] check_rdata;
  logic         writer_idle;

  // posterior memory
  logic [5:0]   post_ce;
  logic [5:0]   post_we;
  logic [7:0]   post_addr [6];
  logic [127:0] post_wdata [6];
  logic [127:0] post_rdata [6];
  logic [5:0]   load_free;
  logic [5:0]   load_ce;
  logic [5:0]   load_we;
  logic [7:0]   load_addr [6];
  logic [127:0] load_wdata [6];
  logic         load_read_half;
  logic [1:0]   load_read_bank;
  logic [119:0] load_rdata;

  // schedule memory
  logic [1:0]   sched_ce;
  logic [1:0]   sched_we;
  logic [7:0]   sched_addr [2];
  logic [63:0]  sched_wdata;
  logic [63:0]  sched_rdata [2];

  // hard decisions
  logic [1:0]   hd_sub;
  logic [7:0]   hd_group;
  logic [59:0]  hd_word;
  logic [59:0]  hd_next;
  logic         hd_wr;
  logic         hd_rd_d;
  logic [63:0]  hd_rdata;

  assign scan_out = 16'd0;

  // The core reset is registered at the pin like every other input: taken
  // straight from the port with the top's 60% of the period, it reached a
  // clock gate's enable in the schedule stream 32.5 ps late at SS (run 28).
  logic         srst_q;

  always_ff @(posedge clk) begin
    srst_q <= srst_n;
  end

  always_ff @(posedge clk) begin
    if (!srst_q) begin
      ld_valid_q <= 1'b0;
      hd_rd_q <= 1'b0;
      cfg_sched_we_q <= 1'b0;
      ctl_start_q <= 1'b0;
      ctl_reply_q <= 1'b0;
      ctl_hd_grant_q <= 1'b0;
      sch_in_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      hd_rd_q <= hd_rd;
      cfg_sched_we_q <= cfg_sched_we;
      ctl_start_q <= ctl_start;
      ctl_reply_q <= ctl_reply;
      ctl_hd_grant_q <= ctl_hd_grant;
      sch_in_valid_q <= sch_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      ld_half_q <= ld_half;
      ld_addr_q <= ld_addr;
      ld_mask_q <= ld_mask;
      ld_llr_q <= ld_llr;
    end
    if (sh_in_valid) begin
      sh_in_q <= sh_in_data;
    end
    if (hd_rd) begin
      hd_addr_q <= hd_addr;
    end
    if (cfg_sched_we) begin
      cfg_sched_addr_q <= cfg_sched_addr;
      cfg_sched_data_q <= cfg_sched_data;
    end
    // frame parameters hold from one start to the next
    if (ctl_start) begin
      cfg_half_q <= cfg_half;
      cfg_groups_q <= cfg_groups;
      cfg_rows_q <= cfg_rows;
      cfg_max_iter_q <= cfg_max_iter;
      cfg_early_stop_q <= cfg_early_stop;
      cfg_offset_q <= cfg_offset;
      cfg_lane0_q <= cfg_lane0;
      cfg_sched_src_q <= cfg_sched_src;
      cfg_sched_base_q <= cfg_sched_base;
      cfg_sched_count_q <= cfg_sched_count;
    end
    if (ctl_reply) begin
      ctl_all_clean_q <= ctl_all_clean;
    end
    if (sch_in_valid) begin
      sch_in_entry_q <= sch_in_entry;
    end
  end

  part_frame_ctl u_frame_ctl (
    .clk           (clk),
    .srst_n        (srst_q),
    .start         (ctl_start_q),
    .max_iter      (cfg_max_iter_q),
    .early_stop    (cfg_early_stop_q),
    .reply         (ctl_reply_q),
    .all_clean     (ctl_all_clean_q),
    .hd_grant      (ctl_hd_grant_q),
    .gen_busy      (gen_busy),
    .seq_idle      (seq_idle),
    .writer_idle   (writer_idle),
    .check_failed  (check_failed),
    .hd_last       (hd_last),
    .frame_run     (frame_run),
    .decode_run    (decode_run),
    .handoff_run   (handoff_run),
    .iter_start    (iter_start),
    .read_enable   (read_enable),
    .flush         (flush),
    .handoff_start (handoff_start),
    .stream_stop   (stream_stop),
    .busy          (ctl_busy),
    .iter_end      (ctl_iter_end),
    .clean         (ctl_clean),
    .done          (ctl_done),
    .limit         (ctl_limit),
    .iters         (ctl_iters)
  );

  assign check_failed = capture && |parity;

  // schedule stream
  part_sched_stream u_sched_stream (
    .clk        (clk),
    .srst_n     (srst_q),
    .cfg_we     (cfg_sched_we_q),
    .cfg_addr   (cfg_sched_addr_q),
    .cfg_data   (cfg_sched_data_q),
    .start      (ctl_start_q && cfg_sched_src_q),
    .stop       (stream_stop),
    .base       (cfg_sched_base_q),
    .count      (cfg_sched_count_q),
    .room       (entry_room),
    .entry_taken(sch_in_valid_q),
    .mem_ce     (sched_ce),
    .mem_we     (sched_we),
    .mem_addr   (sched_addr),
    .mem_wdata  (sched_wdata),
    .mem_rdata  (sched_rdata),
    .sch_valid  (sch_out_valid),
    .sch_entry  (sch_out_entry)
  );

  sram_256x64 u_sched0 (
    .clk   (clk),
    .ce    (sched_ce[0]),
    .we    (sched_we[0]),
    .addr  (sched_addr[0]),
    .wdata (sched_wdata),
    .rdata (sched_rdata[0])
  );

  sram_256x64 u_sched1 (
    .clk   (clk),
    .ce    (sched_ce[1]),
    .we    (sched_we[1]),
    .addr  (sched_addr[1]),
    .wdata (sched_wdata),
    .rdata (sched_rdata[1])
  );

  part_edge_gen u_edge_gen (
    .clk           (clk),
    .srst_n        (srst_q),
    .groups        (cfg_groups_q),
    .rows          (cfg_rows_q),
    .frame_run     (frame_run),
    .sched_valid   (sch_in_valid_q),
    .sched_entry   (sch_in_entry_q),
    .entry_room    (entry_room),
    .iter_start    (iter_start),
    .handoff_start (handoff_start),
    .gen_busy      (gen_busy),
    .cand_pop      (cand_pop),
    .cand_valid    (cand_valid),
    .cand_handoff  (cand_handoff),
    .cand_bank     (cand_bank),
    .cand_row      (cand_row),
    .cand_sigma    (cand_sigma),
    .cand_w2       (cand_w2),
    .cand_masked   (cand_masked),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .cand_edge     (cand_edge)
  );

  part_sequencer #(
    .QD  (QD),
    .ED  (ED),
    .NSL (NSL),
    .NW2 (NW2)
  ) u_sequencer (
    .clk          (clk),
    .srst_n       (srst_q),
    .frame_run    (frame_run),
    .decode_run   (decode_run),
    .handoff_run  (handoff_run),
    .reader_ready (reader_ready),
    .sign_block   (check_sign_block),
    .head_block   (check_head_block),
    .cand_valid   (cand_valid),
    .cand_handoff (cand_handoff),
    .cand_bank    (cand_bank),
    .cand_row     (cand_row),
    .cand_sigma   (cand_sigma),
    .cand_w2      (cand_w2),
    .cand_masked  (cand_masked),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_edge    (cand_edge),
    .cand_pop     (cand_pop),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_sigma     (rd_sigma),
    .retire_valid (retire_valid),
    .retire_tag   (retire_tag),
    .p6_edge      (p6_edge),
    .p6_first     (p6_first),
    .p6_index     (p6_index),
    .p7_edge      (p7_edge),
    .p7_delta     (p7_delta),
    .p7_handoff   (p7_handoff),
    .p7_masked    (p7_masked),
    .p7_w2        (p7_w2),
    .p8_edge      (p8_edge),
    .p8_first     (p8_first),
    .p8_masked    (p8_masked),
    .p8_index     (p8_index),
    .capture      (capture),
    .q_wr_ptr     (q_wr_ptr),
    .q_rd_ptr     (q_rd_ptr),
    .res_wr_ptr   (res_wr_ptr),
    .res_rd_ptr   (res_rd_ptr),
    .w2_l0_ptr    (w2_l0_ptr),
    .w2_w0_ptr    (w2_w0_ptr),
    .w2_dl_ptr    (w2_dl_ptr),
    .w0_adv       (w0_adv),
    .w0_direct    (w0_direct),
    .w0_w2        (w0_w2),
    .w0_masked    (w0_masked),
    .w0_index     (w0_index),
    .wr0_valid    (wr0_valid),
    .chunk_valid  (chunk_valid),
    .chunk_first  (chunk_first),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_sigma     (wr_sigma),
    .wr_tag       (wr_tag),
    .idle         (seq_idle)
  );

  // lanes; the masked edge only concerns slot 0 of the partition holding lane 0
  part_lanes #(
    .LANES (LANES),
    .QD    (QD),
    .NSL   (NSL),
    .NW2   (NW2)
  ) u_lanes (
    .clk        (clk),
    .mask_lane0 (cfg_lane0_q),
    .post_in    (sh_in_q),
    .rold_sign  (rold_sign),
    .rold_mag   (rold_mag),
    .l0_edge    (p7_edge),
    .l0_masked  (p7_masked),
    .l0_delta   (p7_delta),
    .l0_w2      (p7_w2),
    .w2_l0_ptr  (w2_l0_ptr),
    .l1_edge    (p8_edge),
    .l1_first   (p8_first),
    .l1_masked  (p8_masked),
    .l1_index   (p8_index),
    .q_wr_ptr   (q_wr_ptr),
    .capture    (capture),
    .offset     (cfg_offset_q),
    .res_wr_ptr (res_wr_ptr),
    .parity     (parity),
    .w0_adv     (w0_adv),
    .w0_direct  (w0_direct),
    .w0_w2      (w0_w2),
    .w0_masked  (w0_masked),
    .w0_index   (w0_index),
    .q_rd_ptr   (q_rd_ptr),
    .res_rd_ptr (res_rd_ptr),
    .w2_w0_ptr  (w2_w0_ptr),
    .w2_dl_ptr  (w2_dl_ptr),
    .wr0_valid  (wr0_valid),
    .chunk      (chunk),
    .post_out   (post_out)
  );

  // check messages
  part_check_read #(
    .LANES (LANES)
  ) u_check_read (
    .clk         (clk),
    .srst_n      (srst_q),
    .iter_start  (iter_start),
    .read_enable (read_enable),
    .ready       (reader_ready),
    .edge_valid  (p6_edge),
    .edge_first  (p6_first),
    .edge_index  (p6_index),
    .rold_sign   (rold_sign),
    .rold_mag    (rold_mag),
    .sign_req    (check_rs_req),
    .sign_row    (check_rs_row),
    .head_req    (check_rh_req),
    .head_row    (check_rh_row),
    .mem_data    (check_rdata[509:0])
  );

  part_check_write #(
    .LANES (LANES)
  ) u_check_write (
    .clk         (clk),
    .srst_n      (srst_q),
    .iter_start  (iter_start),
    .flush       (flush),
    .idle        (writer_idle),
    .chunk_valid (chunk_valid),
    .chunk_first (chunk_first),
    .chunk       (chunk),
    .head_req    (check_wh_req),
    .head_grant  (check_wh_grant),
    .sign_req    (check_ws_req),
    .sign_grant  (check_ws_grant),
    .mem_row     (check_wr_row),
    .mem_data    (check_wr_data),
    .sign_block  (check_sign_block),
    .head_block  (check_head_block)
  );

  // the reader's fetches cannot wait; a full row of the writer holds the write phase until written
  assign check_read = check_rs_req || check_rh_req;
  assign check_ws_grant = check_ws_req && !check_read;
  assign check_wh_grant = check_wh_req && !check_read && !check_ws_req;
  assign check_row = check_rs_req ? check_rs_row : check_rh_req ? check_rh_row : check_wr_row;

  for (genvar c = 0; c < 4; c++) begin : g_check
    logic [127:0] wdata;
    assign wdata = 128'({2'b00, check_wr_data} >> (128 * c));

    sram_256x128 u_check (
      .clk   (clk),
      .ce    (check_read || check_wh_grant || check_ws_grant),
      .we    (check_wh_grant || check_ws_grant),
      .addr  (check_row),
      .wdata (wdata),
      .rdata (check_rdata[128*c +: 128])
    );
  end

  // posterior memory
  part_post_mem #(
    .EW (EW)
  ) u_post_mem (
    .clk          (clk),
    .srst_n       (srst_q),
    .dec_active   (frame_run),
    .dec_half     (cfg_half_q),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_sigma     (rd_sigma),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_sigma     (wr_sigma),
    .wr_tag       (wr_tag),
    .wr_data      (post_out),
    .retire_valid (retire_valid),
    .retire_tag   (retire_tag),
    .load_free    (load_free),
    .load_ce      (load_ce),
    .load_we      (load_we),
    .load_addr    (load_addr),
    .load_wdata   (load_wdata),
    .load_half    (load_read_half),
    .load_bank    (load_read_bank),
    .load_rdata   (load_rdata),
    .mem_ce       (post_ce),
    .mem_we       (post_we),
    .mem_addr     (post_addr),
    .mem_wdata    (post_wdata),
    .mem_rdata    (post_rdata),
    .sh_valid     (sh_out_valid),
    .sh_group     (sh_out_group),
    .sh_wrap      (sh_out_wrap),
    .sh_data      (sh_out_data)
  );

  part_load u_load (
    .clk       (clk),
    .srst_n    (srst_q),
    .in_valid  (ld_valid_q),
    .in_half   (ld_half_q),
    .in_addr   (ld_addr_q),
    .in_mask   (ld_mask_q),
    .in_llr    (ld_llr_q),
    .ready     (ld_ready),
    .idle      (ld_idle),
    .mem_free  (load_free),
    .mem_ce    (load_ce),
    .mem_we    (load_we),
    .mem_addr  (load_addr),
    .mem_wdata (load_wdata),
    .read_half (load_read_half),
    .read_bank (load_read_bank),
    .mem_rdata (load_rdata)
  );

  sram_256x128 u_post0 (
    .clk   (clk),
    .ce    (post_ce[0]),
    .we    (post_we[0]),
    .addr  (post_addr[0]),
    .wdata (post_wdata[0]),
    .rdata (post_rdata[0])
  );

  sram_256x128 u_post1 (
    .clk   (clk),
    .ce    (post_ce[1]),
    .we    (post_we[1]),
    .addr  (post_addr[1]),
    .wdata (post_wdata[1]),
    .rdata (post_rdata[1])
  );

  sram_256x128 u_post2 (
    .clk   (clk),
    .ce    (post_ce[2]),
    .we    (post_we[2]),
    .addr  (post_addr[2]),
    .wdata (post_wdata[2]),
    .rdata (post_rdata[2])
  );

  sram_256x128 u_post3 (
    .clk   (clk),
    .ce    (post_ce[3]),
    .we    (post_we[3]),
    .addr  (post_addr[3]),
    .wdata (post_wdata[3]),
    .rdata (post_rdata[3])
  );

  sram_256x128 u_post4 (
    .clk   (clk),
    .ce    (post_ce[4]),
    .we    (post_we[4]),
    .addr  (post_addr[4]),
    .wdata (post_wdata[4]),
    .rdata (post_rdata[4])
  );

  sram_256x128 u_post5 (
    .clk   (clk),
    .ce    (post_ce[5]),
    .we    (post_we[5]),
    .addr  (post_addr[5]),
    .wdata (post_wdata[5]),
    .rdata (post_rdata[5])
  );

  // hand-off: hard decisions of sub-blocks 0 to 3 of a group form one word
  always_comb begin
    hd_next = hd_word;
    for (int k = 0; k < LANES; k++) begin
      hd_next[4*k + int'(hd_sub)] = sh_in_q[8*k + 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_q || !handoff_run) begin
      hd_sub <= 2'd0;
      hd_group <= 8'd0;
    end else begin
      if (p7_handoff) begin
        hd_sub <= hd_sub + 2'd1;
        if (hd_sub == 2'd3) begin
          hd_group <= hd_group + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p7_handoff) begin
      hd_word <= hd_next;
    end
  end

  // the fourth sub-block completes the word, which is written in the same cycle
  assign hd_wr = p7_handoff && hd_sub == 2'd3;
  assign hd_last = hd_wr && hd_group == cfg_groups_q - 8'd1;

  sram_256x64 u_hd (
    .clk   (clk),
    .ce    (hd_wr || hd_rd_q),
    .we    (hd_wr),
    .addr  (hd_wr ? hd_group : hd_addr_q),
    .wdata ({4'd0, hd_next}),
    .rdata (hd_rdata)
  );

  always_ff @(posedge clk) begin
    if (!srst_q) begin
      hd_rd_d <= 1'b0;
      hd_valid <= 1'b0;
    end else begin
      hd_rd_d <= hd_rd_q && !hd_wr;
      hd_valid <= hd_rd_d;
    end
  end

  always_ff @(posedge clk) begin
    if (hd_rd_d) begin
      hd_data <= hd_rdata[59:0];
    end
  end

endmodule
