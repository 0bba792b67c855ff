module bch_decoder (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         start,
  input  logic         size,
  input  logic [7:0]   groups,
  input  logic [3:0]   t,
  input  logic [2:0]   chan,
  output logic         busy,

  output logic         hd_rd,
  output logic [7:0]   hd_addr,
  input  logic         hd_valid,
  input  logic [359:0] hd_data,
  output logic         hd_release,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [2:0]   out_chan,
  output logic         out_err,

  output logic         frame_out,
  output logic         frame_failed
);

  localparam int LANES = 2;

  typedef enum logic [2:0] {
    IDLE,
    SYNDROME,
    SOLVE,
    SEARCH,
    OUTPUT
  } phase_t;

  phase_t      phase;

  // frame parameters
  logic        wide;
  logic [7:0]  group_count;
  logic [3:0]  capability;
  logic [2:0]  channel;
  logic [2:0]  pad_bits;
  logic [5:0]  last_byte;
  logic [7:0]  parity_bits;
  logic [3:0]  clamped_t;

  // reads of the hard decisions
  logic        issue;
  logic        issue_done;
  logic [7:0]  issue_group;
  logic [5:0]  issue_byte;
  logic        issue_last;
  logic [5:0]  read_byte;
  // hard decisions arrive six cycles after the read: the top's register,
  // the partition's three cycles, and the top's two registers back
  localparam int HD_LATENCY = 6;
  // partitions 0 to 2 form the west group, 3 to 5 the east group
  localparam int WEST_PARTS = 3;

  logic [HD_LATENCY-1:0] live;
  logic [5:0]  live_byte [HD_LATENCY-2];
  logic [35:0] select_copy;
  logic [7:0]  byte_select [6];
  logic [7:0]  partial [6];
  logic [7:0]  slice [6];
  logic [7:0]  west_partial;
  logic [7:0]  east_partial;
  logic [7:0]  merge_west;
  logic [7:0]  merge_east;
  logic        gathered;
  logic        merged;
  logic        selected;
  logic [7:0]  selected_data;
  logic        drained;
  logic [13:0] frame_bytes;

  // key equation and search
  logic        solver_start;
  logic        solver_done;
  logic        solver_failed;
  logic [3:0]  degree;
  logic [4:0]  syn_index;
  logic [15:0] syn_data;
  logic        syn_write;
  logic [4:0]  syn_write_index;
  logic [15:0] syn_write_data;
  logic        lam_init;
  logic [3:0]  lam_index;
  logic [15:0] lam_data;
  logic        lam_write;
  logic [3:0]  lam_write_index;
  logic [15:0] lam_write_data;
  logic        search_step;
  logic        search_step_d;
  logic        search_live;
  logic [16:0] search_position;
  logic [16:0] search_last;
  logic [15:0] root_position;
  logic [LANES-1:0] root;
  logic [3:0]  error_count;
  logic        correctable;

  // output pass
  logic        room;
  logic        load;
  logic        flush;
  logic        first_pending;
  logic [7:0]  accept_group;
  logic [5:0]  accept_byte;
  logic        accept_last;
  logic [12:0] accept_index;
  logic [7:0]  flip;
  logic [7:0]  keep_mask;

  assign clamped_t = (t > 4'd12) ? 4'd12 : t;
  assign parity_bits = size ? {clamped_t, 4'b0000} : {clamped_t, 4'b0000} - {3'b000, clamped_t, 1'b0};

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      wide <= size;
      group_count <= groups;
      capability <= clamped_t;
      channel <= chan;
      pad_bits <= parity_bits[2:0];
      last_byte <= 6'd44 - {1'b0, parity_bits[7:3]};
    end
  end

  assign busy = phase != IDLE;
  assign out_chan = channel;

  // phase control
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase <= IDLE;
      solver_start <= 1'b0;
      hd_release <= 1'b0;
      frame_out <= 1'b0;
      frame_failed <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      hd_release <= 1'b0;
      frame_out <= 1'b0;
      frame_failed <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            if (groups == 8'd0) begin
              hd_release <= 1'b1;
              frame_out <= 1'b1;
            end else begin
              phase <= SYNDROME;
            end
          end
        end
        SYNDROME: begin
          if (issue_done && drained) begin
            solver_start <= 1'b1;
            phase <= SOLVE;
          end
        end
        SOLVE: begin
          if (solver_done) begin
            if (solver_failed || degree == 4'd0) begin
              phase <= OUTPUT;
            end else begin
              phase <= SEARCH;
            end
          end
        end
        SEARCH: begin
          if (!search_step && !search_step_d) begin
            phase <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (load && accept_last) begin
            hd_release <= 1'b1;
          end
          if (out_valid && out_ready && out_last) begin
            frame_out <= 1'b1;
            frame_failed <= out_err;
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // read issue, 45 bytes a group
  assign issue_last = issue_group == group_count - 8'd1
                      && issue_byte == ((phase == OUTPUT) ? last_byte : 6'd44);
  assign issue = (phase == SYNDROME || phase == OUTPUT) && !issue_done && !flush
                 && !(phase == OUTPUT && out_valid && !out_ready);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hd_rd <= 1'b0;
      issue_done <= 1'b1;
    end else begin
      hd_rd <= issue;
      if (phase != OUTPUT && phase != SYNDROME) begin
        issue_done <= 1'b0;
      end else if (flush) begin
        issue_done <= 1'b0;
      end else if (issue && issue_last) begin
        issue_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase != OUTPUT && phase != SYNDROME) begin
      issue_group <= '0;
      issue_byte <= '0;
    end else if (flush) begin
      issue_group <= accept_group;
      issue_byte <= accept_byte;
    end else if (issue) begin
      if (issue_byte == 6'd44) begin
        issue_group <= issue_group + 8'd1;
        issue_byte <= '0;
      end else begin
        issue_byte <= issue_byte + 6'd1;
      end
    end
    if (issue) begin
      hd_addr <= issue_group;
      read_byte <= issue_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      live <= '0;
      gathered <= 1'b0;
      merged <= 1'b0;
      selected <= 1'b0;
    end else begin
      live <= flush ? '0 : {live[HD_LATENCY-2:0], hd_rd};
      gathered <= live[HD_LATENCY-1] && hd_valid && !flush;
      merged <= gathered && !flush;
      selected <= merged && !flush;
    end
  end

  always_ff @(posedge clk) begin
    live_byte[0] <= read_byte;
    for (int k = 1; k < HD_LATENCY - 2; k++) begin
      live_byte[k] <= live_byte[k-1];
    end
  end

  // The last stage of the byte index is copied once for each partition, so
  // that each copy drives only the select flops at its own partition's pins.
  // keep stops synthesis from merging the copies into one register.
  for (genvar p = 0; p < 6; p++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      select_copy[6*p +: 6] <= live_byte[HD_LATENCY-3];
    end
  end

  // one-hot over the eight byte positions of the partition, from byte 60p/8
  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      for (int j = 0; j < 8; j++) begin
        byte_select[p][j] <= select_copy[6*p +: 6] == 6'(60 * p / 8 + j);
      end
    end
  end

  // Each partition's 60 bits are reduced to a byte and registered next to its
  // pins, the slices of each half of the band are merged a cycle later, and
  // the two halves a cycle after that. A single 45-way selector, or one OR of
  // all six slices, spans the whole band and fails setup on the wire.
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      partial[p] = '0;
      for (int i = 60 * p; i < 60 * p + 60; i++) begin
        partial[p][i % 8] = partial[p][i % 8] | (byte_select[p][i / 8 - 60 * p / 8] & hd_data[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      slice[p] <= partial[p];
    end
  end

  always_comb begin
    west_partial = '0;
    east_partial = '0;
    for (int p = 0; p < WEST_PARTS; p++) begin
      west_partial = west_partial | slice[p];
    end
    for (int p = WEST_PARTS; p < 6; p++) begin
      east_partial = east_partial | slice[p];
    end
  end

  // group registers, each in its own process with keep as for select_copy
  (* keep *)
  always_ff @(posedge clk) begin
    merge_west <= west_partial;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_east <= east_partial;
  end

  // bit 8k of the group is the earlier bit and goes to bit 7
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      selected_data[7 - q] <= merge_west[q] | merge_east[q];
    end
  end

  assign drained = !hd_rd && live == '0 && !gathered && !merged && !selected;

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      frame_bytes <= '0;
    end else if (phase == SYNDROME && issue) begin
      frame_bytes <= frame_bytes + 14'd1;
    end
  end

  bch_syndrome u_syndrome (
    .clk         (clk),
    .wide        (wide),
    .clear       (phase == IDLE),
    .shift       (phase == SYNDROME && selected),
    .data        (selected_data),
    .read_index  (syn_index),
    .read_data   (syn_data),
    .write       (syn_write),
    .write_index (syn_write_index),
    .write_data  (syn_write_data)
  );

  bch_solver u_solver (
    .clk             (clk),
    .srst_n          (srst_n),
    .wide            (wide),
    .capability      (capability),
    .start           (solver_start),
    .done            (solver_done),
    .failed          (solver_failed),
    .degree          (degree),
    .syn_index       (syn_index),
    .syn_data        (syn_data),
    .syn_write       (syn_write),
    .syn_write_index (syn_write_index),
    .syn_write_data  (syn_write_data),
    .lam_init        (lam_init),
    .lam_index       (lam_index),
    .lam_data        (lam_data),
    .lam_write       (lam_write),
    .lam_write_index (lam_write_index),
    .lam_write_data  (lam_write_data)
  );

  // Chien search over e = 0 .. N-1, bit N-1-e of the frame
  assign search_step = phase == SEARCH && search_live && error_count != degree;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      search_step_d <= 1'b0;
    end else begin
      search_step_d <= search_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      search_live <= 1'b0;
    end else if (phase != SEARCH) begin
      search_live <= phase == SOLVE;
    end else if (search_step && search_position == search_last) begin
      search_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase != SEARCH) begin
      search_position <= '0;
    end else if (search_step) begin
      search_position <= search_position + 17'(LANES);
    end
    search_last <= {frame_bytes, 3'b000} - 17'(LANES);
    root_position <= search_position[15:0];
  end

  bch_chien #(
    .LANES (LANES)
  ) u_chien (
    .clk         (clk),
    .wide        (wide),
    .init        (lam_init),
    .write       (lam_write),
    .write_index (lam_write_index),
    .write_data  (lam_write_data),
    .read_index  (lam_index),
    .read_data   (lam_data),
    .step        (search_step),
    .root        (root)
  );

  bch_error_list #(
    .LANES (LANES)
  ) u_errors (
    .clk        (clk),
    .srst_n     (srst_n),
    .clear      (phase == IDLE),
    .root       (root),
    .position   (root_position),
    .count      (error_count),
    .byte_index (accept_index),
    .flip       (flip)
  );

  always_ff @(posedge clk) begin
    if (phase == SOLVE) begin
      correctable <= !solver_failed;
    end else if (phase == SEARCH) begin
      correctable <= error_count == degree;
    end
  end

  // A byte that finds the output register full is dropped and the reads
  // start again from it, because the hard-decision memory cannot be stalled.
  assign room = !out_valid || out_ready;
  assign load = phase == OUTPUT && selected && room;
  assign flush = phase == OUTPUT && selected && !room;
  assign accept_last = accept_group == group_count - 8'd1 && accept_byte == last_byte;
  assign keep_mask = accept_last ? 8'hFF << pad_bits : 8'hFF;

  always_ff @(posedge clk) begin
    if (phase != OUTPUT) begin
      accept_group <= '0;
      accept_byte <= '0;
      accept_index <= frame_bytes[12:0] - 13'd1;
      first_pending <= 1'b1;
    end else if (load) begin
      if (accept_byte == 6'd44) begin
        accept_group <= accept_group + 8'd1;
        accept_byte <= '0;
      end else begin
        accept_byte <= accept_byte + 6'd1;
      end
      accept_index <= accept_index - 13'd1;
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= (selected_data ^ (correctable ? flip : 8'h00)) & keep_mask;
      out_first <= first_pending;
      out_last <= accept_last;
      out_err <= accept_last && !correctable;
    end
  end

endmodule
