module shift_stage_tb;

  logic         clk = 1'b0;
  logic         srst_n = 1'b0;
  logic [5:0]   out_valid;
  logic [41:0]  out_shift;
  logic [35:0]  out_group;
  logic [89:0]  out_wrap;
  logic [719:0] out_data;
  logic [5:0]   in_valid;
  logic [719:0] in_data;

  // inputs of the last three cycles, the stage's latency; a valid is dropped by a reset at any
  // of its three registers
  logic [5:0]   last_valid [3] = '{'0, '0, '0};
  logic [41:0]  last_shift [3];
  logic [719:0] last_data [3];
  int           errors = 0;
  int           checks = 0;
  int           reset_checks = 0;

  always #1 clk = !clk;

  shift_stage u_dut (
    .clk       (clk),
    .srst_n    (srst_n),
    .out_valid (out_valid),
    .out_group (out_group),
    .out_wrap  (out_wrap),
    .out_data  (out_data),
    .in_valid  (in_valid),
    .in_data   (in_data)
  );

  // the posterior of lane 15d + j after rotation by delta of partition d
  function automatic logic [7:0] expected(input logic [719:0] data, input logic [41:0] shift,
                                          input int d, input int j);
    int delta;
    int alpha;
    int beta;
    int source;
    delta = int'(shift[7*d +: 7]);
    alpha = delta / 15;
    beta = delta % 15;
    source = (j + beta < 15) ? (d + alpha) % 6 : (d + alpha + 1) % 6;
    return data[120*source + 8*j +: 8];
  endfunction

  initial begin
    out_valid = '1;
    out_shift = '0;
    out_group = 6'd1;
    out_wrap = '0;
    out_data = '0;
    @(negedge clk);
    // reset with valid traffic at the inputs, then resets of 1 to 3 cycles in mid-traffic
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      if (in_valid !== last_valid[2]) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: in_valid %b, expected %b, srst_n %b", n, in_valid, last_valid[2], srst_n);
        end
        errors++;
      end
      reset_checks += int'(!srst_n);
      if (n > 2) begin
        for (int d = 0; d < 6; d++) begin
          for (int j = 0; j < 15; j++) begin
            checks++;
            if (in_data[120*d + 8*j +: 8] !== expected(last_data[2], last_shift[2], d, j)) begin
              if (errors < 10) begin
                $display("ERROR destination %0d slot %0d", d, j);
              end
              errors++;
            end
          end
        end
      end
      out_valid = 6'($urandom);
      for (int d = 0; d < 6; d++) begin
        // one delta for all six most of the time, as the sequencers run in lockstep
        out_shift[7*d +: 7] = (n % 4 == 0 || d == 0) ? 7'($urandom_range(89)) : out_shift[6:0];
      end
      for (int w = 0; w < 24; w++) begin
        out_data[30*w +: 30] = 30'($urandom);
      end
      // partition split: alpha one-hot, wrap where slot + beta >= 15
      for (int d = 0; d < 6; d++) begin
        out_group[6*d +: 6] = 6'(1) << (int'(out_shift[7*d +: 7]) / 15);
        for (int j = 0; j < 15; j++) begin
          out_wrap[15*d + j] = j + int'(out_shift[7*d +: 7]) % 15 >= 15;
        end
      end
      srst_n = !(n < 4 || (n >= 5000 && n < 5003) || n == 12000 || (n >= 15000 && n < 15002));
      for (int k = 2; k > 0; k--) begin
        last_valid[k] = srst_n ? last_valid[k-1] : '0;
        last_shift[k] = last_shift[k-1];
        last_data[k] = last_data[k-1];
      end
      last_valid[0] = srst_n ? out_valid : '0;
      last_shift[0] = out_shift;
      last_data[0] = out_data;
    end
    if (checks == 0 || reset_checks == 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d slot checks, %0d cycles of in_valid in reset", checks, reset_checks);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
