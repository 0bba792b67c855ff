Top with the global-route repair kept, the pclk chain's ports and one clock gate's enable
======================================================================================

Run 28 builds the top with three changes from run 27:

* the top's SDCs (ca5aa2b): in func the pclk chain's scan pair
  (``scan_in[112]``, ``scan_out[112]``) counts from pclk with the APB
  budgets, and in shift presetn's hold into the clk reset synchroniser is
  false, as in func;
* the register file (763949f): the hand-off cycle counter counts on
  ``srst_n`` in place of a constant 1, which reached a clock gate's enable
  and stopped timing through that gate;
* the global-route stage (9b04149): the setup repair keeps the slew
  repair's buffers, a second slew repair follows it, and both slew repairs
  run with ``test_mode`` free of case analysis.

It ran with ``make LEVEL=bicm_top THREADS=8`` in a worktree of those commits
whose build folder held run 26's partition, with the partition's views
marked old (``make -o``), so the top reads run 26's partition as in run 27.
The partition's scripts at 9b04149 differ from run 26's (global-route
repair, SRAM clock rule), so this top is not what ``make`` would build from
that commit: the partition at 9b04149 is run 28's partition, built beside
it. Stage times are longer than run 27's because the machine also ran the
partition's detailed route and other jobs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - setup / hold at SS / FF, placed (ideal clock)
     - +11.7 / -0.5 ps
     - +12.8 / +0.2 ps
   * - clock latency at SS after the tree (registers)
     - 738.8 to 1,038.7 ps, mean 797.0, skew 299.9 ps
     - 697.2 to 968.6 ps, mean 778.2, skew 271.4 ps
   * - delay buffers that the tree builder put in
     - 142, 23 of them ahead of the hand-off counter's gate (CTS-0179 on 8 pins)
     - 131, no CTS-0179
   * - slew repair at global route
     - 1,606 slew and 9 capacitance misses, 2,383 buffers
     - 1,562 and 8, 2,350 buffers
   * - setup repair at global route (WNS first and last pass)
     - -476.9 to -808.8 ps, 363 buffers removed
     - -420.1 to -354.1 ps, none removed, 1,557 cells resized, 64 buffers
   * - second slew repair
     - none
     - 185 slew misses, 207 buffers
   * - hold repair at global route
     - 2,795 endpoints, to -44.6 ps
     - 2,529 endpoints, -89.0 to -72.4 ps, 46 buffers
   * - setup / hold after global route
     - -825.5 / -44.6 ps
     - -338.1 / -62.5 ps, no overflow
   * - setup TNS after global route
     - -409.9 ns
     - -507.0 ns
   * - cells after global route
     - 75,338
     - 75,930
   * - global route stage
     - 6,145 s
     - 8,887 s
   * - detailed route
     - 0 violations after 7 iterations, 3,289 s, peak 11.2 GB
     - 0 violations after 8 iterations (24,916, 5,177, 4,002, 138, 4, 1, 1, 0), 2,594 s, peak 11.2 GB
   * - final stage, flow report (extracted)
     - -542.2 ps setup, -476.3 ns in all; -92.8 ps hold
     - -335.5 ps setup, -664.4 ns in all; -74.4 ps hold
   * - clock latency at SS, routed (registers)
     - 796.2 to 1,034.4 ps, mean 875.1, skew 238.2 ps
     - 760.5 to 1,017.1 ps, mean 841.3, skew 256.6 ps (1% to 99%: 772.7 to 966.7 ps)
   * - cells, SLVT share (final)
     - 75,338, 6.2%
     - 75,930, 5.9%
   * - GDS
     - 548 s
     - 583 s

What changed and what did not
-----------------------------

The setup repair at global route no longer undoes the slew repair. It took
the worst slack from -420.1 to -354.1 ps with no buffer removed (run 27:
-476.9 to -808.8 ps with 363 removed), and the second slew repair found 185
pins over the limit after it and buffered them. The first target is now a
real leg, ``u_part5/sh_in_data[76]``, where run 27's was the pclk chain's
scan input. The hand-off counter's clock gate now passes timing: the tree
builder reported no CTS-0179, and its branch got no delay chain, so the
latest register at SS came down from 1,038.7 to 968.6 ps after the tree.

The worst legs launch late. After global route the worst path starts at
``u_shift/in_data[676]`` with its clock at 1,097.3 ps, against the registers'
mean of about 800 ps, and needs 659 ps through a chain of ``BUFx24`` and
``BUFx12f`` repeaters to ``u_part5``, whose pin takes it at 1,345.5 ps plus
the view's 72.3 ps setup:

.. code-block:: text

   u_shift/in_data[676]$_DFF_P_/CLK                        1097.3
   wire36608/Y (BUFx24_ASAP7_75t_SL)   25.4 fF   118.9     1632.1
   u_part5/sh_in_data[76]                                  1755.9
   slack                                                   -338.1

Those late clocks come from the stock tree on the thin band, which feeds
some leaf clusters from far branches. ``flow/retap.tcl`` (dbce260, not in
this run) moves such subtrees; on run 27's placement it took the spread at
SS from 299.9 to 83.6 ps.

