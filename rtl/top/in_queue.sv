module in_queue #(
  parameter int          DEPTH = 2,
  parameter logic [2:0]  INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        seg_valid,
  input  logic [2:0]  seg_part,
  input  logic        seg_half,
  input  logic        seg_stride,
  input  logic [7:0]  seg_group,
  input  logic [1:0]  seg_bank,
  input  logic [5:0]  seg_low,
  input  logic [5:0]  seg_high,
  input  logic [1:0]  seg_writes,
  input  logic [95:0] seg_llr,
  output logic        pop,

  output logic        ld_valid,
  output logic        ld_half,
  output logic [9:0]  ld_addr,
  output logic [14:0] ld_mask,
  output logic [89:0] ld_llr,
  input  logic        ld_ready,
  input  logic        ld_idle,

  output logic        part_idle,
  output logic        idle
);

  localparam int SLOTS = 6;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // The partition banks word w = 4g + b by w mod 3 and needs a cycle between
  // two writes to one bank, so sub-blocks 0 and 3 of a group never go back to
  // back, and a segment whose first write would meet the bank of the write
  // before takes its second order where it has one.
  function automatic logic [1:0] issue_block(input logic [1:0] final_index, input logic [1:0] first,
                                             input logic second, input logic [1:0] index);
    logic [7:0] order;
    case (final_index)
      2'd3: order = second ? 8'b11_10_00_01 : 8'b11_10_01_00;
      2'd2: begin
        case (first)
          2'd0: order = second ? 8'b00_00_10_01 : 8'b00_10_01_00;
          2'd1: order = second ? 8'b00_01_11_10 : 8'b00_11_10_01;
          2'd2: order = 8'b00_11_10_00;
          default: order = 8'b00_11_01_00;
        endcase
      end
      2'd1: begin
        if (first == 2'd3) begin
          order = 8'b0000_11_00;
        end else if (second) begin
          order = {4'b0000, first, first + 2'd1};
        end else begin
          order = {4'b0000, first + 2'd1, first};
        end
      end
      default: order = {6'd0, first};
    endcase
    return order[2*index +: 2];
  endfunction

  function automatic logic [1:0] bank_of(input logic [1:0] group_bank, input logic [1:0] block);
    return 2'((3'(group_bank) + 3'(block)) % 3'd3);
  endfunction

  logic [123:0]          slot [SLOTS];
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      move;
  logic [SLOTS-1:0]      leave;
  logic [SLOTS-1:0]      kept;
  logic [SLOTS-1:0]      take;
  logic [123:0]          incoming;
  logic                  push;
  logic [1:0]            push_lead;
  logic                  retire;
  logic                  head_valid;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] returned;
  logic [COUNT_BITS-1:0] returned_left;
  logic [COUNT_BITS-1:0] owed;
  logic                  retire_owed;

  logic                head_half;
  logic                head_stride;
  logic [7:0]          head_group;
  logic [1:0]          head_bank;
  logic [1:0]          head_lead;
  logic [5:0]          head_low;
  logic [5:0]          head_high;
  logic [1:0]          head_writes;
  logic [95:0]         head_llr;

  logic                ready_q;
  logic [1:0]          step;
  logic                swap;
  logic                swap_q;
  logic [1:0]          last_bank;
  logic                last_valid;
  logic [1:0]          block;
  logic [1:0]          pick;
  logic [7:0]          group;
  logic [1:0]          group_bank;
  logic                last_write;
  logic                issue;
  logic [3:0]          lane_low;
  logic [3:0]          lane_high;
  logic                trim_low;
  logic                trim_high;
  logic [14:0]         mask;
  logic [23:0]         lanes;
  logic [23:0]         llr_q;

  // segment store
  // segments move one slot a cycle towards the head and enter at the tail, or
  // at slot 0 or 1 when no older segment lies behind, so only two slots need a data select
  assign push = seg_valid && (seg_part == INDEX);
  assign push_lead = bank_of(seg_bank, issue_block(seg_writes, seg_low[1:0], 1'b0, 2'd0));
  assign incoming = {seg_half, seg_stride, seg_group, seg_bank, push_lead, seg_low, seg_high, seg_writes,
                     seg_llr};

  always_comb begin
    logic freed;
    freed = retire;
    move = '0;
    for (int i = 0; i < SLOTS - 1; i++) begin
      move[i] = slot_valid[i+1] && (!slot_valid[i] || freed);
      freed = move[i];
    end
    leave = {move[SLOTS-2:0], retire};
    kept = move | (slot_valid & ~leave);
    take = '0;
    if (kept == '0) begin
      take[0] = push;
    end else if (kept == SLOTS'(1)) begin
      take[1] = push;
    end else begin
      take[SLOTS-1] = push;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= kept | take;
    end
  end

  // adjacent slots hold opposite polarities, so a move needs no inverter behind the QN-only flops
  // slots 0 and 1 select by the slot behind them, which is valid exactly when they move
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (take[i] || move[i]) begin
        slot[i] <= slot_valid[i+1] ? ~slot[i+1] : (((SLOTS - 1 - i) % 2 == 1) ? ~incoming : incoming);
      end
    end
    for (int i = 2; i < SLOTS - 1; i++) begin
      if (move[i]) begin
        slot[i] <= ~slot[i+1];
      end
    end
    if (take[SLOTS-1]) begin
      slot[SLOTS-1] <= incoming;
    end
  end

  assign head_valid = slot_valid[0];
  assign {head_half, head_stride, head_group, head_bank, head_lead, head_low, head_high, head_writes, head_llr} =
         ((SLOTS - 1) % 2 == 1) ? ~slot[0] : slot[0];

  // credits
  // the segment stage holds DEPTH credits and the store SLOTS places, so up to
  // SLOTS - DEPTH credits go back while their segments still wait here
  assign retire_owed = retire && (returned == '0);
  assign returned_left = returned - COUNT_BITS'(retire && !retire_owed);
  assign owed = stored + COUNT_BITS'(push) - COUNT_BITS'(retire) - returned_left;
  assign pop = retire_owed || ((owed != '0) && (32'(returned_left) < SLOTS - DEPTH));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stored <= '0;
      returned <= '0;
    end else begin
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(retire);
      returned <= returned_left + COUNT_BITS'(pop && !retire_owed);
    end
  end

  // assertion-only flag, set by the first cycle of reset, because srst_n
  // can start high before reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && reset_seen) begin
      assert (!(take[SLOTS-1] && kept[SLOTS-1]));
    end
  end

  // one write per sub-block
  // a parity segment writes one slot in successive groups
  assign swap = (step == 2'd0) ? (last_valid && (last_bank == head_lead)) : swap_q;
  assign block = head_stride ? head_low[1:0] : issue_block(head_writes, head_low[1:0], swap, step);
  assign pick = head_stride ? step : block;
  assign group = head_stride ? head_group + 8'(step) : head_group;
  assign group_bank = head_stride ? bank_of(head_bank, step) : head_bank;
  assign last_write = step == head_writes;
  assign issue = head_valid && ready_q;
  assign retire = issue && last_write;

  // lanes L to H of the segment's places, less an end lane the sub-block misses
  assign lane_low = head_low[5:2];
  assign lane_high = head_stride ? head_low[5:2] : head_high[5:2];
  assign trim_low = !head_stride && (block < head_low[1:0]);
  assign trim_high = !head_stride && (block > head_high[1:0]);

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      mask[k] = (4'(k) >= lane_low) && (4'(k) <= lane_high) && !(trim_low && (4'(k) == lane_low)) &&
                !(trim_high && (4'(k) == lane_high));
    end
    for (int j = 0; j < 4; j++) begin
      lanes[6*j +: 6] = head_llr[6*(4*j + 32'(pick)) +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step <= '0;
      swap_q <= 1'b0;
      last_bank <= '0;
      last_valid <= 1'b0;
      ready_q <= 1'b0;
      ld_valid <= 1'b0;
      part_idle <= 1'b0;
    end else begin
      ready_q <= ld_ready;
      part_idle <= ld_idle;
      ld_valid <= issue;
      last_valid <= issue;
      if (issue) begin
        step <= last_write ? 2'd0 : step + 2'd1;
        swap_q <= swap;
        last_bank <= bank_of(group_bank, block);
      end
    end
  end

  // slot k takes lane entry k mod 4, and the mask picks the real ones
  always_ff @(posedge clk) begin
    if (issue) begin
      ld_half <= head_half;
      ld_addr <= {group, block};
      ld_mask <= mask;
      llr_q <= lanes;
    end
  end

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      ld_llr[6*k +: 6] = llr_q[6*(k % 4) +: 6];
    end
  end

  assign idle = (slot_valid == '0) && !ld_valid;

endmodule
