module bicm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [114:0] scan_in,
  output logic [114:0] scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [47:0]  in_llr,
  input  logic         in_first,
  input  logic [2:0]   in_chan,
  input  logic         in_size,
  input  logic [2:0]   in_rate,
  input  logic [1:0]   in_mod,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [2:0]   out_chan,
  output logic         out_err,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // core reset copies: bits 0 to 5 at the partitions' pins, then the top units
  localparam int REGBANK_RESET = 6;
  localparam int INPUT_RESET = 7;
  localparam int SCHED_RESET = 8;
  localparam int BCH_RESET = 9;
  localparam int OUTPUT_RESET = 10;
  localparam int SHIFT_RESET = 11;
  localparam int RELAY_RESET = 12;
  localparam int WEST_RESET = 13;
  localparam int EAST_RESET = 14;
  localparam int CENTRE_RESET = 15;
  localparam int RESET_COPIES = 16;

  logic          srst_n;
  logic [RESET_COPIES-1:0] reset_copy;
  logic          unused_scan;

  // register bank
  logic          ctrl_enable;
  logic          ctrl_early_stop;
  logic [2:0]    ctrl_offset;
  logic [47:0]   iter_limits;
  logic [5:0]    desc_index;
  logic          desc_valid;
  logic [3:0]    desc_slot;
  logic [3:0]    desc_ilv;
  logic [3:0]    slot_index;
  logic          slot_size;
  logic [7:0]    slot_groups;
  logic [6:0]    slot_rows;
  logic [3:0]    slot_t;
  logic [8:0]    slot_sched_base;
  logic [2:0]    slot_sched_part;
  logic [10:0]   slot_sched_count;
  logic [3:0]    ilv_index;
  logic [4:0]    ilv_columns;
  logic [9:0]    ilv_windows;
  logic [4:0]    ilv_substreams;
  logic          ilv_parity_il;
  logic [95:0]   ilv_twist;
  logic [95:0]   column_twist;
  logic [63:0]   ilv_demux;
  logic [5:0]    sched_we;
  logic [8:0]    sched_addr;
  logic [63:0]   sched_data;
  logic [15:0]   slot_busy;
  logic          ev_frame_in;
  logic          ev_dropped;
  logic          ev_frame_out;
  logic          ev_failed;
  logic          ev_limit;
  logic          ev_handoff;
  logic [5:0]    handoff_iters;
  logic [31:0]   handoff_cycles;
  logic          ev_decode_start;
  logic [31:0]   load_cycles;

  // input unit to frame scheduler
  logic          accept_frame;
  logic          free_half;
  logic          claim;
  logic          lookup_ok;
  logic          lookup_drop;
  logic          load_end;
  logic          event_half;
  logic [3:0]    frame_slot;
  logic [2:0]    frame_channel;
  logic          frame_long;
  logic [7:0]    frame_groups;
  logic [6:0]    frame_rows;
  logic [3:0]    frame_t;
  logic [8:0]    frame_sched_base;
  logic [2:0]    frame_sched_part;
  logic [10:0]   frame_sched_count;
  logic [5:0]    part_ld_idle;

  // partition pins
  logic [5:0]    ld_valid;
  logic [5:0]    ld_half;
  logic [59:0]   ld_addr;
  logic [89:0]   ld_mask;
  logic [539:0]  ld_llr;
  logic [5:0]    ld_ready;
  logic [5:0]    ld_idle;
  logic [5:0]    sh_out_valid;
  logic [35:0]   sh_out_group;
  logic [89:0]   sh_out_wrap;
  logic [719:0]  sh_out_data;
  logic [5:0]    sh_in_valid;
  logic [719:0]  sh_in_data;
  logic [5:0]    hd_valid;
  logic [359:0]  hd_data;
  logic [5:0]    ctl_busy;
  logic [5:0]    ctl_iter_end;
  logic [5:0]    ctl_clean;
  logic [5:0]    ctl_done;
  logic [5:0]    ctl_limit;
  logic [35:0]   ctl_iters;
  logic [5:0]    sch_out_valid;
  logic [113:0]  sch_out_entry;
  logic [5:0]    sch_in_valid;
  logic [113:0]  sch_in_entry;

  // frame scheduler outputs
  logic          cfg_half;
  logic [7:0]    cfg_groups;
  logic [6:0]    cfg_rows;
  logic [5:0]    cfg_max_iter;
  logic          cfg_early_stop;
  logic [2:0]    cfg_offset;
  logic [5:0]    cfg_sched_src;
  logic [8:0]    cfg_sched_base;
  logic [10:0]   cfg_sched_count;
  logic          ctl_start;
  logic          ctl_reply;
  logic          ctl_all_clean;
  logic          ctl_hd_grant;
  logic [2:0]    relay_source;

  // BCH decoder
  logic          bch_start;
  logic          bch_size;
  logic [7:0]    bch_groups;
  logic [3:0]    bch_t;
  logic [2:0]    bch_chan;
  logic          bch_busy;
  logic          bch_hd_rd;
  logic [7:0]    bch_hd_addr;
  logic          bch_hd_valid;
  logic [359:0]  bch_hd_data;
  logic          bch_hd_release;
  logic          bch_out_valid;
  logic          bch_out_ready;
  logic [7:0]    bch_out_data;
  logic          bch_out_first;
  logic          bch_out_last;
  logic [2:0]    bch_out_chan;
  logic          bch_out_err;
  logic          bch_last_taken;
  logic          out_last_taken;

  // broadcast to the partitions: a centre register and one per side
  logic          hd_rd_q;
  logic [7:0]    hd_addr_q;
  logic [5:0]    sched_we_q;
  logic [8:0]    sched_addr_q;
  logic [63:0]   sched_data_q;
  logic [2:0]    west_pulse;
  logic [2:0]    east_pulse;
  logic [1:0]    west_strobe;
  logic [1:0]    east_strobe;
  logic [5:0]    west_select;
  logic [5:0]    east_select;
  logic [126:0]  west_word;
  logic [126:0]  east_word;
  logic [126:0]  centre_word;
  logic [5:0]    part_we;
  logic [5:0]    part_src;
  logic [5:0]    part_start;
  logic [5:0]    part_reply;
  logic [5:0]    part_all_clean;
  logic [5:0]    part_grant;
  logic [5:0]    part_hd_rd;
  logic           west_half;
  logic [7:0]     west_groups;
  logic [6:0]     west_rows;
  logic [5:0]     west_max_iter;
  logic           west_early_stop;
  logic [2:0]     west_offset;
  logic [8:0]     west_sched_base;
  logic [10:0]    west_sched_count;
  logic [7:0]     west_hd_addr;
  logic [8:0]     west_sched_addr;
  logic [63:0]    west_sched_data;
  logic           east_half;
  logic [7:0]     east_groups;
  logic [6:0]     east_rows;
  logic [5:0]     east_max_iter;
  logic           east_early_stop;
  logic [2:0]     east_offset;
  logic [8:0]     east_sched_base;
  logic [10:0]    east_sched_count;
  logic [7:0]     east_hd_addr;
  logic [8:0]     east_sched_addr;
  logic [63:0]    east_sched_data;

  reset_sync u_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .srst_n (srst_n)
  );

  // Every consumer takes its own copy of the synchronized reset, placed by it,
  // so that no one register drives the whole band. The copies load from the
  // second stage, because copies of the first stage could settle a cycle
  // apart after a release near the clock edge. keep stops synthesis from
  // merging them.
  for (genvar c = 0; c < RESET_COPIES; c++) begin : g_reset_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy[c] <= srst_n;
    end
  end

  bicm_regbank u_regbank (
    .clk              (clk),
    .srst_n           (reset_copy[REGBANK_RESET]),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .ctrl_enable      (ctrl_enable),
    .ctrl_early_stop  (ctrl_early_stop),
    .ctrl_offset      (ctrl_offset),
    .iter_limits      (iter_limits),
    .desc_index       (desc_index),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .desc_ilv         (desc_ilv),
    .slot_index       (slot_index),
    .slot_size        (slot_size),
    .slot_groups      (slot_groups),
    .slot_rows        (slot_rows),
    .slot_t           (slot_t),
    .slot_sched_base  (slot_sched_base),
    .slot_sched_part  (slot_sched_part),
    .slot_sched_count (slot_sched_count),
    .ilv_index        (ilv_index),
    .ilv_columns      (ilv_columns),
    .ilv_windows      (ilv_windows),
    .ilv_substreams   (ilv_substreams),
    .ilv_parity_il    (ilv_parity_il),
    .ilv_twist        (ilv_twist),
    .ilv_demux        (ilv_demux),
    .sched_we         (sched_we),
    .sched_addr       (sched_addr),
    .sched_data       (sched_data),
    .slot_busy        (slot_busy),
    .ev_frame_in      (ev_frame_in),
    .ev_dropped       (ev_dropped),
    .ev_frame_out     (ev_frame_out),
    .ev_failed        (ev_failed),
    .ev_limit         (ev_limit),
    .ev_handoff       (ev_handoff),
    .handoff_iters    (handoff_iters),
    .handoff_cycles   (handoff_cycles),
    .ev_decode_start  (ev_decode_start),
    .load_cycles      (load_cycles)
  );

  assign column_twist = ilv_twist;

  in_unit u_input (
    .clk               (clk),
    .srst_n            (reset_copy[INPUT_RESET]),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_llr            (in_llr),
    .in_first          (in_first),
    .in_chan           (in_chan),
    .in_size           (in_size),
    .in_rate           (in_rate),
    .in_mod            (in_mod),
    .desc_index        (desc_index),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc_ilv          (desc_ilv),
    .slot_index        (slot_index),
    .slot_size         (slot_size),
    .slot_groups       (slot_groups),
    .slot_rows         (slot_rows),
    .slot_t            (slot_t),
    .slot_sched_base   (slot_sched_base),
    .slot_sched_part   (slot_sched_part),
    .slot_sched_count  (slot_sched_count),
    .ilv_index         (ilv_index),
    .ilv_columns       (ilv_columns),
    .ilv_windows       (ilv_windows),
    .ilv_substreams    (ilv_substreams),
    .ilv_parity_il     (ilv_parity_il),
    .ilv_twist         (column_twist),
    .ilv_demux         (ilv_demux),
    .accept_frame      (accept_frame),
    .free_half         (free_half),
    .claim             (claim),
    .lookup_ok         (lookup_ok),
    .lookup_drop       (lookup_drop),
    .load_end          (load_end),
    .event_half        (event_half),
    .frame_slot        (frame_slot),
    .frame_channel     (frame_channel),
    .frame_long        (frame_long),
    .frame_groups      (frame_groups),
    .frame_rows        (frame_rows),
    .frame_t           (frame_t),
    .frame_sched_base  (frame_sched_base),
    .frame_sched_part  (frame_sched_part),
    .frame_sched_count (frame_sched_count),
    .ld_valid          (ld_valid),
    .ld_half           (ld_half),
    .ld_addr           (ld_addr),
    .ld_mask           (ld_mask),
    .ld_llr            (ld_llr),
    .ld_ready          (ld_ready),
    .ld_idle           (ld_idle),
    .part_ld_idle      (part_ld_idle)
  );

  frame_sched u_sched (
    .clk               (clk),
    .srst_n            (reset_copy[SCHED_RESET]),
    .claim             (claim),
    .accept_frame      (accept_frame),
    .free_half         (free_half),
    .lookup_ok         (lookup_ok),
    .lookup_drop       (lookup_drop),
    .load_end          (load_end),
    .event_half        (event_half),
    .frame_slot        (frame_slot),
    .frame_channel     (frame_channel),
    .frame_long        (frame_long),
    .frame_groups      (frame_groups),
    .frame_rows        (frame_rows),
    .frame_t           (frame_t),
    .frame_sched_base  (frame_sched_base),
    .frame_sched_part  (frame_sched_part),
    .frame_sched_count (frame_sched_count),
    .ctrl_enable       (ctrl_enable),
    .ctrl_early_stop   (ctrl_early_stop),
    .ctrl_offset       (ctrl_offset),
    .iter_limits       (iter_limits),
    .part_ld_idle      (part_ld_idle),
    .part_busy         (ctl_busy),
    .part_iter_end     (ctl_iter_end),
    .part_clean        (ctl_clean),
    .part_done         (ctl_done),
    .part_limit        (ctl_limit),
    .part_iters        (ctl_iters),
    .cfg_half          (cfg_half),
    .cfg_groups        (cfg_groups),
    .cfg_rows          (cfg_rows),
    .cfg_max_iter      (cfg_max_iter),
    .cfg_early_stop    (cfg_early_stop),
    .cfg_offset        (cfg_offset),
    .cfg_sched_src     (cfg_sched_src),
    .cfg_sched_base    (cfg_sched_base),
    .cfg_sched_count   (cfg_sched_count),
    .ctl_start         (ctl_start),
    .ctl_reply         (ctl_reply),
    .ctl_all_clean     (ctl_all_clean),
    .ctl_hd_grant      (ctl_hd_grant),
    .relay_source      (relay_source),
    .bch_start         (bch_start),
    .bch_size          (bch_size),
    .bch_groups        (bch_groups),
    .bch_t             (bch_t),
    .bch_chan          (bch_chan),
    .bch_busy          (bch_busy),
    .bch_hd_release    (bch_hd_release),
    .bch_last_taken    (bch_last_taken),
    .out_last_taken    (out_last_taken),
    .out_last_err      (out_err),
    .slot_busy         (slot_busy),
    .ev_frame_in       (ev_frame_in),
    .ev_dropped        (ev_dropped),
    .ev_frame_out      (ev_frame_out),
    .ev_failed         (ev_failed),
    .ev_limit          (ev_limit),
    .ev_handoff        (ev_handoff),
    .handoff_iters     (handoff_iters),
    .handoff_cycles    (handoff_cycles),
    .ev_decode_start   (ev_decode_start),
    .load_cycles       (load_cycles)
  );

  bch_decoder u_bch (
    .clk          (clk),
    .srst_n       (reset_copy[BCH_RESET]),
    .start        (bch_start),
    .size         (bch_size),
    .groups       (bch_groups),
    .t            (bch_t),
    .chan         (bch_chan),
    .busy         (bch_busy),
    .hd_rd        (bch_hd_rd),
    .hd_addr      (bch_hd_addr),
    .hd_valid     (bch_hd_valid),
    .hd_data      (bch_hd_data),
    .hd_release   (bch_hd_release),
    .out_valid    (bch_out_valid),
    .out_ready    (bch_out_ready),
    .out_data     (bch_out_data),
    .out_first    (bch_out_first),
    .out_last     (bch_out_last),
    .out_chan     (bch_out_chan),
    .out_err      (bch_out_err),
    .frame_out    (),
    .frame_failed ()
  );

  out_port u_out (
    .clk            (clk),
    .srst_n         (reset_copy[OUTPUT_RESET]),
    .src_valid      (bch_out_valid),
    .src_ready      (bch_out_ready),
    .src_data       (bch_out_data),
    .src_first      (bch_out_first),
    .src_last       (bch_out_last),
    .src_chan       (bch_out_chan),
    .src_err        (bch_out_err),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_chan       (out_chan),
    .out_err        (out_err),
    .src_last_taken (bch_last_taken),
    .out_last_taken (out_last_taken)
  );

  shift_stage u_shift (
    .clk       (clk),
    .srst_n    (reset_copy[SHIFT_RESET]),
    .out_valid (sh_out_valid),
    .out_group (sh_out_group),
    .out_wrap  (sh_out_wrap),
    .out_data  (sh_out_data),
    .in_valid  (sh_in_valid),
    .in_data   (sh_in_data)
  );

  sched_relay u_relay (
    .clk        (clk),
    .srst_n     (reset_copy[RELAY_RESET]),
    .source     (relay_source),
    .out_valid  (sch_out_valid),
    .out_entry  (sch_out_entry),
    .valid_copy (sch_in_valid),
    .entry_copy (sch_in_entry)
  );

  // assertion-only flag, set by the first cycle of reset, because a reset
  // copy can start high before reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_copy[CENTRE_RESET]) begin
      reset_seen <= 1'b1;
    end
  end

  // hard decisions back to the BCH decoder, valid with partition 0
  always_ff @(posedge clk) begin
    if (!reset_copy[CENTRE_RESET]) begin
      bch_hd_valid <= 1'b0;
    end else begin
      bch_hd_valid <= hd_valid[0];
      assert (!reset_seen || (hd_valid == 6'd0) || (hd_valid == 6'h3f));
    end
  end

  always_ff @(posedge clk) begin
    bch_hd_data <= hd_data;
  end

  // centre registers for the hard-decision reads and schedule writes
  always_ff @(posedge clk) begin
    if (!reset_copy[CENTRE_RESET]) begin
      hd_rd_q <= 1'b0;
    end else begin
      hd_rd_q <= bch_hd_rd;
    end
  end

  // A schedule write is reported done on the edge that loads sched_we, so no
  // stage from here to the memory takes the core reset: a reset after the
  // report must not cut the write off. The stages flush to 0 within a reset
  // because reg_file clears sched_we.
  always_ff @(posedge clk) begin
    hd_addr_q <= bch_hd_addr;
    sched_we_q <= sched_we;
    sched_addr_q <= sched_addr;
    sched_data_q <= sched_data;
  end

  // side registers: one bank under u_part0 to u_part2, one under u_part3
  // to u_part5, so that no leg from the centre crosses the whole band
  assign centre_word = {cfg_half, cfg_groups, cfg_rows, cfg_max_iter, cfg_early_stop, cfg_offset,
                        cfg_sched_base, cfg_sched_count, hd_addr_q, sched_addr_q, sched_data_q};

  port_stage #(.WIDTH(3)) u_west_pulse (
    .clk    (clk),
    .srst_n (reset_copy[WEST_RESET]),
    .d      ({ctl_start, ctl_reply, hd_rd_q}),
    .q      (west_pulse)
  );

  port_stage #(.WIDTH(3)) u_east_pulse (
    .clk    (clk),
    .srst_n (reset_copy[EAST_RESET]),
    .d      ({ctl_start, ctl_reply, hd_rd_q}),
    .q      (east_pulse)
  );

  port_stage #(.WIDTH(2)) u_west_strobe (
    .clk    (clk),
    .srst_n (reset_copy[WEST_RESET]),
    .d      ({ctl_all_clean, ctl_hd_grant}),
    .q      (west_strobe)
  );

  port_stage #(.WIDTH(2)) u_east_strobe (
    .clk    (clk),
    .srst_n (reset_copy[EAST_RESET]),
    .d      ({ctl_all_clean, ctl_hd_grant}),
    .q      (east_strobe)
  );

  // no reset, as for sched_we_q; a partition takes the source bits only with ctl_start
  port_stage #(.WIDTH(6), .CLEAR(1'b0)) u_west_select (
    .clk    (clk),
    .srst_n (reset_copy[WEST_RESET]),
    .d      ({sched_we_q[2:0], cfg_sched_src[2:0]}),
    .q      (west_select)
  );

  port_stage #(.WIDTH(6), .CLEAR(1'b0)) u_east_select (
    .clk    (clk),
    .srst_n (reset_copy[EAST_RESET]),
    .d      ({sched_we_q[5:3], cfg_sched_src[5:3]}),
    .q      (east_select)
  );

  port_stage #(.WIDTH(127), .CLEAR(1'b0)) u_west_word (
    .clk    (clk),
    .srst_n (reset_copy[WEST_RESET]),
    .d      (centre_word),
    .q      (west_word)
  );

  port_stage #(.WIDTH(127), .CLEAR(1'b0)) u_east_word (
    .clk    (clk),
    .srst_n (reset_copy[EAST_RESET]),
    .d      (centre_word),
    .q      (east_word)
  );

  assign part_start = {{3{east_pulse[2]}}, {3{west_pulse[2]}}};
  assign part_reply = {{3{east_pulse[1]}}, {3{west_pulse[1]}}};
  assign part_hd_rd = {{3{east_pulse[0]}}, {3{west_pulse[0]}}};
  assign part_all_clean = {{3{east_strobe[1]}}, {3{west_strobe[1]}}};
  assign part_grant = {{3{east_strobe[0]}}, {3{west_strobe[0]}}};
  assign part_we = {east_select[5:3], west_select[5:3]};
  assign part_src = {east_select[2:0], west_select[2:0]};
  assign {west_half, west_groups, west_rows, west_max_iter, west_early_stop, west_offset, west_sched_base,
          west_sched_count, west_hd_addr, west_sched_addr, west_sched_data} = west_word;
  assign {east_half, east_groups, east_rows, east_max_iter, east_early_stop, east_offset, east_sched_base,
          east_sched_count, east_hd_addr, east_sched_addr, east_sched_data} = east_word;

  // partitions
  ldpc_part u_part0 (
    .clk             (clk),
    .srst_n          (reset_copy[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0]),
    .ld_valid        (ld_valid[0]),
    .ld_half         (ld_half[0]),
    .ld_addr         (ld_addr[9:0]),
    .ld_mask         (ld_mask[14:0]),
    .ld_llr          (ld_llr[89:0]),
    .ld_ready        (ld_ready[0]),
    .ld_idle         (ld_idle[0]),
    .sh_out_valid    (sh_out_valid[0]),
    .sh_out_group    (sh_out_group[5:0]),
    .sh_out_wrap     (sh_out_wrap[14:0]),
    .sh_out_data     (sh_out_data[119:0]),
    .sh_in_valid     (sh_in_valid[0]),
    .sh_in_data      (sh_in_data[119:0]),
    .hd_rd           (part_hd_rd[0]),
    .hd_addr         (west_hd_addr),
    .hd_valid        (hd_valid[0]),
    .hd_data         (hd_data[59:0]),
    .cfg_sched_we    (part_we[0]),
    .cfg_sched_addr  (west_sched_addr),
    .cfg_sched_data  (west_sched_data),
    .cfg_half        (west_half),
    .cfg_groups      (west_groups),
    .cfg_rows        (west_rows),
    .cfg_max_iter    (west_max_iter),
    .cfg_early_stop  (west_early_stop),
    .cfg_offset      (west_offset),
    .cfg_lane0       (1'b1),
    .cfg_sched_src   (part_src[0]),
    .cfg_sched_base  (west_sched_base),
    .cfg_sched_count (west_sched_count),
    .ctl_start       (part_start[0]),
    .ctl_busy        (ctl_busy[0]),
    .ctl_iter_end    (ctl_iter_end[0]),
    .ctl_clean       (ctl_clean[0]),
    .ctl_reply       (part_reply[0]),
    .ctl_all_clean   (part_all_clean[0]),
    .ctl_hd_grant    (part_grant[0]),
    .ctl_done        (ctl_done[0]),
    .ctl_limit       (ctl_limit[0]),
    .ctl_iters       (ctl_iters[5:0]),
    .sch_out_valid   (sch_out_valid[0]),
    .sch_out_entry   (sch_out_entry[18:0]),
    .sch_in_valid    (sch_in_valid[0]),
    .sch_in_entry    (sch_in_entry[18:0])
  );

  ldpc_part u_part1 (
    .clk             (clk),
    .srst_n          (reset_copy[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16]),
    .ld_valid        (ld_valid[1]),
    .ld_half         (ld_half[1]),
    .ld_addr         (ld_addr[19:10]),
    .ld_mask         (ld_mask[29:15]),
    .ld_llr          (ld_llr[179:90]),
    .ld_ready        (ld_ready[1]),
    .ld_idle         (ld_idle[1]),
    .sh_out_valid    (sh_out_valid[1]),
    .sh_out_group    (sh_out_group[11:6]),
    .sh_out_wrap     (sh_out_wrap[29:15]),
    .sh_out_data     (sh_out_data[239:120]),
    .sh_in_valid     (sh_in_valid[1]),
    .sh_in_data      (sh_in_data[239:120]),
    .hd_rd           (part_hd_rd[1]),
    .hd_addr         (west_hd_addr),
    .hd_valid        (hd_valid[1]),
    .hd_data         (hd_data[119:60]),
    .cfg_sched_we    (part_we[1]),
    .cfg_sched_addr  (west_sched_addr),
    .cfg_sched_data  (west_sched_data),
    .cfg_half        (west_half),
    .cfg_groups      (west_groups),
    .cfg_rows        (west_rows),
    .cfg_max_iter    (west_max_iter),
    .cfg_early_stop  (west_early_stop),
    .cfg_offset      (west_offset),
    .cfg_lane0       (1'b0),
    .cfg_sched_src   (part_src[1]),
    .cfg_sched_base  (west_sched_base),
    .cfg_sched_count (west_sched_count),
    .ctl_start       (part_start[1]),
    .ctl_busy        (ctl_busy[1]),
    .ctl_iter_end    (ctl_iter_end[1]),
    .ctl_clean       (ctl_clean[1]),
    .ctl_reply       (part_reply[1]),
    .ctl_all_clean   (part_all_clean[1]),
    .ctl_hd_grant    (part_grant[1]),
    .ctl_done        (ctl_done[1]),
    .ctl_limit       (ctl_limit[1]),
    .ctl_iters       (ctl_iters[11:6]),
    .sch_out_valid   (sch_out_valid[1]),
    .sch_out_entry   (sch_out_entry[37:19]),
    .sch_in_valid    (sch_in_valid[1]),
    .sch_in_entry    (sch_in_entry[37:19])
  );

  ldpc_part u_part2 (
    .clk             (clk),
    .srst_n          (reset_copy[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32]),
    .ld_valid        (ld_valid[2]),
    .ld_half         (ld_half[2]),
    .ld_addr         (ld_addr[29:20]),
    .ld_mask         (ld_mask[44:30]),
    .ld_llr          (ld_llr[269:180]),
    .ld_ready        (ld_ready[2]),
    .ld_idle         (ld_idle[2]),
    .sh_out_valid    (sh_out_valid[2]),
    .sh_out_group    (sh_out_group[17:12]),
    .sh_out_wrap     (sh_out_wrap[44:30]),
    .sh_out_data     (sh_out_data[359:240]),
    .sh_in_valid     (sh_in_valid[2]),
    .sh_in_data      (sh_in_data[359:240]),
    .hd_rd           (part_hd_rd[2]),
    .hd_addr         (west_hd_addr),
    .hd_valid        (hd_valid[2]),
    .hd_data         (hd_data[179:120]),
    .cfg_sched_we    (part_we[2]),
    .cfg_sched_addr  (west_sched_addr),
    .cfg_sched_data  (west_sched_data),
    .cfg_half        (west_half),
    .cfg_groups      (west_groups),
    .cfg_rows        (west_rows),
    .cfg_max_iter    (west_max_iter),
    .cfg_early_stop  (west_early_stop),
    .cfg_offset      (west_offset),
    .cfg_lane0       (1'b0),
    .cfg_sched_src   (part_src[2]),
    .cfg_sched_base  (west_sched_base),
    .cfg_sched_count (west_sched_count),
    .ctl_start       (part_start[2]),
    .ctl_busy        (ctl_busy[2]),
    .ctl_iter_end    (ctl_iter_end[2]),
    .ctl_clean       (ctl_clean[2]),
    .ctl_reply       (part_reply[2]),
    .ctl_all_clean   (part_all_clean[2]),
    .ctl_hd_grant    (part_grant[2]),
    .ctl_done        (ctl_done[2]),
    .ctl_limit       (ctl_limit[2]),
    .ctl_iters       (ctl_iters[17:12]),
    .sch_out_valid   (sch_out_valid[2]),
    .sch_out_entry   (sch_out_entry[56:38]),
    .sch_in_valid    (sch_in_valid[2]),
    .sch_in_entry    (sch_in_entry[56:38])
  );

  ldpc_part u_part3 (
    .clk             (clk),
    .srst_n          (reset_copy[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48]),
    .ld_valid        (ld_valid[3]),
    .ld_half         (ld_half[3]),
    .ld_addr         (ld_addr[39:30]),
    .ld_mask         (ld_mask[59:45]),
    .ld_llr          (ld_llr[359:270]),
    .ld_ready        (ld_ready[3]),
    .ld_idle         (ld_idle[3]),
    .sh_out_valid    (sh_out_valid[3]),
    .sh_out_group    (sh_out_group[23:18]),
    .sh_out_wrap     (sh_out_wrap[59:45]),
    .sh_out_data     (sh_out_data[479:360]),
    .sh_in_valid     (sh_in_valid[3]),
    .sh_in_data      (sh_in_data[479:360]),
    .hd_rd           (part_hd_rd[3]),
    .hd_addr         (east_hd_addr),
    .hd_valid        (hd_valid[3]),
    .hd_data         (hd_data[239:180]),
    .cfg_sched_we    (part_we[3]),
    .cfg_sched_addr  (east_sched_addr),
    .cfg_sched_data  (east_sched_data),
    .cfg_half        (east_half),
    .cfg_groups      (east_groups),
    .cfg_rows        (east_rows),
    .cfg_max_iter    (east_max_iter),
    .cfg_early_stop  (east_early_stop),
    .cfg_offset      (east_offset),
    .cfg_lane0       (1'b0),
    .cfg_sched_src   (part_src[3]),
    .cfg_sched_base  (east_sched_base),
    .cfg_sched_count (east_sched_count),
    .ctl_start       (part_start[3]),
    .ctl_busy        (ctl_busy[3]),
    .ctl_iter_end    (ctl_iter_end[3]),
    .ctl_clean       (ctl_clean[3]),
    .ctl_reply       (part_reply[3]),
    .ctl_all_clean   (part_all_clean[3]),
    .ctl_hd_grant    (part_grant[3]),
    .ctl_done        (ctl_done[3]),
    .ctl_limit       (ctl_limit[3]),
    .ctl_iters       (ctl_iters[23:18]),
    .sch_out_valid   (sch_out_valid[3]),
    .sch_out_entry   (sch_out_entry[75:57]),
    .sch_in_valid    (sch_in_valid[3]),
    .sch_in_entry    (sch_in_entry[75:57])
  );

  ldpc_part u_part4 (
    .clk             (clk),
    .srst_n          (reset_copy[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[79:64]),
    .scan_out        (scan_out[79:64]),
    .ld_valid        (ld_valid[4]),
    .ld_half         (ld_half[4]),
    .ld_addr         (ld_addr[49:40]),
    .ld_mask         (ld_mask[74:60]),
    .ld_llr          (ld_llr[449:360]),
    .ld_ready        (ld_ready[4]),
    .ld_idle         (ld_idle[4]),
    .sh_out_valid    (sh_out_valid[4]),
    .sh_out_group    (sh_out_group[29:24]),
    .sh_out_wrap     (sh_out_wrap[74:60]),
    .sh_out_data     (sh_out_data[599:480]),
    .sh_in_valid     (sh_in_valid[4]),
    .sh_in_data      (sh_in_data[599:480]),
    .hd_rd           (part_hd_rd[4]),
    .hd_addr         (east_hd_addr),
    .hd_valid        (hd_valid[4]),
    .hd_data         (hd_data[299:240]),
    .cfg_sched_we    (part_we[4]),
    .cfg_sched_addr  (east_sched_addr),
    .cfg_sched_data  (east_sched_data),
    .cfg_half        (east_half),
    .cfg_groups      (east_groups),
    .cfg_rows        (east_rows),
    .cfg_max_iter    (east_max_iter),
    .cfg_early_stop  (east_early_stop),
    .cfg_offset      (east_offset),
    .cfg_lane0       (1'b0),
    .cfg_sched_src   (part_src[4]),
    .cfg_sched_base  (east_sched_base),
    .cfg_sched_count (east_sched_count),
    .ctl_start       (part_start[4]),
    .ctl_busy        (ctl_busy[4]),
    .ctl_iter_end    (ctl_iter_end[4]),
    .ctl_clean       (ctl_clean[4]),
    .ctl_reply       (part_reply[4]),
    .ctl_all_clean   (part_all_clean[4]),
    .ctl_hd_grant    (part_grant[4]),
    .ctl_done        (ctl_done[4]),
    .ctl_limit       (ctl_limit[4]),
    .ctl_iters       (ctl_iters[29:24]),
    .sch_out_valid   (sch_out_valid[4]),
    .sch_out_entry   (sch_out_entry[94:76]),
    .sch_in_valid    (sch_in_valid[4]),
    .sch_in_entry    (sch_in_entry[94:76])
  );

  ldpc_part u_part5 (
    .clk             (clk),
    .srst_n          (reset_copy[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[95:80]),
    .scan_out        (scan_out[95:80]),
    .ld_valid        (ld_valid[5]),
    .ld_half         (ld_half[5]),
    .ld_addr         (ld_addr[59:50]),
    .ld_mask         (ld_mask[89:75]),
    .ld_llr          (ld_llr[539:450]),
    .ld_ready        (ld_ready[5]),
    .ld_idle         (ld_idle[5]),
    .sh_out_valid    (sh_out_valid[5]),
    .sh_out_group    (sh_out_group[35:30]),
    .sh_out_wrap     (sh_out_wrap[89:75]),
    .sh_out_data     (sh_out_data[719:600]),
    .sh_in_valid     (sh_in_valid[5]),
    .sh_in_data      (sh_in_data[719:600]),
    .hd_rd           (part_hd_rd[5]),
    .hd_addr         (east_hd_addr),
    .hd_valid        (hd_valid[5]),
    .hd_data         (hd_data[359:300]),
    .cfg_sched_we    (part_we[5]),
    .cfg_sched_addr  (east_sched_addr),
    .cfg_sched_data  (east_sched_data),
    .cfg_half        (east_half),
    .cfg_groups      (east_groups),
    .cfg_rows        (east_rows),
    .cfg_max_iter    (east_max_iter),
    .cfg_early_stop  (east_early_stop),
    .cfg_offset      (east_offset),
    .cfg_lane0       (1'b0),
    .cfg_sched_src   (part_src[5]),
    .cfg_sched_base  (east_sched_base),
    .cfg_sched_count (east_sched_count),
    .ctl_start       (part_start[5]),
    .ctl_busy        (ctl_busy[5]),
    .ctl_iter_end    (ctl_iter_end[5]),
    .ctl_clean       (ctl_clean[5]),
    .ctl_reply       (part_reply[5]),
    .ctl_all_clean   (part_all_clean[5]),
    .ctl_hd_grant    (part_grant[5]),
    .ctl_done        (ctl_done[5]),
    .ctl_limit       (ctl_limit[5]),
    .ctl_iters       (ctl_iters[35:30]),
    .sch_out_valid   (sch_out_valid[5]),
    .sch_out_entry   (sch_out_entry[113:95]),
    .sch_in_valid    (sch_in_valid[5]),
    .sch_in_entry    (sch_in_entry[113:95])
  );

  // the top's own chains are stitched by scan insertion
  assign scan_out[114:96] = 19'd0;
  assign unused_scan = ^scan_in[114:96];

endmodule
