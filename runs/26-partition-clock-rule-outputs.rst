Partition with a narrower SRAM clock rule and buffered outputs
==============================================================

This run takes the partition of commit 0d3ebb3 through the flow with
``make`` from synthesis, in a worktree of its own: floorplan to global route
on eight threads, the detailed route on six, since the top's run 25 had the
other cores. It tests two changes against run 23:

* the SRAM clock branches keep double width on M4 only, with double
  spacing on M4 to M6, since run 23 left six rect-only markers on M5 of
  one branch, where the double width left jogs;
* every output port gets a buffer (``buffer_ports -inputs -outputs``),
  since 15 scan outputs were driven by their last flop.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 26
   * - setup at SS, placed (ideal clock)
     - +9.9 ps
     - +9.9 ps
   * - setup at SS after the tree
     - -22.1 ps
     - -41.9 ps
   * - setup at SS after global route
     - -23.4 ps
     - -21.8 ps
   * - hold at FF after global route
     - +10.0 ps
     - -3.6 ps
   * - cells after global route
     - 57,586
     - 57,756
   * - clock latency at SS (registers)
     - 317.9 to 382.8 ps, skew 64.9 ps
     - 348.8 to 413.3 ps, skew 64.5 ps
   * - worst hold slack at an SRAM input after the tree
     - 26.0 ps
     - 30.6 ps
   * - setup at SS, extracted (flow report)
     - -17.1 ps
     - -29.1 ps
   * - hold at FF, extracted (flow report)
     - +2.5 ps
     - +1.2 ps
   * - clock latency at SS, routed
     - 317.9 to 382.8 ps, skew 64.9 ps
     - 324.6 to 390.2 ps, skew 65.6 ps

The tree stage's log reports 2,709 hold buffers, against 216 in run 23,
although both repairs grew the area by 1.1% and the cell counts after the
tree differ by 176. The two counts were not reconciled.

Detailed route
--------------

.. code-block:: text

   iteration   0       1      2      3   4 ...   63
   violations  22,082  2,536  1,492  56  3 ...   1

The route took 2 hours 36 minutes on six threads (peak 28.2 GB). The rect-only
markers of run 23 on M5 are gone. One marker is left, a metal spacing on M2
at the clock pin of ``u_post3/u_macro``, net ``sram_clock_8``:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_post3/u_macro net:sram_clock_8
     bbox = (162.3830, 188.9910) - (162.4000, 189.0090) on Layer M2

Sign-off
--------

``signoff run signoff/ldpc_part.toml -j 7 --record`` on this run's
databases ended in SIGNOFF FAIL with 24 checks passing, among them rtl
(every item proved), equiv, gatesim, drc (0 violations), lvs, mutants (26
of 30 and 17 of 20), coverage (99.8% of lines, 99.6% of branches), clocks,
crossings, power (75.9 mW) and ir (0.37%). Electrical passes now, and failed
only because its pending row was no longer needed (the row is removed).
Routing is open on the one marker, and slack at -29.1 ps at SS, from
``u_post_mem/cmd_own[3]`` to ``u_post5/u_macro/wd_in[4]``, 161 of 29,369
endpoints (hold +1.2 ps at FF). The floorplan check passes on the placed
partition, whose placement stages ran on eight threads.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 541 s
   OPEN  slack        35 of 36 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1408 s
   OPEN  routing      5 of 6 items passed, 1423 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  rtl          7 of 7 items passed, 1580 s
   SIGNOFF FAIL ldpc_part (not signed off): 24 passed; failed: electrical; open: routing, slack

The top of run 25 reads run 23's partition, not this one.
