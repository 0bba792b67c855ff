Partition with the shift split, chains ordered by clock leaf
============================================================

This run takes the partition of commit 3394e55 (the shift split into
``sh_out_group`` and ``sh_out_wrap``) through the clock tree, with three flow
changes judged against run 14: a placement density of 0.50 in place of 0.60,
flops named after their registers at synthesis, and the scan chains stitched
again after the tree so that neighbours on a chain share a clock leaf. Eight
threads.

Hold buffers
------------

Of the 6,368 hold cells of run 14, 5,870 drove a scan flop's SI pin: the
chains were stitched by location at global placement and crossed from one
clock leaf to another every few flops, so each shift hop took the skew
between two leaves. ``flow/scan_order.tcl`` walks every chain after the tree
and stitches its flops again, leaf by leaf in nearest order, with the same
ends and the same last flop. The leaf changes along the 16 chains fell from
11,152 to 3,423, and hold repair after the tree added about 2,570 cells
instead of 6,428.

.. code-block:: text

   scan order: 12812 links, leaf changes along the chains 11152 before and 3423 after
   ss: 12812 registers, latency 328.1 to 387.1 ps, mean 362.3, 1% to 99% 336.7 to 382.9, skew 59.0
   ff: 12812 registers, latency 191.7 to 229.8 ps, mean 211.9, 1% to 99% 194.7 to 225.3, skew 38.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, clock tree
     - Run 16, clock tree
   * - WNS at SS
     - -114.2 ps
     - -126.5 ps
   * - TNS at SS
     - -64.3 ns
     - -45.9 ns
   * - hold at FF
     - +5.2 ps
     - -12.8 ps (repair stopped at its margin)
   * - cells
     - 58,798
     - 54,976
   * - utilization
     - 58.2%
     - 57.4%
   * - skew at SS
     - 91.2 ps
     - 59.0 ps

Global route
------------

Global route did not end: after 21 of its 50 extra iterations (13 minutes)
overflow was still left and the run was stopped. A diagnostic global route
of three iterations with congestion allowed showed where:

.. code-block:: text

   M5             1084834        288890           26.63%             0 /  3 / 129
   Total          4170645       1275564           30.58%             1 /  6 / 135

All markers but one are vertical, at 120 to 140 um in y and 80 to 180 um in
x, which is the south edge of the SRAM row at the mouths of the middle pin
channels. The nets are SRAM read data (``post_rdata``, ``check_rdata``). At
the lower density the placer had moved cells up to the row's edge, where the
read data leaves each channel. The next run keeps the rows just below each
mouth empty (12 um either side of the channel, 8 um deep).

The worst setup paths after the tree still end at posterior SRAM write data,
and the SRAM clock branches reached leads of -13.2 to +17.8 ps at FF against
the 50 ps aimed at; the command register of commit f87353c is the fix, so
this run was not taken further.
