module shift_stage (
  input  logic         clk,
  input  logic         srst_n,

  input  logic [5:0]   out_valid,
  input  logic [35:0]  out_group,
  input  logic [89:0]  out_wrap,
  input  logic [719:0] out_data,

  output logic [5:0]   in_valid,
  output logic [719:0] in_data
);

  logic [5:0]   leg_valid;
  logic [35:0]  leg_group;
  logic [89:0]  leg_wrap;
  logic [719:0] leg_data;

  logic [5:0]   low_src [6];
  logic [5:0]   high_src [6];
  logic [719:0] next_data;
  logic [5:0]   select_valid;
  logic [719:0] select_data;

  // leg registers, one bank on each leg of every partition. each bank is
  // placed halfway between its partition's pins and the select register,
  // because a leg of about 600 um misses setup at SS even with repeaters.
  for (genvar p = 0; p < 6; p++) begin : g_leg
    logic         out_stage_valid;
    logic [5:0]   out_stage_group;
    logic [14:0]  out_stage_wrap;
    logic [119:0] out_stage_data;
    logic         in_stage_valid;
    logic [119:0] in_stage_data_n;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        out_stage_valid <= 1'b0;
        in_stage_valid <= 1'b0;
      end else begin
        out_stage_valid <= out_valid[p];
        in_stage_valid <= select_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      out_stage_group <= out_group[6*p +: 6];
      out_stage_wrap <= out_wrap[15*p +: 15];
      out_stage_data <= out_data[120*p +: 120];
      in_stage_data_n <= ~select_data[120*p +: 120];
    end

    assign leg_valid[p] = out_stage_valid;
    assign leg_group[6*p +: 6] = out_stage_group;
    assign leg_wrap[15*p +: 15] = out_stage_wrap;
    assign leg_data[120*p +: 120] = out_stage_data;
    assign in_valid[p] = in_stage_valid;
    // held inverted: the scan flops have only an inverted output, so the
    // select register's output feeds this bank and the bank's the pins
    // without an inverter on either side (1,440 inverters)
    assign in_data[120*p +: 120] = ~in_stage_data_n;
  end

  // destination d takes slot j from partition d + alpha, or d + alpha + 1 where it wraps
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      for (int s = 0; s < 6; s++) begin
        low_src[d][s] = leg_group[6*d + (s - d + 6) % 6];
        high_src[d][s] = leg_group[6*d + (s - d + 5) % 6];
      end
    end
  end

  // slot select
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      for (int j = 0; j < 15; j++) begin
        logic [5:0] pick;
        logic [7:0] value;
        pick = leg_wrap[15*d + j] ? high_src[d] : low_src[d];
        value = '0;
        for (int s = 0; s < 6; s++) begin
          value = value | (leg_data[120*s + 8*j +: 8] & {8{pick[s]}});
        end
        next_data[120*d + 8*j +: 8] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      select_valid <= '0;
    end else begin
      select_valid <= leg_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_data <= next_data;
  end

endmodule
