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

  logic [5:0]   low_src [6];
  logic [5:0]   high_src [6];
  logic [719:0] next_data;

  // destination d takes slot j from partition d + alpha, or d + alpha + 1 where it wraps
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      for (int s = 0; s < 6; s++) begin
        low_src[d][s] = out_group[6*d + (s - d + 6) % 6];
        high_src[d][s] = out_group[6*d + (s - d + 5) % 6];
      end
    end
  end

  // slot select
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      for (int j = 0; j < 15; j++) begin
        logic [5:0] pick;
        logic [7:0] value;
        pick = out_wrap[15*d + j] ? high_src[d] : low_src[d];
        value = '0;
        for (int s = 0; s < 6; s++) begin
          value = value | (out_data[120*s + 8*j +: 8] & {8{pick[s]}});
        end
        next_data[120*d + 8*j +: 8] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= next_data;
  end

endmodule
