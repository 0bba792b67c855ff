`timescale 1ps / 1fs

module tb_core_reset;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b0;
  logic         srst_n;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic         ctrl_enable;
  logic         ctrl_early_stop;
  logic [2:0]   ctrl_offset;
  logic [47:0]  iter_limits;
  logic [5:0]   desc_index = '0;
  logic         desc_valid;
  logic [3:0]   desc_slot;
  logic [3:0]   desc_ilv;
  logic [3:0]   slot_index = '0;
  logic         slot_size;
  logic [7:0]   slot_groups;
  logic [6:0]   slot_rows;
  logic [3:0]   slot_t;
  logic [8:0]   slot_sched_base;
  logic [2:0]   slot_sched_part;
  logic [10:0]  slot_sched_count;
  logic [3:0]   ilv_index = '0;
  logic [4:0]   ilv_columns;
  logic [9:0]   ilv_windows;
  logic [4:0]   ilv_substreams;
  logic         ilv_parity_il;
  logic [95:0]  ilv_twist;
  logic [63:0]  ilv_demux;
  logic [5:0]   sched_we;
  logic [8:0]   sched_addr;
  logic [63:0]  sched_data;
  logic [15:0]  slot_busy = '0;
  logic         ev_frame_in = 1'b0;
  logic         ev_dropped = 1'b0;
  logic         ev_frame_out = 1'b0;
  logic         ev_failed = 1'b0;
  logic         ev_limit = 1'b0;
  logic         ev_handoff = 1'b0;
  logic [5:0]   handoff_iters = '0;
  logic [31:0]  handoff_cycles = '0;
  logic         ev_decode_start = 1'b0;
  logic [31:0]  load_cycles = '0;

  localparam real CLK_PERIOD = 888.889;

  real pclk_period = 10000.0;
  real pclk_offset = 0.0;

  // two unequal halves, so that the period is exact on the 1 fs grid
  initial begin
    forever begin
      #444.444 clk = 1'b1;
      #444.445 clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("pclk_ps=%f", pclk_period));
    void'($value$plusargs("pclk_offset_ps=%f", pclk_offset));
    #(pclk_offset);
    forever begin
      #(pclk_period / 2.0) pclk = !pclk;
    end
  end

  reset_sync u_core_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .srst_n (srst_n)
  );

  bicm_regbank dut (.*);

  bit verbose = $test$plusargs("verbose");
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30 || verbose) begin
        $display("error at %0t: %s", $time, what);
      end
    end
  endtask

  // commands issued to reg_file and completed by it, and schedule writes
  int      issued;
  int      completed;
  realtime completed_at;
  int      sched_writes;
  logic [5:0] last_we;
  logic [8:0] last_sched_addr;
  logic [63:0] last_sched_data;
  realtime srst_fall_at;
  realtime srst_rise_at;

  always @(posedge clk) begin
    if (dut.cmd_valid) begin
      issued++;
    end
    if (srst_n && dut.cmd_done) begin
      completed++;
      completed_at = $realtime;
    end
    if (sched_we != 6'd0) begin
      sched_writes++;
      last_we = sched_we;
      last_sched_addr = sched_addr;
      last_sched_data = sched_data;
    end
  end

  always @(negedge srst_n) begin
    srst_fall_at = $realtime;
  end

  always @(posedge srst_n) begin
    srst_rise_at = $realtime;
  end

  // called just after a rising pclk edge. outputs are sampled 1 ps after each
  // edge, and the access ends at the edge after apb_pready is seen.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err, output realtime setup_at,
                        output realtime end_at);
    int cycles;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    setup_at = $realtime;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 2;
    while (!apb_pready && cycles < 64) begin
      @(posedge pclk);
      #1;
      cycles++;
    end
    check(apb_pready, $sformatf("access to %03x lasts 64 pclk cycles", addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    end_at = $realtime;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic plain(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                       output logic [31:0] rdata, input string what);
    logic err;
    realtime setup_at;
    realtime end_at;
    @(posedge pclk);
    #1;
    access(write, addr, wdata, rdata, err, setup_at, end_at);
    check(err === 1'b0, $sformatf("%s: %s %03x ends with pslverr", what, write ? "write" : "read", addr));
  endtask

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SCHED_ADDR = 12'h010;
  localparam logic [11:0] SCHED_DATA_LO = 12'h014;
  localparam logic [11:0] SCHED_DATA_HI = 12'h018;
  localparam logic [11:0] ILV3_DEMUX1 = 12'h478;

  typedef enum {CTRL_WRITE, TABLE_WRITE, SCHEDULE_WRITE, CTRL_READ} kind_t;
  typedef enum {BEFORE, IN_FLIGHT, WINDOW, AFTER} timing_t;

  int trials = 0;
  int outcome [4][2];

  // one access with a core reset of length clk cycles falling offset ps after
  // its setup phase starts
  task automatic trial(input kind_t kind, input int length, input real offset);
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        write;
    logic [31:0] rdata;
    logic [31:0] value;
    logic        err;
    realtime     setup_at;
    realtime     end_at;
    realtime     fall_at;
    int          writes;
    int          lead;
    timing_t     timing;
    bit          served_after;
    string       where;

    // register state before the access
    plain(1, CTRL, 32'h53, value, "setup");
    if (kind == TABLE_WRITE) begin
      plain(1, ILV3_DEMUX1, 32'h11111111, value, "setup");
    end
    if (kind == SCHEDULE_WRITE) begin
      plain(1, SCHED_ADDR, 32'h2055, value, "setup");
      plain(1, SCHED_DATA_LO, 32'hA5A5A5A5, value, "setup");
    end

    case (kind)
      CTRL_WRITE: {write, addr, wdata} = {1'b1, CTRL, 32'h73};
      TABLE_WRITE: {write, addr, wdata} = {1'b1, ILV3_DEMUX1, 32'hDEADBEEF};
      SCHEDULE_WRITE: {write, addr, wdata} = {1'b1, SCHED_DATA_HI, 32'h5A5A5A5A};
      default: {write, addr, wdata} = {1'b0, CTRL, 32'h0};
    endcase

    // the reset may fall before the setup phase, so the access waits lead cycles
    lead = 1;
    while (real'(lead) * pclk_period + offset < 2.0 * CLK_PERIOD) begin
      lead++;
    end

    @(posedge pclk);
    issued = 0;
    completed = 0;
    sched_writes = 0;
    srst_fall_at = -1.0;
    srst_rise_at = -1.0;
    fork
      begin
        repeat (lead) @(posedge pclk);
        #1;
        access(write, addr, wdata, rdata, err, setup_at, end_at);
      end
      begin
        #(real'(lead) * pclk_period + 1.0 + offset);
        rst_n = 1'b0;
        fall_at = $realtime;
        #(real'(length) * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join
    wait (srst_n);

    trials++;
    timing = end_at < fall_at ? BEFORE : setup_at < fall_at ? IN_FLIGHT
           : setup_at < srst_rise_at + 10.0 * CLK_PERIOD ? WINDOW : AFTER;
    outcome[timing][err === 1'b1]++;
    served_after = timing >= WINDOW && err === 1'b0;
    writes = sched_writes;
    where = $sformatf("%s, reset of %0d at %0.0f ps", kind.name(), length, offset);

    // the promise of the interface chapter
    check(err !== 1'bx, {where, ": no response"});
    check(issued <= 1 && completed <= 1,
          $sformatf("%s: %0d commands issued, %0d completed", where, issued, completed));
    check(completed == (err ? 0 : 1),
          $sformatf("%s: pslverr %b with %0d commands completed", where, err, completed));
    check(timing != BEFORE || !err, {where, ": access before the reset refused"});
    if (timing == IN_FLIGHT && !err) begin
      check(completed_at <= srst_fall_at, {where, ": completed without error after the reset began"});
    end
    if (served_after) begin
      check(completed_at > srst_rise_at, {where, ": served during the reset"});
    end
    check(timing != AFTER || !err, {where, ": refused after the refusal window"});
    if (!write) begin
      value = err ? 32'h0 : served_after ? 32'h10 : 32'h53;
      check(rdata === value, $sformatf("%s: read %08x pslverr %b, expected %08x", where, rdata, err, value));
    end else begin
      check(rdata === 32'h0, $sformatf("%s: prdata %08x in a write", where, rdata));
    end

    // the first access once the reset and the ten cycles have passed, which
    // also shows whether the access took effect after the reset
    repeat (10) @(posedge clk);
    case (kind)
      CTRL_WRITE: begin
        plain(0, CTRL, 0, value, {where, ", first access after"});
        check(value === (served_after ? 32'h73 : 32'h10), $sformatf("%s: CTRL %08x after", where, value));
      end
      TABLE_WRITE: begin
        plain(0, ILV3_DEMUX1, 0, value, {where, ", first access after"});
        check(value === (served_after ? 32'hDEADBEEF : 32'h0), $sformatf("%s: ILV entry %08x after", where, value));
      end
      SCHEDULE_WRITE: begin
        plain(0, SCHED_ADDR, 0, value, {where, ", first access after"});
        check(value === (served_after ? 32'h1 : 32'h0), $sformatf("%s: SCHED_ADDR %08x after", where, value));
        check(writes == (err ? 0 : 1), $sformatf("%s: %0d schedule writes, pslverr %b", where, writes, err));
        if (writes == 1 && served_after) begin
          check(last_we == 6'd1 && last_sched_addr == 9'd0 && last_sched_data == 64'h5A5A5A5A_00000000,
                {where, ": schedule word after the reset"});
        end else if (writes == 1) begin
          check(last_we == 6'd4 && last_sched_addr == 9'h55 && last_sched_data == 64'h5A5A5A5A_A5A5A5A5,
                {where, ": schedule word before the reset"});
        end
      end
      default: begin
        plain(0, CTRL, 0, value, {where, ", first access after"});
        check(value === 32'h10, $sformatf("%s: CTRL %08x after", where, value));
      end
    endcase
  endtask

  initial begin
    kind_t kind;
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    wait (dut.psrst_n);
    repeat (4) @(posedge pclk);
    $display("pclk %0.3f ns, offset %0.3f ns", pclk_period / 1000.0, pclk_offset / 1000.0);

    // reset falls from before the setup phase to after the access ends, at
    // four points of every clk cycle
    for (int k = 0; k < 4; k++) begin
      kind = kind_t'(k);
      for (int length = 4; length <= 16; length++) begin
        for (int start = -(length + 26); start <= 115; start++) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            trial(kind, length, (real'(start) + 0.0625 + 0.25 * real'(quarter)) * CLK_PERIOD);
          end
        end
      end
    end

    $display("%0d accesses, reset lengths 4 to 16 clk cycles", trials);
    $display("ended before the reset: %0d served, %0d refused", outcome[BEFORE][0], outcome[BEFORE][1]);
    $display("in flight at the reset: %0d served, %0d refused", outcome[IN_FLIGHT][0], outcome[IN_FLIGHT][1]);
    $display("started in the reset or the ten cycles after: %0d served, %0d refused", outcome[WINDOW][0],
             outcome[WINDOW][1]);
    $display("started after the ten cycles: %0d served, %0d refused", outcome[AFTER][0], outcome[AFTER][1]);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
