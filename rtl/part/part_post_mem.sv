module part_post_mem #(
  parameter int EW = 6
) (
  input  logic          clk,
  input  logic          srst_n,

  input  logic          dec_active,
  input  logic          dec_half,

  input  logic          rd_valid,
  input  logic [1:0]    rd_bank,
  input  logic [7:0]    rd_row,
  input  logic [6:0]    rd_sigma,

  input  logic          wr_valid,
  input  logic [1:0]    wr_bank,
  input  logic [7:0]    wr_row,
  input  logic [6:0]    wr_sigma,
  input  logic [EW-1:0] wr_tag,
  input  logic [119:0]  wr_data,
  output logic [2:0]    retire_valid,
  output logic [EW-1:0] retire_tag [3],

  output logic [5:0]    load_free,
  input  logic [5:0]    load_ce,
  input  logic [5:0]    load_we,
  input  logic [7:0]    load_addr [6],
  input  logic [127:0]  load_wdata [6],
  input  logic          load_half,
  input  logic [1:0]    load_bank,
  output logic [119:0]  load_rdata,

  output logic [5:0]    mem_ce,
  output logic [5:0]    mem_we,
  output logic [7:0]    mem_addr [6],
  output logic [127:0]  mem_wdata [6],
  input  logic [127:0]  mem_rdata [6],

  output logic          sh_valid,
  output logic [5:0]    sh_group,
  output logic [14:0]   sh_wrap,
  output logic [119:0]  sh_data
);

  localparam int POSTED = 4;

  // posted writes
  logic [POSTED-1:0] pw_valid;
  logic [1:0]        pw_bank [POSTED];
  logic [7:0]        pw_row [POSTED];
  logic [126:0]      pw_word [POSTED];
  logic [EW-1:0]     pw_tag [POSTED];

  logic [2:0]        bank_read;
  logic [2:0]        bank_write;
  logic [2:0]        bank_from_buffer;
  logic [1:0]        bank_entry [3];
  logic [7:0]        bank_addr [3];
  logic [127:0]      bank_wdata [3];
  logic              wr_direct;
  logic [POSTED-1:0] pw_retire;
  logic [1:0]        free_entry;
  logic [126:0]      wr_word;

  // command register of the decoding side, one copy per macro so that each
  // copy can be placed at its macro's pins; the halves stand at opposite
  // ends of the SRAM row
  logic [5:0]        cmd_ce;
  logic [5:0]        cmd_we;
  logic [7:0]        cmd_addr [6];
  logic [127:0]      cmd_wdata [6];
  logic [5:0]        cmd_own;

  // read pipeline
  logic              rd_valid_d;
  logic              rd_half_d;
  logic [1:0]        rd_bank_d;
  logic [6:0]        rd_sigma_d;
  logic              rd_valid_d2;
  logic              rd_half_d2;
  logic [1:0]        rd_bank_d2;
  logic [6:0]        rd_sigma_d2;
  logic [126:0]      half_word [2];
  logic [126:0]      rd_word;
  logic [6:0]        rho;
  logic [7:0]        delta_raw;
  logic [6:0]        delta_next;

  logic              a_valid;
  logic [119:0]      a_data;
  logic [6:0]        a_delta;
  logic [2:0]        alpha;
  logic [3:0]        beta;
  logic [5:0]        group_next;
  logic [14:0]       wrap_next;
  logic [119:0]      rot1;
  logic [119:0]      rot2;
  logic [119:0]      rot4;
  logic [119:0]      rot8;

  assign wr_word = {wr_sigma, wr_data};

  // reads take their bank; every other bank retires one posted write, else the new write goes straight in
  always_comb begin
    pw_retire = '0;
    for (int k = 0; k < 3; k++) begin
      bank_read[k] = rd_valid && rd_bank == 2'(k);
      bank_from_buffer[k] = 1'b0;
      bank_entry[k] = 2'd0;
      for (int i = POSTED - 1; i >= 0; i--) begin
        if (pw_valid[i] && pw_bank[i] == 2'(k)) begin
          bank_from_buffer[k] = 1'b1;
          bank_entry[k] = 2'(i);
        end
      end
      bank_write[k] = !bank_read[k] && (bank_from_buffer[k] || (wr_valid && wr_bank == 2'(k)));
      if (bank_write[k] && bank_from_buffer[k]) begin
        pw_retire[bank_entry[k]] = 1'b1;
      end
      bank_addr[k] = bank_read[k] ? rd_row : bank_from_buffer[k] ? pw_row[bank_entry[k]] : wr_row;
      bank_wdata[k] = {1'b0, bank_from_buffer[k] ? pw_word[bank_entry[k]] : wr_word};
      retire_valid[k] = bank_write[k];
      retire_tag[k] = bank_from_buffer[k] ? pw_tag[bank_entry[k]] : wr_tag;
    end
  end

  assign wr_direct = wr_valid && !bank_read[wr_bank] && !bank_from_buffer[wr_bank];

  always_comb begin
    free_entry = 2'd0;
    for (int i = POSTED - 1; i >= 0; i--) begin
      if (!pw_valid[i]) begin
        free_entry = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pw_valid <= '0;
    end else begin
      for (int i = 0; i < POSTED; i++) begin
        if (wr_valid && !wr_direct && free_entry == 2'(i)) begin
          pw_valid[i] <= 1'b1;
        end else if (pw_retire[i]) begin
          pw_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POSTED; i++) begin
      if (wr_valid && !wr_direct && free_entry == 2'(i)) begin
        pw_bank[i] <= wr_bank;
        pw_row[i] <= wr_row;
        pw_word[i] <= wr_word;
        pw_tag[i] <= wr_tag;
      end
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cmd_ce <= '0;
      cmd_we <= '0;
      cmd_own <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        cmd_ce[m] <= dec_half == 1'(m / 3) && (bank_read[m % 3] || bank_write[m % 3]);
        cmd_we[m] <= dec_half == 1'(m / 3) && bank_write[m % 3];
        cmd_own[m] <= dec_active && dec_half == 1'(m / 3);
      end
    end
  end

  // a copy loads only while its half is decoded, the only time it drives its macro
  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (dec_half == 1'(m / 3)) begin
        if (bank_read[m % 3] || bank_write[m % 3]) begin
          cmd_addr[m] <= bank_addr[m % 3];
        end
        if (bank_write[m % 3]) begin
          cmd_wdata[m] <= bank_wdata[m % 3];
        end
      end
    end
  end

  // macros of the decoded half belong to the command register, the others to the load unit.
  // the half is handed to the load unit only once the register has drained after the frame.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      load_free[m] = !(dec_active && dec_half == 1'(m / 3)) && !cmd_own[m];
      if (cmd_own[m]) begin
        mem_ce[m] = cmd_ce[m];
        mem_we[m] = cmd_we[m];
        mem_addr[m] = cmd_addr[m];
        mem_wdata[m] = cmd_wdata[m];
      end else begin
        mem_ce[m] = load_ce[m];
        mem_we[m] = load_we[m];
        mem_addr[m] = load_addr[m];
        mem_wdata[m] = load_wdata[m];
      end
    end
  end

  // stage a: word and delta = (sigma - rho) mod 90
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rd_valid_d <= 1'b0;
      rd_valid_d2 <= 1'b0;
      a_valid <= 1'b0;
      sh_valid <= 1'b0;
    end else begin
      rd_valid_d <= rd_valid;
      rd_valid_d2 <= rd_valid_d;
      a_valid <= rd_valid_d2;
      sh_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_half_d <= dec_half;
      rd_bank_d <= rd_bank;
      rd_sigma_d <= rd_sigma;
    end
    if (rd_valid_d) begin
      rd_half_d2 <= rd_half_d;
      rd_bank_d2 <= rd_bank_d;
      rd_sigma_d2 <= rd_sigma_d;
    end
  end

  // one bank select per half serves both the sequencer and the load unit.
  // the half and bank travel with the read, so a read made just before the end of the frame
  // still selects its own macro.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] bank;
      bank = (rd_valid_d2 && rd_half_d2 == 1'(h)) ? rd_bank_d2 : load_bank;
      half_word[h] = 127'(mem_rdata[3*h + int'(bank)]);
    end
  end

  assign rd_word = half_word[rd_half_d2];
  assign load_rdata = half_word[load_half][119:0];
  assign rho = rd_word[126:120];
  assign delta_raw = {1'b0, rd_sigma_d2} - {1'b0, rho};
  assign delta_next = delta_raw[7] ? 7'(delta_raw + 8'd90) : delta_raw[6:0];

  always_ff @(posedge clk) begin
    if (rd_valid_d2) begin
      a_data <= rd_word[119:0];
      a_delta <= delta_next;
    end
  end

  // stage b: rotate the own fifteen slots by beta = delta mod 15
  always_comb begin
    if (a_delta >= 7'd75) begin
      alpha = 3'd5;
      beta = 4'(a_delta - 7'd75);
    end else if (a_delta >= 7'd60) begin
      alpha = 3'd4;
      beta = 4'(a_delta - 7'd60);
    end else if (a_delta >= 7'd45) begin
      alpha = 3'd3;
      beta = 4'(a_delta - 7'd45);
    end else if (a_delta >= 7'd30) begin
      alpha = 3'd2;
      beta = 4'(a_delta - 7'd30);
    end else if (a_delta >= 7'd15) begin
      alpha = 3'd1;
      beta = 4'(a_delta - 7'd15);
    end else begin
      alpha = 3'd0;
      beta = a_delta[3:0];
    end
  end

  // group steps alpha one-hot, and the slots that wrap into group alpha + 1
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_next[g] = alpha == 3'(g);
    end
    for (int j = 0; j < 15; j++) begin
      wrap_next[j] = (5'(j) + 5'(beta)) >= 5'd15;
    end
  end

  assign rot1 = beta[0] ? {a_data[7:0], a_data[119:8]} : a_data;
  assign rot2 = beta[1] ? {rot1[15:0], rot1[119:16]} : rot1;
  assign rot4 = beta[2] ? {rot2[31:0], rot2[119:32]} : rot2;
  assign rot8 = beta[3] ? {rot4[63:0], rot4[119:64]} : rot4;

  always_ff @(posedge clk) begin
    if (a_valid) begin
      sh_data <= rot8;
      sh_group <= group_next;
      sh_wrap <= wrap_next;
    end
  end

endmodule
