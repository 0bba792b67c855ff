module part_lanes #(
  parameter int LANES = 15,
  parameter int QD = 32,
  parameter int NSL = 3,
  parameter int NW2 = 2,
  localparam int QW = $clog2(QD),
  localparam int SW = $clog2(NSL),
  localparam int WW = (NW2 > 1) ? $clog2(NW2) : 1
) (
  input  logic                clk,
  input  logic                mask_lane0,

  input  logic [8*LANES-1:0]  post_in,
  input  logic [LANES-1:0]    rold_sign,
  input  logic [5*LANES-1:0]  rold_mag,
  input  logic                l0_edge,
  input  logic                l0_masked,
  input  logic                l0_delta,
  input  logic                l0_w2,
  input  logic [WW-1:0]       w2_l0_ptr,

  input  logic                l1_edge,
  input  logic                l1_first,
  input  logic                l1_masked,
  input  logic [4:0]          l1_index,
  input  logic [QW-1:0]       q_wr_ptr,

  input  logic                capture,
  input  logic [2:0]          offset,
  input  logic [SW-1:0]       res_wr_ptr,
  output logic [LANES-1:0]    parity,

  input  logic                w0_adv,
  input  logic                w0_direct,
  input  logic                w0_w2,
  input  logic                w0_masked,
  input  logic [4:0]          w0_index,
  input  logic [QW-1:0]       q_rd_ptr,
  input  logic [SW-1:0]       res_rd_ptr,
  input  logic [WW-1:0]       w2_w0_ptr,
  input  logic [WW-1:0]       w2_dl_ptr,
  input  logic                wr0_valid,

  output logic [16*LANES-1:0] chunk,
  output logic [8*LANES-1:0]  post_out
);

  // masking applies to lane 0 of the partition that holds it
  logic [LANES-1:0]   masked0;
  logic [LANES-1:0]   masked1;
  logic [LANES-1:0]   masked_w0;

  // q stage
  logic [8*LANES-1:0] q_next;
  logic [6*LANES-1:0] rold_next;
  logic [5*LANES-1:0] m_next;
  logic [8*LANES-1:0] l1_q;
  logic [5*LANES-1:0] l1_m;
  logic [LANES-1:0]   l1_hard;

  // two-minimum loop
  logic [4:0]         min1 [LANES];
  logic [4:0]         min2 [LANES];
  logic [4:0]         min_index [LANES];
  logic [LANES-1:0]   sign_xor;

  // one row of every store holds all lanes
  logic [8*LANES-1:0]  q_store [QD];
  logic [16*LANES-1:0] res_store [NSL];
  logic [16*LANES-1:0] res_next;
  logic [6*LANES-1:0]  w2_rold [NW2];
  logic [6*LANES-1:0]  w2_rnew [NW2];
  logic [6*LANES-1:0]  rnew_next;

  // write phase
  logic [8*LANES-1:0]  q_old;
  logic [16*LANES-1:0] res_head;
  logic [16*LANES-1:0] chunk_next;
  logic [8*LANES-1:0]  x_next;
  logic [8*LANES-1:0]  y_next;
  logic [8*LANES-1:0]  x_operand;
  logic [8*LANES-1:0]  y_operand;
  logic [8*LANES-1:0]  p_next;

  always_comb begin
    masked0 = '0;
    masked1 = '0;
    masked_w0 = '0;
    masked0[0] = mask_lane0 && l0_masked;
    masked1[0] = mask_lane0 && l1_masked;
    masked_w0[0] = mask_lane0 && w0_masked;
  end

  // q = sat(p - r_old) and m = min(|p - r_old|, 31); the masked edge reads with r_old = 0
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [8:0] p;
      logic signed [8:0] r;
      logic signed [8:0] diff;
      logic              clamp;
      p = $signed({post_in[8*l + 7], post_in[8*l +: 8]});
      r = $signed({4'd0, rold_mag[5*l +: 5]});
      if (masked0[l]) begin
        r = 9'sd0;
      end else if (rold_sign[l]) begin
        r = -r;
      end
      rold_next[6*l +: 6] = 6'(r);
      diff = p - r;
      // |diff| >= 32 either way, else the low five bits or their negation
      clamp = diff[8] ? (diff[8:5] != 4'b1111 || diff[4:0] == 5'd0) : diff[8:5] != 4'b0000;
      m_next[5*l +: 5] = clamp ? 5'd31 : diff[8] ? 5'(-diff[4:0]) : diff[4:0];
      q_next[8*l +: 8] = (diff > 9'sd127) ? 8'sd127 : (diff < -9'sd127) ? -8'sd127 : diff[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (l0_edge) begin
      l1_q <= q_next;
      l1_m <= m_next;
      for (int l = 0; l < LANES; l++) begin
        l1_hard[l] <= post_in[8*l + 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (l1_edge && !masked1[l]) begin
        if (l1_first) begin
          min1[l] <= l1_m[5*l +: 5];
          min2[l] <= 5'd31;
          min_index[l] <= l1_index;
          sign_xor[l] <= l1_q[8*l + 7];
          parity[l] <= l1_hard[l];
        end else begin
          if (l1_m[5*l +: 5] < min1[l]) begin
            min2[l] <= min1[l];
            min1[l] <= l1_m[5*l +: 5];
            min_index[l] <= l1_index;
          end else if (l1_m[5*l +: 5] < min2[l]) begin
            min2[l] <= l1_m[5*l +: 5];
          end
          sign_xor[l] <= sign_xor[l] ^ l1_q[8*l + 7];
          parity[l] <= parity[l] ^ l1_hard[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l1_edge) begin
      q_store[q_wr_ptr] <= l1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (l0_edge && l0_w2) begin
      w2_rold[w2_l0_ptr] <= rold_next;
    end
  end

  // offset applied once per sub-layer
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] m1;
      logic [4:0] m2;
      m1 = (min1[l] > {2'b00, offset}) ? min1[l] - {2'b00, offset} : 5'd0;
      m2 = (min2[l] > {2'b00, offset}) ? min2[l] - {2'b00, offset} : 5'd0;
      res_next[16*l +: 16] = {sign_xor[l], min_index[l], m2, m1};
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      res_store[res_wr_ptr] <= res_next;
    end
  end

  // r_new of the edge, the operands of its write-back and its record bits
  assign q_old = q_store[q_rd_ptr];
  assign res_head = w0_direct ? res_next : res_store[res_rd_ptr];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] head;
      logic        r_sign;
      logic [4:0]  r_mag;
      logic [7:0]  r_value;
      head = res_head[16*l +: 16];
      r_sign = !masked_w0[l] && (head[15] ^ q_old[8*l + 7]);
      r_mag = masked_w0[l] ? 5'd0 : (w0_index == head[14:10]) ? head[9:5] : head[4:0];
      r_value = r_sign ? 8'(-{3'd0, r_mag}) : {3'd0, r_mag};
      rnew_next[6*l +: 6] = r_value[5:0];
      chunk_next[16*l +: 16] = {r_sign, head[14:0]};
      // the delta pass of a weight-2 pair adds r_new - r_old to what the first edge wrote
      if (l0_delta) begin
        x_next[8*l +: 8] = post_in[8*l +: 8];
        y_next[8*l +: 8] = 8'($signed(w2_rnew[w2_dl_ptr][6*l +: 6])) - 8'($signed(w2_rold[w2_dl_ptr][6*l +: 6]));
      end else begin
        x_next[8*l +: 8] = q_old[8*l +: 8];
        y_next[8*l +: 8] = r_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w0_adv && w0_w2) begin
      w2_rnew[w2_w0_ptr] <= rnew_next;
    end
  end

  assign chunk = chunk_next;

  always_ff @(posedge clk) begin
    if (l0_delta || (w0_adv && !w0_w2)) begin
      x_operand <= x_next;
      y_operand <= y_next;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [8:0] sum;
      sum = $signed({x_operand[8*l + 7], x_operand[8*l +: 8]}) + $signed({y_operand[8*l + 7], y_operand[8*l +: 8]});
      p_next[8*l +: 8] = (sum > 9'sd127) ? 8'sd127 : (sum < -9'sd127) ? -8'sd127 : sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (wr0_valid) begin
      post_out <= p_next;
    end
  end

endmodule
