module part_load (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         in_valid,
  input  logic         in_half,
  input  logic [9:0]   in_addr,
  input  logic [14:0]  in_mask,
  input  logic [89:0]  in_llr,
  output logic         ready,
  output logic         idle,

  input  logic [5:0]   mem_free,
  output logic [5:0]   mem_ce,
  output logic [5:0]   mem_we,
  output logic [7:0]   mem_addr [6],
  output logic [127:0] mem_wdata [6],
  output logic         read_half,
  output logic [1:0]   read_bank,
  input  logic [119:0] mem_rdata
);

  localparam int DEPTH = 8;

  // bank w mod 3 and row w div 3 on the way in
  logic [1:0]  in_bank;
  logic [7:0]  in_row;
  logic        fix_valid;
  logic [2:0]  fix_index;

  logic        q_half [DEPTH];
  logic [1:0]  q_bank [DEPTH];
  logic [7:0]  q_row [DEPTH];
  logic [14:0] q_mask [DEPTH];
  logic [89:0] q_llr [DEPTH];
  logic [2:0]  q_wr;
  logic [2:0]  q_rd;
  logic [3:0]  q_count;
  logic [4:0]  held;
  logic        dispatch;
  logic [1:0]  head_bank;
  logic [2:0]  head_macro;
  logic [7:0]  head_row;
  logic        bank_clash;

  // read-modify-write: read, merge, then write from the command register
  logic        r_valid;
  logic [2:0]  r_macro;
  logic [1:0]  r_bank;
  logic [7:0]  r_row;
  logic [14:0] r_mask;
  logic [89:0] r_llr;
  logic        r_forward;
  logic        w_valid;
  logic [2:0]  w_macro;
  logic [1:0]  w_bank;
  logic [7:0]  w_row;
  logic [14:0] w_mask;
  logic [89:0] w_llr;
  logic        w_forward;
  logic [119:0] old_word;
  logic [127:0] merged;

  // a merged write whose macro is taken by a new read goes one cycle later
  logic        deferred_valid;
  logic [2:0]  deferred_macro;
  logic [7:0]  deferred_row;

  logic [5:0]  read_hit;
  logic [5:0]  write_hit;
  logic [5:0]  deferred_hit;

  // command register: ce, we and address per macro, the word per bank
  logic [5:0]  cmd_ce;
  logic [5:0]  cmd_we;
  logic [7:0]  cmd_addr [6];
  logic [127:0] cmd_wdata [3];

  // the row reaches the queue entry one cycle after the entry itself
  part_div3 u_div3 (
    .clk    (clk),
    .enable (in_valid),
    .word   (in_addr),
    .row    (in_row),
    .bank   (in_bank)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fix_valid <= 1'b0;
    end else begin
      fix_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fix_index <= q_wr;
    end
    if (fix_valid) begin
      q_row[fix_index] <= in_row;
      q_bank[fix_index] <= in_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      q_half[q_wr] <= in_half;
      q_mask[q_wr] <= in_mask;
      q_llr[q_wr] <= in_llr;
    end
  end

  assign head_bank = q_bank[q_rd];
  assign head_macro = (q_half[q_rd] ? 3'd3 : 3'd0) + 3'(head_bank);
  assign head_row = q_row[q_rd];

  // the read stage's macro takes no new read, because its word is written next.
  // a read of the merge stage's macro defers that write, and the deferred word must stay in its
  // bank register, so the read stage may not then hold a word for that bank of the other half.
  assign bank_clash = w_valid && w_macro == head_macro && r_valid && r_bank == w_bank;
  assign dispatch = q_count != 4'd0 && !(fix_valid && q_count == 4'd1) && mem_free[head_macro]
                    && !(r_valid && r_macro == head_macro) && !bank_clash;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      q_wr <= 3'd0;
      q_rd <= 3'd0;
      q_count <= 4'd0;
      r_valid <= 1'b0;
      w_valid <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        q_wr <= q_wr + 3'd1;
      end
      if (dispatch) begin
        q_rd <= q_rd + 3'd1;
      end
      q_count <= q_count + 4'(in_valid) - 4'(dispatch);
      r_valid <= dispatch;
      w_valid <= r_valid;
      deferred_valid <= w_valid && dispatch && head_macro == w_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      r_macro <= head_macro;
      r_bank <= head_bank;
      r_row <= head_row;
      r_mask <= q_mask[q_rd];
      r_llr <= q_llr[q_rd];
      r_forward <= w_valid && w_macro == head_macro && w_row == head_row;
    end
    if (r_valid) begin
      w_macro <= r_macro;
      w_bank <= r_bank;
      w_row <= r_row;
      w_mask <= r_mask;
      w_llr <= r_llr;
      w_forward <= r_forward;
    end
    if (w_valid) begin
      deferred_macro <= w_macro;
      deferred_row <= w_row;
    end
  end

  // a read that defers the write of its own word sees the old word, so the merge takes the
  // deferred word from its bank register, which writes it in this cycle
  assign old_word = w_forward ? cmd_wdata[w_bank][119:0] : mem_rdata;

  // masked slots take the sign-extended llr, -32 becomes -31; rho becomes 0
  always_comb begin
    merged = {8'd0, old_word};
    for (int s = 0; s < 15; s++) begin
      logic [5:0] llr;
      llr = w_llr[6*s +: 6];
      if (w_mask[s]) begin
        merged[8*s +: 8] = (llr == 6'b100000) ? 8'hE1 : {{2{llr[5]}}, llr};
      end
    end
  end

  assign read_half = w_macro >= 3'd3;
  assign read_bank = w_bank;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      read_hit[m] = dispatch && head_macro == 3'(m);
      write_hit[m] = w_valid && w_macro == 3'(m) && !read_hit[m];
      deferred_hit[m] = deferred_valid && deferred_macro == 3'(m);
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cmd_ce <= '0;
      cmd_we <= '0;
    end else begin
      cmd_ce <= read_hit | write_hit | deferred_hit;
      cmd_we <= write_hit | deferred_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (read_hit[m]) begin
        cmd_addr[m] <= head_row;
      end else if (write_hit[m]) begin
        cmd_addr[m] <= w_row;
      end else if (deferred_hit[m]) begin
        cmd_addr[m] <= deferred_row;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (w_valid && w_bank == 2'(k)) begin
        cmd_wdata[k] <= merged;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      mem_ce[m] = cmd_ce[m];
      mem_we[m] = cmd_we[m];
      mem_addr[m] = cmd_addr[m];
      mem_wdata[m] = cmd_wdata[m % 3];
    end
  end

  // the input register and the queue count as held
  assign held = 5'(q_count) + 5'(in_valid);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      ready <= held + 5'd4 <= 5'(DEPTH);
      idle <= held == 5'd0 && !r_valid && !w_valid && !dispatch;
    end
  end

endmodule
