module reg_file (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         cmd_valid,
  input  logic [9:0]   cmd_addr,
  input  logic         cmd_write,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,
  output logic         cmd_err,

  output logic         irq,
  output logic         ctrl_enable,
  output logic         ctrl_early_stop,
  output logic [2:0]   ctrl_offset,
  output logic [47:0]  iter_limits,

  input  logic [5:0]   desc_index,
  output logic         desc_valid,
  output logic [3:0]   desc_slot,
  output logic [3:0]   desc_ilv,

  input  logic [3:0]   slot_index,
  output logic         slot_size,
  output logic [7:0]   slot_groups,
  output logic [6:0]   slot_rows,
  output logic [3:0]   slot_t,
  output logic [8:0]   slot_sched_base,
  output logic [2:0]   slot_sched_part,
  output logic [10:0]  slot_sched_count,

  input  logic [3:0]   ilv_index,
  output logic [4:0]   ilv_columns,
  output logic [9:0]   ilv_windows,
  output logic [4:0]   ilv_substreams,
  output logic         ilv_parity_il,
  output logic [95:0]  ilv_twist,
  output logic [63:0]  ilv_demux,

  output logic [5:0]   sched_we,
  output logic [8:0]   sched_addr,
  output logic [63:0]  sched_data,

  input  logic [15:0]  slot_busy,
  input  logic         ev_frame_in,
  input  logic         ev_dropped,
  input  logic         ev_frame_out,
  input  logic         ev_failed,
  input  logic         ev_limit,
  input  logic         ev_handoff,
  input  logic [5:0]   handoff_iters,
  input  logic [31:0]  handoff_cycles,
  input  logic         ev_decode_start,
  input  logic [31:0]  load_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4249_4301;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SCAN,
    CHECK,
    COMMIT
  } state_t;

  state_t      state;

  // word addresses
  logic        at_ctrl;
  logic        at_status;
  logic        at_enable;
  logic        at_sched_addr;
  logic        at_sched_low;
  logic        at_sched_high;
  logic        at_limit;
  logic        at_slot;
  logic        write_now;
  logic        refused;

  assign at_ctrl = cmd_addr == 10'd1;
  assign at_status = cmd_addr == 10'd2;
  assign at_enable = cmd_addr == 10'd3;
  assign at_sched_addr = cmd_addr == 10'd4;
  assign at_sched_low = cmd_addr == 10'd5;
  assign at_sched_high = cmd_addr == 10'd6;
  assign at_limit = cmd_addr[9:3] == 7'd2;
  assign at_slot = cmd_addr[9:6] == 4'b0010 && !cmd_addr[1];

  // a code slot in flight cannot be rewritten
  assign refused = at_slot && slot_busy[cmd_addr[5:2]];
  assign write_now = state == IDLE && cmd_valid && cmd_write && !at_sched_high && !refused;

  // control
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_early_stop <= 1'b0;
      ctrl_offset <= 3'd1;
    end else if (write_now && at_ctrl) begin
      ctrl_enable <= cmd_wdata[0];
      ctrl_early_stop <= cmd_wdata[1];
      ctrl_offset <= cmd_wdata[6:4];
    end
  end

  logic [5:0] iter_limit [8];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int c = 0; c < 8; c++) begin
        iter_limit[c] <= 6'd25;
      end
    end else if (write_now && at_limit) begin
      iter_limit[cmd_addr[2:0]] <= cmd_wdata[5:0];
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      iter_limits[6 * c +: 6] = (iter_limit[c] == 6'd0) ? 6'd1 : iter_limit[c];
    end
  end

  // interrupts
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] status_event;

  // IRQ_STATUS bit 3 is reserved in this stepping. The next one adds a sticky
  // limit bit from spare cells by a metal-only change, so its set term, its
  // clear strobe and its read entry are kept as named nets.
  (* keep *) logic       limit_event;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [3:0] status_w1c;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic       limit_status;

  assign limit_event = ev_limit;
  assign status_w1c = (write_now && at_status) ? cmd_wdata[3:0] : 4'd0;
  assign limit_status = 1'b0;
  assign status_event = {ev_failed, ev_dropped, ev_frame_out};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= status_event | (irq_status & ~status_w1c[2:0]);
      if (write_now && at_enable) begin
        irq_enable <= cmd_wdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // counters and measurements
  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] frames_dropped;
  logic [31:0] frames_failed;
  logic [31:0] frames_limit;
  logic [31:0] since_handoff;
  logic [5:0]  iterations;
  logic [31:0] frame_cycles;
  logic [31:0] frame_interval;
  logic [31:0] load_time;
  logic        handoff_seen;

  reg_counter u_frames_in (
    .clk     (clk),
    .srst_n  (srst_n),
    .restart (1'b0),
    .count   (ev_frame_in),
    .value   (frames_in)
  );

  reg_counter u_frames_out (
    .clk     (clk),
    .srst_n  (srst_n),
    .restart (1'b0),
    .count   (ev_frame_out),
    .value   (frames_out)
  );

  reg_counter u_frames_dropped (
    .clk     (clk),
    .srst_n  (srst_n),
    .restart (1'b0),
    .count   (ev_dropped),
    .value   (frames_dropped)
  );

  reg_counter u_frames_failed (
    .clk     (clk),
    .srst_n  (srst_n),
    .restart (1'b0),
    .count   (ev_failed),
    .value   (frames_failed)
  );

  reg_counter u_frames_limit (
    .clk     (clk),
    .srst_n  (srst_n),
    .restart (1'b0),
    .count   (limit_event),
    .value   (frames_limit)
  );

  // cycles since the last hand-off, the same as the difference of two
  // readings of a free-running count but without a 32-bit subtractor
  // count is srst_n, high whenever the counter counts: a constant 1 there
  // reached the enable of the first segment's clock gate, which then passed
  // no clock edge in timing, so the flow left that segment untimed
  reg_counter u_since_handoff (
    .clk     (clk),
    .srst_n  (srst_n),
    .restart (ev_handoff),
    .count   (srst_n),
    .value   (since_handoff)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      iterations <= '0;
      frame_cycles <= '0;
      frame_interval <= '0;
      load_time <= '0;
      handoff_seen <= 1'b0;
    end else begin
      if (ev_handoff) begin
        iterations <= handoff_iters;
        frame_cycles <= handoff_cycles;
        handoff_seen <= 1'b1;
        if (handoff_seen) begin
          frame_interval <= since_handoff;
        end
      end
      if (ev_decode_start) begin
        load_time <= load_cycles;
      end
    end
  end

  // schedule window
  logic [8:0]  sched_word;
  logic [2:0]  sched_part;
  logic [31:0] sched_low;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sched_word <= '0;
      sched_part <= '0;
      sched_low <= '0;
      sched_we <= '0;
    end else begin
      sched_we <= '0;
      if (write_now && at_sched_addr) begin
        sched_word <= cmd_wdata[8:0];
        sched_part <= cmd_wdata[14:12];
      end
      if (write_now && at_sched_low) begin
        sched_low <= cmd_wdata;
      end
      if (state == COMMIT && !cmd_err) begin
        sched_word <= sched_word + 9'd1;
        if (sched_part < 3'd6) begin
          sched_we[sched_part] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMMIT) begin
      sched_addr <= sched_word;
      sched_data <= {cmd_wdata, sched_low};
    end
  end

  // the busy-slot check of a schedule word visits one code slot a cycle
  logic [3:0]  scan_slot;
  logic        probe_valid;
  logic        probe_busy;
  logic [2:0]  probe_part;
  logic [8:0]  probe_first;
  logic [10:0] probe_entries;
  logic [8:0]  probe_offset;
  logic        probe_hit;
  logic        conflict;
  logic [31:0] slot_shape_word;
  logic [31:0] slot_sched_word;

  assign probe_offset = sched_word - probe_first;
  assign probe_hit = probe_valid && probe_busy && probe_part == sched_part
                     && {probe_offset, 1'b0} + {2'b00, probe_offset} < probe_entries;

  always_ff @(posedge clk) begin
    probe_busy <= slot_busy[scan_slot];
    probe_first <= slot_sched_word[8:0];
    probe_part <= slot_sched_word[14:12];
    probe_entries <= slot_sched_word[26:16];
  end

  // command sequence
  logic [31:0] read_data;
  logic [31:0] simple_data;
  logic [31:0] lookup_data;
  logic [31:0] desc_word;
  logic [31:0] ilv_word;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= state == SCAN;
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            if (!cmd_write) begin
              state <= READ;
            end else if (at_sched_high) begin
              state <= SCAN;
            end
          end
        end
        READ: begin
          state <= IDLE;
        end
        SCAN: begin
          if (scan_slot == 4'd15) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= COMMIT;
        end
        COMMIT: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      scan_slot <= '0;
      conflict <= 1'b0;
    end else begin
      if (state == SCAN) begin
        scan_slot <= scan_slot + 4'd1;
      end
      conflict <= conflict || probe_hit;
    end
  end

  always_comb begin
    cmd_done = 1'b0;
    cmd_err = 1'b0;
    case (state)
      IDLE: begin
        cmd_done = cmd_valid && cmd_write && !at_sched_high;
        cmd_err = refused;
      end
      READ: begin
        cmd_done = 1'b1;
      end
      COMMIT: begin
        cmd_done = 1'b1;
        cmd_err = conflict;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (cmd_addr[4:0])
      5'd0: simple_data = ID_VALUE;
      5'd1: simple_data = {25'd0, ctrl_offset, 2'd0, ctrl_early_stop, ctrl_enable};
      5'd2: simple_data = {28'd0, limit_status, irq_status};
      5'd3: simple_data = {29'd0, irq_enable};
      5'd4: simple_data = {17'd0, sched_part, 3'd0, sched_word};
      5'd7: simple_data = {16'd0, slot_busy};
      5'd8: simple_data = frames_in;
      5'd9: simple_data = frames_out;
      5'd10: simple_data = frames_dropped;
      5'd11: simple_data = frames_failed;
      5'd12: simple_data = frames_limit;
      5'd13: simple_data = {26'd0, iterations};
      5'd14: simple_data = frame_cycles;
      5'd15: simple_data = frame_interval;
      5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23: simple_data = {26'd0, iter_limit[cmd_addr[2:0]]};
      5'd24: simple_data = load_time;
      default: simple_data = '0;
    endcase
  end

  always_comb begin
    if (cmd_addr[9:5] == 5'd0) begin
      lookup_data = simple_data;
    end else if (cmd_addr[9:6] == 4'b0001) begin
      lookup_data = desc_word;
    end else if (at_slot) begin
      lookup_data = cmd_addr[0] ? slot_sched_word : slot_shape_word;
    end else if (cmd_addr[9:7] == 3'b010) begin
      lookup_data = ilv_word;
    end else begin
      lookup_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid) begin
      read_data <= lookup_data;
    end
  end

  assign cmd_rdata = read_data;

  reg_tables u_tables (
    .clk              (clk),
    .srst_n           (srst_n),
    .write            (write_now),
    .addr             (cmd_addr),
    .wdata            (cmd_wdata),
    .desc_select      (cmd_addr[5:0]),
    .desc_word        (desc_word),
    .slot_select      ((state == SCAN) ? scan_slot : cmd_addr[5:2]),
    .slot_shape_word  (slot_shape_word),
    .slot_sched_word  (slot_sched_word),
    .ilv_select       (cmd_addr[6:3]),
    .ilv_word_select  (cmd_addr[2:0]),
    .ilv_word         (ilv_word),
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
    .ilv_demux        (ilv_demux)
  );

endmodule
