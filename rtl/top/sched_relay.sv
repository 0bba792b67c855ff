module sched_relay (
  input  logic         clk,
  input  logic         srst_n,

  input  logic [2:0]   source,
  input  logic [5:0]   out_valid,
  input  logic [113:0] out_entry,

  output logic [5:0]   valid_copy,
  output logic [113:0] entry_copy
);

  logic        first_valid;
  logic [18:0] first_entry;
  logic        pick_valid;
  logic [18:0] pick_entry;

  always_comb begin
    pick_valid = 1'b0;
    pick_entry = '0;
    for (int p = 0; p < 6; p++) begin
      if (source == 3'(p)) begin
        pick_valid = out_valid[p];
        pick_entry = out_entry[19*p +: 19];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_entry <= pick_entry;
  end

  // The second stage has one copy for each partition, placed at its pins.
  // keep stops synthesis from merging the copies into one register.
  for (genvar p = 0; p < 6; p++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        valid_copy[p] <= 1'b0;
      end else begin
        valid_copy[p] <= first_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      entry_copy[19*p +: 19] <= first_entry;
    end
  end

endmodule
