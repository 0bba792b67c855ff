module part_sched_stream (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        cfg_we,
  input  logic [8:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  input  logic        start,
  input  logic        stop,
  input  logic [8:0]  base,
  input  logic [10:0] count,
  input  logic [3:0]  room,
  input  logic        entry_taken,

  output logic [1:0]  mem_ce,
  output logic [1:0]  mem_we,
  output logic [7:0]  mem_addr [2],
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata [2],

  output logic        sch_valid,
  output logic [18:0] sch_entry
);

  logic        active;
  logic [10:0] count_q;
  logic [8:0]  base_q;

  // position of the next entry and of the first entry of the block row
  logic [10:0] index;
  logic [8:0]  word;
  logic [1:0]  pos;
  logic [10:0] row_index;
  logic [8:0]  row_word;
  logic [1:0]  row_pos;
  logic [1:0]  sub_layer;

  logic        fetch;
  logic        fetch_d;
  logic        fetch_macro;
  logic [1:0]  fetch_pos;
  logic [18:0] fetched;
  logic        skip;
  logic [3:0]  in_flight;

  logic        cfg_pending;
  logic [8:0]  cfg_pending_addr;
  logic [63:0] cfg_pending_data;

  // no reset on the pending write, which has been reported done; the stream is
  // idle under reset, so the write takes the next memory cycle
  always_ff @(posedge clk) begin
    if (cfg_we) begin
      cfg_pending <= 1'b1;
    end else if (!fetch) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_we) begin
      cfg_pending_addr <= cfg_addr;
      cfg_pending_data <= cfg_data;
    end
  end

  // one word read per entry; a pending configuration write takes the next cycle
  assign fetch = active && !skip && !(cfg_pending && fetch_d) && in_flight < room;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_ce[m] = 1'b0;
      mem_we[m] = 1'b0;
      mem_addr[m] = cfg_pending_addr[7:0];
      if (fetch && word[8] == 1'(m)) begin
        mem_ce[m] = 1'b1;
        mem_addr[m] = word[7:0];
      end else if (cfg_pending && !fetch && cfg_pending_addr[8] == 1'(m)) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = 1'b1;
      end
    end
  end

  assign mem_wdata = cfg_pending_data;
  assign fetched = 19'(mem_rdata[fetch_macro] >> (19 * fetch_pos));

  // each block row goes out four times, once for every sub-layer; the entry read
  // after a LAST is dropped because the next one is known only then
  always_ff @(posedge clk) begin
    if (!srst_n || stop) begin
      active <= 1'b0;
      fetch_d <= 1'b0;
      skip <= 1'b0;
      sub_layer <= 2'd0;
    end else if (start) begin
      active <= count != 11'd0;
      count_q <= count;
      base_q <= base;
      index <= 11'd0;
      word <= base;
      pos <= 2'd0;
      row_index <= 11'd0;
      row_word <= base;
      row_pos <= 2'd0;
      sub_layer <= 2'd0;
      fetch_d <= 1'b0;
      skip <= 1'b0;
    end else begin
      fetch_d <= fetch;
      skip <= 1'b0;
      if (fetch_d && !skip && fetched[18]) begin
        skip <= 1'b1;
        sub_layer <= sub_layer + 2'd1;
        if (sub_layer == 2'd3) begin
          if (index == count_q) begin
            index <= 11'd0;
            word <= base_q;
            pos <= 2'd0;
            row_index <= 11'd0;
            row_word <= base_q;
            row_pos <= 2'd0;
          end else begin
            row_index <= index;
            row_word <= word;
            row_pos <= pos;
          end
        end else begin
          index <= row_index;
          word <= row_word;
          pos <= row_pos;
        end
      end else if (fetch) begin
        index <= index + 11'd1;
        pos <= (pos == 2'd2) ? 2'd0 : pos + 2'd1;
        if (pos == 2'd2) begin
          word <= word + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_macro <= word[8];
      fetch_pos <= pos;
    end
  end

  // entries read but not yet in the own sequencer's fifo
  always_ff @(posedge clk) begin
    if (!srst_n || stop || start) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(fetch) - 4'(fetch_d && skip) - 4'(entry_taken);
    end
  end

  // partitions that do not store the schedule drive zeros
  always_ff @(posedge clk) begin
    if (!srst_n || stop || !fetch_d || skip) begin
      sch_valid <= 1'b0;
      sch_entry <= 19'd0;
    end else begin
      sch_valid <= 1'b1;
      sch_entry <= fetched;
    end
  end

endmodule
