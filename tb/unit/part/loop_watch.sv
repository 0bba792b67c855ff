// The sign-off bench may not look inside dut, so tb/unit/part/loop_watch.sh binds this watch into
// every partition beside it. It counts the events of the posterior loop that the shifter's leg
// registers lengthen, so that a run can be shown to reach them.
module loop_watch (
  input logic clk,
  input logic srst_n,
  input logic decode_run,
  input logic edge_hit,
  input logic edge_masked,
  input logic edge_issue,
  input logic delta_hit,
  input logic delta_issue,
  input logic hand_issue,
  input logic write_start,
  input logic write_direct,
  input logic capture,
  input logic posted
);

  longint edge_stalls = 0;
  longint masked_edges = 0;
  longint delta_waits = 0;
  longint delta_passes = 0;
  longint handoff_reads = 0;
  longint direct_starts = 0;
  longint queued_starts = 0;
  longint direct_held = 0;
  longint posted_writes = 0;

  always @(posedge clk) begin
    if (srst_n) begin
      edge_stalls += longint'(decode_run && edge_hit);
      masked_edges += longint'(edge_issue && edge_masked);
      delta_waits += longint'(decode_run && delta_hit);
      delta_passes += longint'(delta_issue);
      handoff_reads += longint'(hand_issue);
      direct_starts += longint'(write_start && write_direct);
      queued_starts += longint'(write_start && !write_direct);
      direct_held += longint'(capture && write_direct && !write_start);
      posted_writes += longint'(posted);
    end
  end

  final
    $display("LOOP_WATCH %m edge_stalls %0d masked_edges %0d delta_waits %0d delta_passes %0d handoff_reads %0d direct_starts %0d queued_starts %0d direct_held %0d posted_writes %0d",
             edge_stalls, masked_edges, delta_waits, delta_passes, handoff_reads, direct_starts, queued_starts,
             direct_held, posted_writes);

endmodule

// an edge held by the scoreboard, a delta pass held by the first edge's write, and the start of a
// sub-layer's write phase
bind ldpc_part loop_watch u_loop_watch (
  .clk          (clk),
  .srst_n       (srst_q),
  .decode_run   (decode_run),
  .edge_hit     (u_sequencer.h_valid && !u_sequencer.h_handoff && !u_sequencer.h_w2 && !u_sequencer.delta_pending
                 && u_sequencer.h_fresh && u_sequencer.h_hit),
  .edge_masked  (u_sequencer.h_masked),
  .edge_issue   (u_sequencer.issue_edge),
  .delta_hit    (u_sequencer.delta_pending && u_sequencer.d_fresh && u_sequencer.d_hit),
  .delta_issue  (u_sequencer.issue_delta),
  .hand_issue   (u_sequencer.issue_hand),
  .write_start  (w0_adv && w0_index == 5'd0),
  .write_direct (w0_direct),
  .capture      (capture),
  .posted       (u_post_mem.wr_valid && !u_post_mem.wr_direct)
);