After the final stage the worst endpoints are clock-gate enables in the
register tables (``u_regbank/u_reg_file/u_tables``), -335.5 ps at
``_12114_/ENA``. The path runs from ``u_bridge_clk/cmd_addr[4]`` through a
hold cell that the global-route stage's hold repair put on a shared net
(``hold39901``, ``HB4xp67``, 226.4 ps with a 267.8 ps slew), and the gate's
clock arrives 216.8 ps before the launching register's. The total negative
slack grew from -476.3 to -664.4 ns although the worst slack improved by
206.7 ps; which endpoints make up the growth was not broken down.

.. image:: images/28-top-route.png

.. image:: images/28-top-route-band.png

Sign-off's timing checks on the top
-----------------------------------

``signoff run signoff/bicm_top.toml --only slack,clocks,electrical -j 2``
(no sign-off, since it is a partial run) on this top, with the SDCs of
c1008a1:

.. code-block:: text

   OPEN  slack       setup/func/SS -0.33555 ns, cmd_addr[4] to
                     u_tables/_12114_/ENA, 5,146 of 33,178 endpoints,
                     661.4 ns in all (run 27: -0.54223 ns, 4,449, 474.9 ns)
                     setup/func/TT -0.13278 ns, setup/func/FF -0.018056 ns
                     hold/func/SS -0.064098 ns (in_llr[15] into
                     u_input/u_port/beat_llr[15], 21 endpoints);
                     hold/func/FF -0.074449 ns (380 endpoints)
                     output_setup/func/SS -0.084675 ns into in_ready
                     hold/shift/SS -0.75722 ns, u_bridge_pclk/req into
                     u_bridge_clk/u_req_sync/stage1
   OPEN  electrical  slew/func/SS 505 pins over 320 ps (run 27: 884),
                     worst wire39135/A 0.7124 ns and in_ready 0.7017 ns

The hold miss into ``u_since_handoff`` and the two shift misses of run 27
(presetn, ``scan_out[112]``) are gone. ``test_mode`` is no longer among the
slew misses (8 lines in run 27's SS report, none here). The shift mode's
worst hold is now the bridge's request into its clk synchroniser, which the
shift SDC times as a synchronous path between clk and pclk.

.. code-block:: text

   OPEN  clocks      port_skew/func/SS/clk 0.15935 ns (at most 0.044444),
                     u_input/u_port/beat_llr[25] at 1.001 ns, mean 0.8414;
                     47 of 111 port registers over (run 27: 62.2 ps)
                     slew/func/TT 249.71 ps (at most 60) at
                     u_regbank/u_bridge_reset_sync/srst_n; 173 of 15,308
                     pins over (run 27: 224.64 ps, 261 pins)

The port registers spread further than in run 27, with the input port's
registers up to 160 ps after the mean: the late leaf clusters that the
retap addresses.

The partition at 9b04149
------------------------

Beside the top, the partition ran again from its tree with the scripts of
9b04149 (``make LEVEL=ldpc_part THREADS=6 gds views`` in a build folder that
held run 26's partition): the SRAM clock rule with double spacing at the
default width, and the global-route stage's new repair order. Its first
detailed route was killed by the out-of-memory killer at 21.6 GB while
other jobs ran; the second ran beside the top's global and detailed route. The detailed
router peaks at about 28 GB on this block (26.1 GB in run 26).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 28
   * - SRAM clock lead at FF after the tree
     - -14.6 to +60.1 ps
     - the same (the placement estimate does not see the rule's width)
   * - setup / hold after global route
     - -21.8 / -3.6 ps
     - -33.4 / +8.1 ps
   * - global-route repair
     - 
     - 37 slew misses, 87 buffers; setup -59.4 to -33.1 ps, no buffer
       removed; hold 484 endpoints, -40.9 ps to +8.2 ps
   * - detailed route
     - 1 marker after 64 iterations, 9,367 s
     - 1 marker after 64 iterations (14,563, 1,718, 1,016, 27, 8, then 1
       from the 58th on), 10,170 s
   * - final stage, flow report (extracted)
     - -29.1 ps setup, +1.2 ps hold
     - -29.7 ps setup (-1.07 ns in all), +2.8 ps hold
   * - clock latency at SS, routed (registers)
     - 324.6 to 390.2 ps, skew 65.6 ps
     - 323.7 to 390.4 ps, skew 66.7 ps

The marker left is the same metal spacing on M2 at the clock pin of
``u_post3/u_macro`` (net ``sram_clock_8``), so the double width of the old
rule was not its cause. The top of run 28 does not read this partition: it
reads run 26's, as said above.

``signoff run signoff/ldpc_part.toml -j 8`` on this partition (with the
pending list of 5d0e83b): **SIGNOFF OPEN**, 26 checks passed; open: routing
(the M2 marker) and slack (setup -32.5 ps at SS, ``srst_n`` to
``u_sched_stream/_1262_/ENA``, 169 of 29,369 endpoints). drc passed on its
sample of 106 of 529 windows, as in run 26; hold, electrical, clocks, power
and ir passed.
