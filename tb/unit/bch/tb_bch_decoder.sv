`timescale 1ns / 1ps

module tb_bch_decoder;

  logic         clk = 1'b0;
  logic         srst_n = 1'b0;
  logic         start = 1'b0;
  logic         size = 1'b0;
  logic [7:0]   groups = '0;
  logic [3:0]   t = '0;
  logic [2:0]   chan = '0;
  logic         busy;
  logic         hd_rd;
  logic [7:0]   hd_addr;
  logic         hd_valid;
  logic [359:0] hd_data;
  logic         hd_release;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [7:0]   out_data;
  logic         out_first;
  logic         out_last;
  logic [2:0]   out_chan;
  logic         out_err;
  logic         frame_out;
  logic         frame_failed;

  always #0.444 clk = !clk;

  bch_decoder dut (.*);

  // hard-decision memory with the three-cycle read of the partitions
  logic [359:0] memory [256];
  logic         read_valid [6];
  logic [7:0]   read_addr [6];
  logic         released;
  int           ready_percent;
  int           errors = 0;
  int           frames = 0;
  int           frames_failed = 0;

  // six cycles from read to data, as inside bicm_top
  always_ff @(posedge clk) begin
    read_valid[0] <= hd_rd;
    read_addr[0] <= hd_addr;
    for (int k = 1; k < 6; k++) begin
      read_valid[k] <= read_valid[k-1];
      read_addr[k] <= read_addr[k-1];
    end
  end

  assign hd_valid = read_valid[5];
  assign hd_data = read_valid[5] ? memory[read_addr[5]]
                                 : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

  always_ff @(posedge clk) begin
    out_ready <= ($urandom % 100) < ready_percent;
  end

  // a held byte must not change
  logic       held;
  logic [14:0] held_value;
  always_ff @(posedge clk) begin
    held <= out_valid && !out_ready;
    held_value <= {out_data, out_first, out_last, out_chan, out_err};
    if (held && held_value != {out_data, out_first, out_last, out_chan, out_err}) begin
      $display("error: output changed while held");
      errors++;
    end
    if (held && !out_valid) begin
      $display("error: out_valid dropped while held");
      errors++;
    end
    if (srst_n && hd_rd && released) begin
      $display("error: read of group %0d after hd_release", hd_addr);
      errors++;
    end
  end

  // cycles in each decoder phase since the last start
  int phase_cycles [8];
  always_ff @(posedge clk) begin
    if (start) begin
      phase_cycles <= '{default: 0};
    end else begin
      phase_cycles[dut.phase] <= phase_cycles[dut.phase] + 1;
    end
  end

  task automatic run_frame(input int f_size, input int f_groups, input int f_t, input int f_chan,
                           input int nbytes, input int failed, input byte expected [],
                           input string label);
    int taken;
    int releases;
    int frame_pulses;
    int cycles;
    int limit;
    int errors_before;
    bit saw_busy_drop;
    errors_before = errors;
    limit = 20 * 45 * f_groups + 5000;
    taken = 0;
    releases = 0;
    frame_pulses = 0;
    cycles = 0;
    @(negedge clk);
    while (busy) @(negedge clk);
    size = f_size[0];
    groups = f_groups[7:0];
    t = f_t[3:0];
    chan = f_chan[2:0];
    start = 1'b1;
    released = 1'b0;
    @(negedge clk);
    start = 1'b0;
    size = !size;
    groups = ~groups;
    t = ~t;
    chan = ~chan;
    saw_busy_drop = 0;
    while (frame_pulses == 0 && cycles < limit) begin
      @(posedge clk);
      cycles++;
      if (hd_release) begin
        releases++;
        released = 1'b1;
      end
      if (frame_out) begin
        frame_pulses++;
        if (frame_failed != failed[0]) begin
          $display("error: %s frame_failed %0d, expected %0d", label, frame_failed, failed);
          errors++;
        end
        if (busy) begin
          $display("error: %s busy after frame_out", label);
          errors++;
        end
      end
      if (!busy && frame_pulses == 0 && cycles > 1) begin
        saw_busy_drop = 1;
      end
      if (out_valid && out_ready) begin
        if (taken >= nbytes) begin
          $display("error: %s extra byte %02x", label, out_data);
          errors++;
        end else if (out_data != expected[taken]) begin
          $display("error: %s byte %0d is %02x, expected %02x", label, taken, out_data, expected[taken]);
          errors++;
        end
        if (out_first != (taken == 0) || out_last != (taken == nbytes - 1)) begin
          $display("error: %s byte %0d first %0d last %0d", label, taken, out_first, out_last);
          errors++;
        end
        if (out_chan != f_chan[2:0]) begin
          $display("error: %s byte %0d channel %0d", label, taken, out_chan);
          errors++;
        end
        if (out_err != (out_last && failed[0])) begin
          $display("error: %s byte %0d out_err %0d", label, taken, out_err);
          errors++;
        end
        if (out_last && releases != 1) begin
          $display("error: %s %0d releases before the last byte", label, releases);
          errors++;
        end
        taken++;
      end
    end
    if (cycles >= limit) begin
      $fatal(1, "%s: no frame_out after %0d cycles, %0d of %0d bytes taken", label, cycles, taken, nbytes);
    end
    if (frame_pulses != 1 || taken != nbytes || saw_busy_drop) begin
      $display("error: %s frame_out %0d, %0d of %0d bytes, busy drop %0d, %0d cycles",
               label, frame_pulses, taken, nbytes, saw_busy_drop, cycles);
      errors++;
    end
    frames++;
    if (errors != errors_before) begin
      frames_failed++;
    end
    $display("frame %0d %s: size %0d groups %0d t %0d, %0d bytes, failed %0d, %0d cycles (syndrome %0d, key equation %0d, search %0d, output %0d)",
             frames, label, f_size, f_groups, f_t, nbytes, failed, cycles,
             phase_cycles[1], phase_cycles[2], phase_cycles[3], phase_cycles[4]);
  endtask

  initial begin
    string path;
    string word;
    string label;
    int fd;
    int f_size, f_groups, f_t, f_chan, nbytes, failed;
    int value;
    byte expected [];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file given");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (5) @(posedge clk);
    srst_n = 1'b1;
    void'($fgets(word, fd));
    forever begin
      if ($fscanf(fd, "%s", word) != 1) begin
        $fatal(1, "vector file ends without 'end'");
      end
      if (word == "end") begin
        break;
      end
      if (word != "frame") begin
        $fatal(1, "unexpected token %s", word);
      end
      void'($fscanf(fd, "%d %d %d %d %d %d %s", f_size, f_groups, f_t, f_chan, nbytes, failed, label));
      for (int g = 0; g < f_groups; g++) begin
        void'($fscanf(fd, "%h", memory[g]));
      end
      expected = new[nbytes];
      for (int k = 0; k < nbytes; k++) begin
        void'($fscanf(fd, "%h", value));
        expected[k] = value[7:0];
      end
      run_frame(f_size, f_groups, f_t, f_chan, nbytes, failed, expected, label);
    end
    $fclose(fd);
    if (frames == 0) begin
      $fatal(1, "no frames run");
    end
    $display("%0d passed, %0d failed", frames - frames_failed, frames_failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
