`timescale 1ps / 1ps

module tb_bicm_regbank;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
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

  // 888 ps and 10 ns, so the phase between the clocks moves on every access
  always #444 clk = !clk;
  always #5000 pclk = !pclk;

  reset_sync u_core_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .srst_n (srst_n)
  );

  bicm_regbank dut (.*);

  int errors = 0;
  int checks = 0;
  int refused_in_sweep = 0;
  int served_in_sweep = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("error at %0t: %s", $time, what);
    end
  endtask

  // every schedule write the partitions see
  int          sched_pulses = 0;
  logic [5:0]  last_we;
  logic [8:0]  last_sched_addr;
  logic [63:0] last_sched_data;

  always @(posedge clk) begin
    if (sched_we != 6'd0) begin
      sched_pulses++;
      last_we <= sched_we;
      last_sched_addr <= sched_addr;
      last_sched_data <= sched_data;
      if ($countones(sched_we) != 1) begin
        errors++;
        $display("error at %0t: sched_we %b", $time, sched_we);
      end
    end
  end

  always @(posedge clk) begin
    if (sched_we != 6'd0) begin
      #1;
      if (sched_we != 6'd0) begin
        errors++;
        $display("error at %0t: sched_we longer than a cycle", $time);
      end
    end
  end

  // outputs are 0 while the APB reset is in effect
  int preset_edges = 0;
  always @(posedge pclk) begin
    preset_edges = presetn ? 0 : preset_edges + 1;
    #1;
    if (preset_edges >= 2 && (apb_pready || apb_pslverr || apb_prdata != 0)) begin
      errors++;
      $display("error at %0t: APB outputs not 0 during the APB reset", $time);
    end
  end

  int clk_count = 0;
  int handoff_cycle [$];
  always @(posedge clk) begin
    clk_count++;
    if (ev_handoff) begin
      handoff_cycle.push_back(clk_count);
    end
  end

  // APB master; abort ends the access early when the APB reset hits it
  bit abort_access = 0;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err, output bit completed,
                     output int cycles);
    completed = 0;
    cycles = 0;
    rdata = 'x;
    err = 1'bx;
    @(posedge pclk);
    #1;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (abort_access || !presetn) begin
        break;
      end
      if (apb_pready) begin
        completed = 1;
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      if (cycles > 200) begin
        errors++;
        $display("error at %0t: access to %03x does not end", $time, addr);
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 0);
    logic [31:0] rdata;
    logic err;
    bit done;
    int cycles;
    apb(1, addr, data, rdata, err, done, cycles);
    check(done && err === expect_err, $sformatf("write %03x: done %0d pslverr %b", addr, done, err));
    check(!done || rdata === 32'd0, $sformatf("write %03x: prdata %08x", addr, rdata));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    bit done;
    int cycles;
    apb(0, addr, 0, data, err, done, cycles);
    check(done && err === 1'b0, $sformatf("read %03x: done %0d pslverr %b", addr, done, err));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("read %03x: %08x, expected %08x", addr, data, value));
  endtask

  typedef enum {FRAME_IN, DROPPED, FRAME_OUT, FAILED, LIMIT} event_t;

  task automatic set_event(input event_t which, input logic value);
    case (which)
      FRAME_IN: ev_frame_in = value;
      DROPPED: ev_dropped = value;
      FRAME_OUT: ev_frame_out = value;
      FAILED: ev_failed = value;
      default: ev_limit = value;
    endcase
  endtask

  task automatic pulse(input event_t which, input int count = 1);
    repeat (count) begin
      @(negedge clk);
      set_event(which, 1'b1);
      @(negedge clk);
      set_event(which, 1'b0);
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    wait (srst_n);
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    wait (dut.psrst_n);
  endtask

  // register map: address, reset value, read mask (RW bits), read-only flag
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
  } reg_t;

  reg_t rw_regs [$];

  function automatic void build_map();
    rw_regs.push_back('{12'h004, 32'h10, 32'h73});
    rw_regs.push_back('{12'h00C, 32'h0, 32'h7});
    rw_regs.push_back('{12'h010, 32'h0, 32'h71FF});
    for (int c = 0; c < 8; c++) begin
      rw_regs.push_back('{12'h040 + 12'(4 * c), 32'd25, 32'h3F});
    end
    for (int d = 0; d < 64; d++) begin
      rw_regs.push_back('{12'h100 + 12'(4 * d), 32'h0, 32'h1FF});
    end
    for (int s = 0; s < 16; s++) begin
      rw_regs.push_back('{12'h200 + 12'(16 * s), 32'h0, 32'h0F7FFF01});
      rw_regs.push_back('{12'h204 + 12'(16 * s), 32'h0, 32'h07FF71FF});
    end
    for (int i = 0; i < 8; i++) begin
      rw_regs.push_back('{12'h400 + 12'(32 * i), 32'h0, 32'h9F03FF1F});
      for (int w = 1; w <= 4; w++) begin
        rw_regs.push_back('{12'h400 + 12'(32 * i + 4 * w), 32'h0, 32'h3F3F3F3F});
      end
      rw_regs.push_back('{12'h414 + 12'(32 * i), 32'h0, 32'hFFFFFFFF});
      rw_regs.push_back('{12'h418 + 12'(32 * i), 32'h0, 32'hFFFFFFFF});
    end
  endfunction

  logic [11:0] read_only [$] = '{12'h008, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
                                 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060};
  logic [11:0] unmapped [$] = '{12'h064, 12'h07C, 12'h0FC, 12'h208, 12'h20C, 12'h2FC, 12'h300, 12'h3FC,
                                12'h41C, 12'h500, 12'h514, 12'h5FC, 12'h600, 12'hFFC};

  // lookup outputs against what was written
  task automatic check_lookups(input logic [31:0] desc_words [64], input logic [31:0] shape [16],
                               input logic [31:0] sched [16], input logic [31:0] ilv [8][7]);
    for (int d = 0; d < 64; d++) begin
      desc_index = 6'(d);
      #1;
      check({desc_valid, desc_ilv, desc_slot} == desc_words[d][8:0], $sformatf("desc lookup %0d", d));
    end
    for (int s = 0; s < 16; s++) begin
      slot_index = 4'(s);
      #1;
      check(slot_size == shape[s][0] && slot_groups == shape[s][15:8] && slot_rows == shape[s][22:16]
            && slot_t == shape[s][27:24], $sformatf("slot shape lookup %0d", s));
      check(slot_sched_base == sched[s][8:0] && slot_sched_part == sched[s][14:12]
            && slot_sched_count == sched[s][26:16], $sformatf("slot schedule lookup %0d", s));
    end
    for (int i = 0; i < 8; i++) begin
      logic [95:0] twist;
      ilv_index = 4'(i);
      #1;
      for (int c = 0; c < 16; c++) begin
        twist[6 * c +: 6] = ilv[i][1 + c / 4][8 * (c % 4) +: 6];
      end
      check(ilv_columns == ilv[i][0][4:0] && ilv_windows == ilv[i][0][17:8]
            && ilv_substreams == ilv[i][0][28:24] && ilv_parity_il == ilv[i][0][31],
            $sformatf("interleaver shape lookup %0d", i));
      check(ilv_twist == twist, $sformatf("twist lookup %0d", i));
      check(ilv_demux == {ilv[i][6], ilv[i][5]}, $sformatf("demux lookup %0d", i));
    end
  endtask

  // access times, setup phase included
  task automatic report_latency();
    logic [31:0] rdata;
    logic err;
    bit done;
    int cycles;
    int longest [3];
    longest = '{0, 0, 0};
    repeat (20) begin
      apb(0, 12'h004, 0, rdata, err, done, cycles);
      longest[0] = cycles > longest[0] ? cycles : longest[0];
      apb(1, 12'h00C, 32'h0, rdata, err, done, cycles);
      longest[1] = cycles > longest[1] ? cycles : longest[1];
      apb(1, 12'h018, 32'h0, rdata, err, done, cycles);
      longest[2] = cycles > longest[2] ? cycles : longest[2];
    end
    check(longest[0] <= 8 && longest[1] <= 8 && longest[2] <= 10, "access times");
    $display("longest access: read %0d, write %0d, SCHED_DATA_HI %0d pclk cycles", longest[0], longest[1],
             longest[2]);
  endtask

  task automatic test_map();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] desc_words [64];
    logic [31:0] shape [16];
    logic [31:0] sched [16];
    logic [31:0] ilv [8][7];
    $display("register map");
    expect_reg(12'h000, 32'h42494301);
    foreach (rw_regs[k]) begin
      expect_reg(rw_regs[k].addr, rw_regs[k].reset);
    end
    foreach (read_only[k]) begin
      expect_reg(read_only[k], 32'h0);
    end
    foreach (unmapped[k]) begin
      expect_reg(unmapped[k], 32'h0);
    end
    check(iter_limits == {8{6'd25}} && ctrl_enable == 0 && ctrl_early_stop == 0 && ctrl_offset == 1,
          "outputs after reset");

    // ones, then random values
    foreach (rw_regs[k]) begin
      write_reg(rw_regs[k].addr, 32'hFFFFFFFF);
      expect_reg(rw_regs[k].addr, rw_regs[k].mask);
    end
    foreach (read_only[k]) begin
      write_reg(read_only[k], 32'hFFFFFFFF);
    end
    foreach (unmapped[k]) begin
      write_reg(unmapped[k], 32'hFFFFFFFF);
      expect_reg(unmapped[k], 32'h0);
    end
    write_reg(12'h000, 32'hFFFFFFFF);
    expect_reg(12'h000, 32'h42494301);
    foreach (read_only[k]) begin
      expect_reg(read_only[k], 32'h0);
    end
    check(sched_pulses == 0, $sformatf("%0d schedule writes to partition 7", sched_pulses));
    foreach (rw_regs[k]) begin
      value = $urandom;
      write_reg(rw_regs[k].addr, value);
      expect_reg(rw_regs[k].addr, value & rw_regs[k].mask);
      if (rw_regs[k].addr >= 12'h100 && rw_regs[k].addr < 12'h200) begin
        desc_words[(rw_regs[k].addr - 12'h100) / 4] = value & rw_regs[k].mask;
      end else if (rw_regs[k].addr >= 12'h200 && rw_regs[k].addr < 12'h300) begin
        if (rw_regs[k].addr[2]) begin
          sched[(rw_regs[k].addr - 12'h200) / 16] = value & rw_regs[k].mask;
        end else begin
          shape[(rw_regs[k].addr - 12'h200) / 16] = value & rw_regs[k].mask;
        end
      end else if (rw_regs[k].addr >= 12'h400) begin
        ilv[(rw_regs[k].addr - 12'h400) / 32][rw_regs[k].addr[4:2]] = value & rw_regs[k].mask;
      end
    end
    check_lookups(desc_words, shape, sched, ilv);

    // control outputs, and a limit of 0 taken as 1
    write_reg(12'h004, 32'h53);
    check(ctrl_enable == 1 && ctrl_early_stop == 1 && ctrl_offset == 5, "CTRL outputs");
    for (int c = 0; c < 8; c++) begin
      write_reg(12'h040 + 12'(4 * c), 32'(c * 9));
    end
    for (int c = 0; c < 8; c++) begin
      check(iter_limits[6 * c +: 6] == ((c == 0) ? 6'd1 : 6'(c * 9)), $sformatf("iter_limits %0d", c));
    end
    expect_reg(12'h040, 32'h0);

    // a core reset returns every register to its reset value
    core_reset(6);
    foreach (rw_regs[k]) begin
      expect_reg(rw_regs[k].addr, rw_regs[k].reset);
    end
  endtask

  task automatic test_irq();
    logic [31:0] data;
    bit clashed;
    $display("interrupts and counters");
    expect_reg(12'h008, 32'h0);
    pulse(FRAME_OUT);
    expect_reg(12'h008, 32'h1);
    check(!apb_irq, "irq while disabled");
    write_reg(12'h00C, 32'h1);
    repeat (3) @(posedge clk);
    check(apb_irq, "irq with FRAME_OUT enabled");
    write_reg(12'h008, 32'h6);
    expect_reg(12'h008, 32'h1);
    write_reg(12'h008, 32'h1);
    expect_reg(12'h008, 32'h0);
    repeat (3) @(posedge clk);
    check(!apb_irq, "irq after clear");
    pulse(DROPPED);
    pulse(FAILED);
    expect_reg(12'h008, 32'h6);
    check(!apb_irq, "irq with DROPPED, BCH_FAIL disabled");
    write_reg(12'h00C, 32'h4);
    repeat (3) @(posedge clk);
    check(apb_irq, "irq with BCH_FAIL enabled");
    write_reg(12'h008, 32'hF);
    expect_reg(12'h008, 32'h0);

    // reserved bit 3
    pulse(LIMIT);
    expect_reg(12'h008, 32'h0);
    write_reg(12'h008, 32'h8);
    expect_reg(12'h008, 32'h0);

    // an event in the cycle of the clear wins
    for (int b = 0; b < 3; b++) begin
      pulse(b == 0 ? FRAME_OUT : b == 1 ? DROPPED : FAILED);
      clashed = 0;
      fork
        write_reg(12'h008, 32'(1 << b));
        begin
          @(negedge clk);
          while (dut.u_reg_file.status_w1c == 4'd0) @(negedge clk);
          if (b == 0) ev_frame_out = 1'b1;
          if (b == 1) ev_dropped = 1'b1;
          if (b == 2) ev_failed = 1'b1;
          @(negedge clk);
          {ev_frame_out, ev_dropped, ev_failed} = '0;
          clashed = 1;
        end
      join
      check(clashed, "clear and event in one cycle");
      expect_reg(12'h008, 32'(1 << b));
      write_reg(12'h008, 32'(1 << b));
      expect_reg(12'h008, 32'h0);
    end
    write_reg(12'h00C, 32'h0);

    // counters and measurements
    core_reset(5);
    pulse(FRAME_IN, 5);
    pulse(FRAME_OUT, 4);
    pulse(DROPPED, 3);
    pulse(FAILED, 2);
    pulse(LIMIT, 7);
    expect_reg(12'h020, 32'd5);
    expect_reg(12'h024, 32'd4);
    expect_reg(12'h028, 32'd3);
    expect_reg(12'h02C, 32'd2);
    expect_reg(12'h030, 32'd7);
    @(negedge clk);
    handoff_iters = 6'd37;
    handoff_cycles = 32'hCAFE0123;
    ev_handoff = 1'b1;
    @(negedge clk);
    ev_handoff = 1'b0;
    expect_reg(12'h034, 32'd37);
    expect_reg(12'h038, 32'hCAFE0123);
    expect_reg(12'h03C, 32'd0);
    repeat (1233) @(negedge clk);
    handoff_iters = 6'd3;
    ev_handoff = 1'b1;
    @(negedge clk);
    ev_handoff = 1'b0;
    expect_reg(12'h034, 32'd3);
    check(handoff_cycle.size() == 2, "two hand-offs");
    expect_reg(12'h03C, 32'(handoff_cycle[1] - handoff_cycle[0]));
    @(negedge clk);
    load_cycles = 32'h00012345;
    ev_decode_start = 1'b1;
    @(negedge clk);
    ev_decode_start = 1'b0;
    load_cycles = '0;
    expect_reg(12'h060, 32'h00012345);
  endtask

  task automatic schedule_write(input int part, input int word, input logic [63:0] data,
                                input bit refuse);
    int pulses_before;
    logic [31:0] addr;
    write_reg(12'h010, 32'((part << 12) | word));
    write_reg(12'h014, data[31:0]);
    pulses_before = sched_pulses;
    write_reg(12'h018, data[63:32], refuse);
    repeat (4) @(posedge clk);
    read_reg(12'h010, addr);
    if (refuse) begin
      check(sched_pulses == pulses_before, $sformatf("refused word %0d:%0d written", part, word));
      check(addr == 32'((part << 12) | word), "SCHED_ADDR moved on a refused write");
    end else begin
      check(sched_pulses == pulses_before + (part < 6 ? 1 : 0), $sformatf("word %0d:%0d not written", part, word));
      check(addr == 32'((part << 12) | ((word + 1) % 512)), $sformatf("SCHED_ADDR %08x", addr));
      if (part < 6) begin
        check(last_we == 6'(1 << part) && last_sched_addr == 9'(word) && last_sched_data == data,
              $sformatf("schedule word %0d:%0d", part, word));
      end
    end
  endtask

  task automatic test_schedule();
    logic [31:0] data;
    $display("busy slots and schedule window");
    core_reset(5);
    // a busy slot refuses its own registers only
    slot_busy = 16'h0024;
    write_reg(12'h220, 32'h0C1A2B01, 1);
    write_reg(12'h224, 32'h00301234, 1);
    write_reg(12'h250, 32'h0C1A2B01, 1);
    write_reg(12'h230, 32'h0C1A2B01, 0);
    write_reg(12'h228, 32'h1, 0);
    expect_reg(12'h220, 32'h0);
    expect_reg(12'h224, 32'h0);
    expect_reg(12'h230, 32'h0C1A2B01);
    expect_reg(12'h01C, 32'h0024);
    write_reg(12'h100, 32'h1FF, 0);
    write_reg(12'h400, 32'h1F, 0);
    slot_busy = 16'h0;
    write_reg(12'h220, 32'h0C1A2B01, 0);
    expect_reg(12'h220, 32'h0C1A2B01);

    // slot 2: partition 3, words 100 to 104 (13 entries); slot 7: partition 3,
    // words 510, 511, 0 (7 entries); slot 9: partition 1, words 100 to 109
    write_reg(12'h224, 32'((13 << 16) | (3 << 12) | 100));
    write_reg(12'h274, 32'((7 << 16) | (3 << 12) | 510));
    write_reg(12'h294, 32'((30 << 16) | (1 << 12) | 100));
    schedule_write(3, 100, 64'h0123456789ABCDEF, 0);
    schedule_write(3, 104, 64'h1111222233334444, 0);
    schedule_write(5, 511, 64'hFFFF0000FFFF0000, 0);
    schedule_write(6, 7, 64'h5, 0);
    slot_busy = 16'h0284;
    schedule_write(3, 99, 64'h1, 0);
    schedule_write(3, 100, 64'h2, 1);
    schedule_write(3, 104, 64'h3, 1);
    schedule_write(3, 105, 64'h4, 0);
    schedule_write(3, 509, 64'h5, 0);
    schedule_write(3, 510, 64'h6, 1);
    schedule_write(3, 0, 64'h7, 1);
    schedule_write(3, 1, 64'h8, 0);
    schedule_write(1, 105, 64'h9, 1);
    schedule_write(2, 105, 64'hA, 0);
    slot_busy = 16'h0080;
    schedule_write(3, 100, 64'hB, 0);
    schedule_write(3, 511, 64'hC, 1);
    slot_busy = 16'h0;
    schedule_write(3, 511, 64'hD, 0);
  endtask

  // DR7: core reset at each clk cycle of an access
  task automatic sweep_core(input bit write, input int offset, input int length);
    logic [31:0] rdata;
    logic [31:0] value;
    logic err;
    bit done;
    int cycles;
    int pulses_before;
    write_reg(12'h004, 32'h73);
    write_reg(12'h010, 32'h3005);
    write_reg(12'h014, 32'hA5A5A5A5);
    pulses_before = sched_pulses;
    fork
      if (write) begin
        apb(1, 12'h018, 32'h5A5A5A5A, rdata, err, done, cycles);
      end else begin
        apb(0, 12'h004, 0, rdata, err, done, cycles);
      end
      begin
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #100;
        rst_n = 1'b1;
      end
    join
    wait (srst_n);
    check(done, $sformatf("core reset at %0d/%0d: access did not end", offset, length));
    if (err) begin
      refused_in_sweep++;
    end else begin
      served_in_sweep++;
    end
    if (write) begin
      check(sched_pulses == pulses_before + (err ? 0 : 1),
            $sformatf("core reset at %0d/%0d: pslverr %b with %0d schedule writes", offset, length,
                      err, sched_pulses - pulses_before));
    end else begin
      check(err ? rdata == 0 : rdata == 32'h73,
            $sformatf("core reset at %0d/%0d: read %08x pslverr %b", offset, length, rdata, err));
    end
  endtask

  // the first access after the core reset ends, in the first pclk cycle after it
  task automatic first_after_core(input int phase, input int length);
    logic [31:0] rdata;
    logic err;
    bit done;
    int cycles;
    write_reg(12'h004, 32'h73);
    @(posedge pclk);
    repeat (phase) @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #100;
    rst_n = 1'b1;
    wait (srst_n);
    apb(0, 12'h004, 0, rdata, err, done, cycles);
    check(done && !err && rdata == 32'h10,
          $sformatf("first read after core reset %0d/%0d: %08x pslverr %b", phase, length, rdata, err));
    check(cycles <= 7 + 8, $sformatf("first read after core reset took %0d cycles", cycles));
    write_reg(12'h004, 32'h53);
    expect_reg(12'h004, 32'h53);
  endtask

  // an access while the core reset is on is refused
  task automatic during_core_reset();
    logic [31:0] rdata;
    logic err;
    bit done;
    int cycles;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb(0, 12'h000, 0, rdata, err, done, cycles);
    check(done && err && rdata == 0, $sformatf("read in core reset: %08x pslverr %b", rdata, err));
    $display("access in core reset: %0d pclk cycles", cycles);
    apb(1, 12'h004, 32'h1, rdata, err, done, cycles);
    check(done && err, "write in core reset");
    rst_n = 1'b1;
    wait (srst_n);
    expect_reg(12'h004, 32'h10);
  endtask

  // DR7: APB reset at each pclk cycle of an access
  task automatic sweep_apb(input bit write, input int offset);
    logic [31:0] rdata;
    logic [31:0] addr;
    logic err;
    bit done;
    int cycles;
    int pulses_before;
    write_reg(12'h004, 32'h73);
    write_reg(12'h010, 32'h3005);
    write_reg(12'h014, 32'hA5A5A5A5);
    pulses_before = sched_pulses;
    pulse(FRAME_IN);
    fork
      if (write) begin
        apb(1, 12'h018, 32'h5A5A5A5A, rdata, err, done, cycles);
      end else begin
        apb(0, 12'h004, 0, rdata, err, done, cycles);
      end
      begin
        repeat (offset + 1) @(posedge pclk);
        #100;
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #100;
        presetn = 1'b1;
      end
    join
    wait (dut.psrst_n);
    if (done) begin
      check(!err, $sformatf("APB reset at %0d: pslverr", offset));
      check(write || rdata == 32'h73, $sformatf("APB reset at %0d: read %08x", offset, rdata));
    end
    // the first access after the reset ends, in the first cycle after it
    read_reg(12'h010, addr);
    check(sched_pulses - pulses_before <= (write ? 1 : 0), "APB reset: extra schedule writes");
    check(addr == 32'h3005 + 32'(sched_pulses - pulses_before), $sformatf("APB reset at %0d: SCHED_ADDR %08x after %0d writes",
          offset, addr, sched_pulses - pulses_before));
    if (done && write) begin
      check(sched_pulses == pulses_before + 1, "APB reset: completed write not performed");
    end
    expect_reg(12'h004, 32'h73);
    expect_reg(12'h020, 32'd1);
    core_reset(4);
  endtask

  initial begin
    build_map();
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait (srst_n && dut.psrst_n);
    repeat (4) @(posedge pclk);

    test_map();
    report_latency();
    test_irq();
    test_schedule();

    $display("core reset sweep");
    during_core_reset();
    for (int length = 4; length <= 40; length += 36) begin
      for (int offset = 0; offset < 90; offset++) begin
        sweep_core(0, offset, length);
        sweep_core(1, offset, length);
      end
    end
    for (int length = 4; length <= 24; length += 5) begin
      for (int phase = 0; phase < 12; phase++) begin
        first_after_core(phase, length);
      end
    end

    $display("%0d accesses refused, %0d served across the core reset", refused_in_sweep, served_in_sweep);
    $display("APB reset sweep");
    for (int offset = 0; offset < 10; offset++) begin
      sweep_apb(0, offset);
      sweep_apb(1, offset);
    end

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500ms;
    $fatal(1, "timeout");
  end

endmodule
