`timescale 1ns/1ps

module xcheck_tb;

  localparam int OUTPUTS = 8;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [47:0]  in_llr = '0;
  logic         in_first = 1'b0;
  logic [2:0]   in_chan = '0;
  logic         in_size = 1'b0;
  logic [2:0]   in_rate = '0;
  logic [1:0]   in_mod = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [7:0]   out_data;
  logic         out_first;
  logic         out_last;
  logic [2:0]   out_chan;
  logic         out_err;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [114:0] scan_out;

  bicm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (115'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_llr      (in_llr),
    .in_first    (in_first),
    .in_chan     (in_chan),
    .in_size     (in_size),
    .in_rate     (in_rate),
    .in_mod      (in_mod),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_chan    (out_chan),
    .out_err     (out_err),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq)
  );

  always #0.444 clk = ~clk;

  initial begin
    #2.7;
    forever #5 pclk = ~pclk;
  end

  // unknown control outputs

  logic [OUTPUTS-1:0] controls;
  logic [OUTPUTS-1:0] unknown = '0;
  real first_unknown [OUTPUTS];
  real last_unknown [OUTPUTS];
  bit checking = 1'b0;
  string names [OUTPUTS] = '{"in_ready", "out_valid", "out_first", "out_last", "out_err",
                             "apb_pready", "apb_pslverr", "apb_irq"};

  assign controls = {apb_irq, apb_pslverr, apb_pready, out_err, out_last, out_first, out_valid,
                     in_ready};

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++)
      if (checking && controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        if (!unknown[i])
          first_unknown[i] = $realtime;
        unknown[i] = 1'b1;
        last_unknown[i] = $realtime;
      end
  endtask

  always @(posedge clk)
    sample();

  always @(posedge pclk)
    sample();

  // stimulus

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic offer_beats(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_first <= i == 0;
      in_llr <= {8{6'(i)}};
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
  endtask

  initial begin
    int passed;
    int failed;

    // reset held long enough to act in both domains
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(posedge clk);

    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h00c, 32'h7);
    apb_access(1'b1, 12'h004, 32'h13);
    offer_beats(64);
    repeat (200) @(posedge clk);

    // core reset alone, then APB reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    apb_access(1'b0, 12'h004, 32'd0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb_access(1'b0, 12'h000, 32'd0);
    repeat (100) @(posedge clk);

    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown[i]) begin
        $display("FAIL %s is unknown from %0.3f ns to %0.3f ns", names[i], first_unknown[i],
                 last_unknown[i]);
        failed++;
      end else begin
        $display("ok   %s", names[i]);
        passed++;
      end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
