// The sign-off bench may not look inside dut, so tb/unit/part/handoff.sh binds this watch into
// bicm_top beside it.
module hd_watch (
  input logic       clk,
  input logic       srst_n,
  input logic [5:0] done,
  input logic [5:0] hd_write,
  input logic [5:0] hd_read,
  input logic [5:0] grant,
  input logic [5:0] grant_wait,
  input logic       frame_out
);

  longint cycle = 0;
  int held = 0;
  int violations = 0;
  int handoffs = 0;
  int waits = 0;
  longint longest_wait = 0;
  longint waited [6];
  bit overwritten [6];
  bit reported [6];
  longint written_at [6];

  always @(posedge clk) begin
    cycle++;
    if (!srst_n) begin
      held = 0;
      for (int d = 0; d < 6; d++) begin
        overwritten[d] = 1'b0;
        reported[d] = 1'b0;
        waited[d] = 0;
      end
    end else begin
      held += int'(done[0]) - int'(frame_out);
      handoffs += int'(done[0]);
      for (int d = 0; d < 6; d++) begin

        // a write into a frame that the BCH decoder has not finished, then a read of that frame
        if (hd_read[d] && overwritten[d] && !reported[d]) begin
          $display("ERROR hd_watch: cycle %0d, u_part%0d reads hard decisions for the BCH decoder after a write at cycle %0d",
                   cycle, d, written_at[d]);
          violations++;
          reported[d] = 1'b1;
        end
        if (hd_write[d] && !grant[d]) begin
          $display("ERROR hd_watch: cycle %0d, u_part%0d writes its hard decisions without the grant", cycle, d);
          violations++;
        end
        if (frame_out) begin
          overwritten[d] = 1'b0;
          reported[d] = 1'b0;
        end else if (hd_write[d] && held > 0 && !overwritten[d]) begin
          overwritten[d] = 1'b1;
          written_at[d] = cycle;
        end

        // time spent ready for hand-off without the grant
        if (grant_wait[d] && !grant[d]) begin
          waited[d]++;
        end else if (waited[d] != 0) begin
          if (d == 0) begin
            waits++;
            if (waited[d] > longest_wait)
              longest_wait = waited[d];
            $display("hd_watch: cycle %0d (%0.0f ns), hand-off waited %0d cycles for the grant", cycle, $realtime,
                     waited[d]);
          end
          waited[d] = 0;
        end
      end
    end
  end

  final
    $display("HD_WATCH handoffs %0d waits %0d longest %0d violations %0d", handoffs, waits, longest_wait,
             violations);

endmodule

bind bicm_top hd_watch u_hd_watch (
  .clk        (clk),
  .srst_n     (srst_n),
  .done       (ctl_done),
  .hd_write   ({u_part5.hd_wr, u_part4.hd_wr, u_part3.hd_wr, u_part2.hd_wr, u_part1.hd_wr, u_part0.hd_wr}),
  .hd_read    ({u_part5.hd_rd_q, u_part4.hd_rd_q, u_part3.hd_rd_q, u_part2.hd_rd_q, u_part1.hd_rd_q,
                u_part0.hd_rd_q}),
  .grant      ({u_part5.ctl_hd_grant_q, u_part4.ctl_hd_grant_q, u_part3.ctl_hd_grant_q,
                u_part2.ctl_hd_grant_q, u_part1.ctl_hd_grant_q, u_part0.ctl_hd_grant_q}),
  .grant_wait ({u_part5.u_frame_ctl.state == 4'd7, u_part4.u_frame_ctl.state == 4'd7,
                u_part3.u_frame_ctl.state == 4'd7, u_part2.u_frame_ctl.state == 4'd7,
                u_part1.u_frame_ctl.state == 4'd7, u_part0.u_frame_ctl.state == 4'd7}),
  .frame_out  (u_bch.frame_out)
);
