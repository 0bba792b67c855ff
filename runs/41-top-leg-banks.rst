Top with leg banks and register copies
======================================

Runs 40 to 42 build the top on the views of run 39's globally routed
partition (``6_abstract``, A0 RTL of 29cbe53), with the flow of this commit
on 6 threads (run 41) and 4 threads (runs 40 and 42). Run 40 is main's RTL
and flow, placed only, as the reference for this machine. Run 41 adds the
RTL of design review DR19 and DR21 (per-destination copies of the BCH byte
index, the schedule relay's last stage and the core reset; one register
bank on each shifter leg) and places each partition's two leg banks halfway
between its pins and the select register (``flow/plan_bicm_top.tcl``). Run
42 adds DR20 (the BCH merge in two register stages) and the leg banks
toward the partitions held inverted.

Cause and fix
-------------

In run 38 the legs between the shifter stage and the outer partitions
missed setup at SS by 250 to 282 ps with repeaters every 150 um and layer
assignment by resistance, and three single registers with loads along the
whole band (BCH byte index, relay, core reset) missed by 156 to 469 ps.
With the banks each leg is about 300 um. At placement with ideal clocks run
40 fails only in the BCH (9 paths, -107.7 ps, ``u_bch/live_byte[4][0]`` to
``byte_select[38]``); run 41 fails on one endpoint, the BCH's merge of the
six slices into ``selected_data`` (-26.8 ps), and run 42, with the merge in
two stages, meets setup at placement (+9.7 ps).

Run 41's first global route stopped in its first slew repair:

.. code-block:: text

   [ERROR GRT-0183] Net u_shift/_0239_: heap underflow during 3D maze routing.

The net is an ordinary scan connection inside the select array. The
router's 3D maze route has a known weakness with resistance-aware layer
assignment, which the top used for its long legs, and the banks halve those
legs, so the top's global route now runs without it. The second attempt
passed.

The leg banks took the top's synthesis to 54,001 cells, and with the BCH
merge to 54,118, against sign-off's size bar of 54,000 (1.5 times the
36,000 planned). The scan flops have only an inverted output, so a register
that drives another register or a port needs an inverter. The banks toward
the partitions now hold their data inverted, which removes both inverters
of each of their 720 bits: 52,623 cells (``signoff --only size``, run 42).
Mapping to the kit's weak xp cells was tried and gave 54,118, so the
mapping is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Run 38 (main flow, run 31's views)
     - Run 41
     - Run 42
   * - setup at SS, placed, ideal clock
     - (run 34: +12.8 ps)
     - -26.8 ps, 1 endpoint
     - +9.7 ps
   * - register clock at SS after the tree, 1% to 99%
     - 101.0 ps (routed)
     - 864.7 to 905.1 ps (40.4 ps), up to 1,102.7 ps
     - 845.8 to 887.0 ps (41.2 ps), up to 1,087.7 ps
   * - register clock at FF after the tree, 1% to 99%
     - 74.0 ps (routed)
     - 24.4 ps
     - 23.1 ps
   * - setup at SS, global route, after setup repair
     - 
     - -219.5 ps, 435 endpoints (``u_bch/selected_data[4]``)
     - -323.8 ps, 542 endpoints (a scan input, ``u_input/u_window/grid[5][43]/SI``)
   * - setup at SS / hold at FF, end of global route
     - -378.2 ps / -0.2 ps
     - -243.8 ps (TNS -88.7 ns) / -31.0 ps
     - not reached
   * - cells after synthesis (sign-off size)
     - 
     - 54,001 (fails)
     - 52,623 (passes)

No leg is among the 50 worst setup endpoints of run 41 at global route
(``runs/excerpts/41-top-grt.txt``). What is left:

- ``u_bch/selected_data`` at -243.8 ps, the merge that run 42 splits.
- ``u_input/u_window/grid[*][91..95]`` and others at -130 to -189 ps: the
  launching ``u_input/u_port/read_ptr[0]`` is clocked at 1,068.8 ps against
  895.0 ps at the capture, and an HB4 hold cell of 189.7 ps sits on a net
  that the setup path shares. The registers clocked above the 99th
  percentile (about 170, up to 1,102.7 ps) are the next clock item.
- Hold repair after the setup repair moved 2,542 delay cells onto their
  loads for 2,647 hold endpoints at FF (worst -76.8 ps at
  ``u_input/g_queue[3].u_queue/ready_q``, fed from a partition's
  ``ld_ready``) and took setup TNS from -18.3 ns to -88.7 ns. The hold
  misses follow the partition's fast view of run 39, written one corner a
  session.
- ``u_input/u_port/frame_rate[0]/SI`` at -211.4 ps is a scan hop of about
  1 mm from a spare flop, which the flow times at the functional period
  since it leaves ``scan_en`` free.

Unchecked and open
------------------

Run 41's global route took 5,497 s at 7.3 GB. Run 42's global route was
stopped in its hold repair, after a setup repair from -574.5 to -323.8 ps
whose worst endpoint is a scan input of the window grid (a shift path that
the flow times at the functional period, as above), so its worst functional
path was not read; neither top was routed, extracted or signed off. The 16 ``clk``
scan chains now hold up to 1,071 flops, over the 1,000 of the test plan
(design review DR22). The partition views are those of the A0 partition
without the leg change, whose sequencer the top's RTL now expects, so the
runs are physical trials only.
