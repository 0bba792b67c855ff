// The sign-off bench may not look inside dut, so tb/unit/part/reset_watch.sh binds this watch into
// every partition beside it.
module reset_watch (
  input logic        clk,
  input logic        srst_n,
  input logic        busy,
  input logic        iter_end,
  input logic        clean,
  input logic        done,
  input logic        limit,
  input logic [5:0]  iters,
  input logic        sh_valid,
  input logic        hd_valid,
  input logic        sch_valid,
  input logic [18:0] sch_entry,
  input logic        ld_idle
);

  longint cycle = 0;
  int checked = 0;
  int violations = 0;
  bit applied = 1'b0;

  // outputs are sampled on the falling edge, after the rising edge that took srst_n
  always @(negedge clk) begin
    cycle++;
    if (applied) begin
      checked++;
      if ({busy, iter_end, clean, done, limit, iters, sh_valid, hd_valid, sch_valid, sch_entry, ld_idle}
          !== 34'd1) begin
        violations++;
        if (violations <= 5)
          $display("ERROR reset_watch: cycle %0d, %m in reset: busy %0d iter_end %0d clean %0d done %0d limit %0d iters %0d sh_out_valid %0d hd_valid %0d sch_out_valid %0d sch_out_entry %h ld_idle %0d",
                   cycle, busy, iter_end, clean, done, limit, iters, sh_valid, hd_valid, sch_valid,
                   sch_entry, ld_idle);
      end
    end
    applied = !srst_n;
  end

  final
    $display("RESET_WATCH checked %0d violations %0d", checked, violations);

endmodule

bind ldpc_part reset_watch u_reset_watch (
  .clk       (clk),
  .srst_n    (srst_n),
  .busy      (ctl_busy),
  .iter_end  (ctl_iter_end),
  .clean     (ctl_clean),
  .done      (ctl_done),
  .limit     (ctl_limit),
  .iters     (ctl_iters),
  .sh_valid  (sh_out_valid),
  .hd_valid  (hd_valid),
  .sch_valid (sch_out_valid),
  .sch_entry (sch_out_entry),
  .ld_idle   (ld_idle)
);
