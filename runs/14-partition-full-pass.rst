Partition through the whole flow
================================

This run takes the partition from the RTL of commit d96dc90 through every
stage with ``make``: synthesis, floorplan, spare groups and scan in global
placement, placement, clock tree, global route, detailed route, fill,
extraction, GDS and the routed views. Eight threads throughout.

Scan enable
-----------

The first pass of the day stalled in global route. Its first global route
took 9 minutes and the incremental route after timing repair had not ended
after 30 minutes. The log named the cause:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 13037 terminals.

The functional SDC holds ``scan_en`` at 0, so no repair stage buffered its
net. The repairing stages now lift that case analysis
(``flow/scan_enable.tcl``), and sign-off still holds it in each mode. With
the net buffered (581 cells), the first global route took 3 min 47 s and the
whole stage 15 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - WNS at SS
     - +4.6 ps (ideal clock)
     - -114.2 ps
     - -200.9 ps
   * - TNS at SS
     - 0
     - -64.3 ns
     - -63.1 ns
   * - hold at FF
     - -6.5 ps (ideal clock)
     - +5.2 ps
     - +9.3 ps
   * - cells
     - 50,099
     - 58,798
     - 59,275
   * - utilization
     - 55.4%
     - 58.2%
     - 58.3%
   * - SLVT share
     - 5.4%
     - 7.2%
     - 8.7%
   * - stage time
     - 4 min 5 s
     - 5 min 43 s
     - 14 min 51 s

Spare groups and chains, from the global placement log:

.. code-block:: text

   spares: site stop_term at 113.4 6.5 um (143 cells), groups 02 and 08 at 3.7 and 20.5 um
   spares: 54 groups, 1404 cells, 2.84% of 49490 standard cells
   scan: 16 chains of 799 to 800 flops, list in build/flow/ldpc_part/scan_chains.txt

The clock tree reaches the registers as follows. Hold repair after the tree
added 6,428 buffers, 11% of the cells.

.. code-block:: text

   ss: 12792 registers, latency 297.5 to 388.6 ps, mean 338.3, 1% to 99% 318.1 to 368.0, skew 91.2
   ff: 12792 registers, latency 172.4 to 226.1 ps, mean 196.5, 1% to 99% 183.4 to 214.8, skew 53.8

Global routing left no overflow, with 28.6% of the capacity in use after the
M2 and M3 adjustments of 0.50 and 0.35. The worst setup path at global route
runs from the sequencer's state into a posterior SRAM's write data:

.. code-block:: text

                      389.4  389.4   clock network delay (propagated)
                  ...
     1   44.7   15.2   31.7 1084.6 v u_post1/place9051/Y (BUFx12f_ASAP7_75t_SL)
               386.5  171.4 1256.0 v u_post1/u_macro/wd_in[116] (fakeram_256x128)
                      233.6 1122.5   clock network delay (propagated)
                            -200.9   slack (VIOLATED)

Three causes add up there. The SRAM's clock arrives 156 ps before the
launching register's at SS (its branch, aimed at a lead of 20 ps at FF, is
mostly wire and slows less at SS). The path holds about 600 ps of bank and
load selection after the register. The last wire climbs the pin channel with
a slew of 386 ps. A lead aimed at SS, and a register in front of each
posterior SRAM input, are the fixes for the next netlist.

Detailed route
--------------

The first detailed route ran with the router's default end of 64 iterations.
Its iteration 0 took 47 min 51 s on 8 threads (4 h 47 min of processor time,
25 GB) and left 24,586 violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    518      0    424      0     68      0
   EOL                  0    791      0    180      0    242      0     27      0      5
   Metal Spacing       97    443      0   1440      0   1123      0    332      0     46
   Recheck             17   3924      0   2851      0   1021      0    244      0     35
   Short                0   1201     54    662     33    898     53    317     15     96
   eolKeepOut           0   5058      0    786      0   1302      0    181      0     21

Iteration 1 had reached only 10% after 7 minutes, as in run 12, so the route
would not have converged in the time left. It was stopped. A second route
with ``DRT_END_ITER=1`` repeated iteration 0 exactly (24,586 violations) and
went on into iteration 1, since the router counts from 0, and was stopped
there too. The third, with ``DRT_END_ITER=0``, ended after iteration 0 in
45 min 28 s, so that fill, extraction, GDS and the full sign-off could run on
a routed database with its violations.

The violations of iteration 0 lie in the logic band under the SRAM row, not in
the SRAM pin channels. Counted in bins of 22.5 by 20.7 um (west to east, north
row first; the SRAM row is the top four rows):

.. code-block:: text

       6     4     3     3     3     6    39     0     3     5
       2    12     1     0     0    46   102     1     2     0
       2    11    22     0     1    88    78     0    18     0
       0    56    22    63    15    56    88    13    16     0
       8   219   298   662   880   951   732   266   110    10
       4     9   339   676  1525  1450   697   442   112    31
       3   107   783   931  1005  1221   781   881   261    10
      17    15   111   727   862   698   825   667   114    34
       0     0    29   645   991   565   165     8    29    66
       0     0    96   354   623   391   194    47   121     1

Up to 1,525 violations stand in one bin in the middle of the band, where the
lanes and the sequencer were placed at the placer's density target of 0.60,
while the band as a whole is about 42% full (9,939 um² of cells at global
route on about 23,700 um²). Five routing layers do not serve that local
density on ASAP7. Where the 6,428 hold buffers stand was not looked at. The next run
needs a lower density target for the partition (so that the cells spread over
the whole band), fewer hold buffers (a tree with less skew), or both. Iteration
1 was not judged on this run.

Fill, extraction and GDS
------------------------

Fill, extraction and the final reports took 2 min 8 s, the GDS 9 s and the
three views 3 minutes. With extracted parasitics setup is -217.9 ps at SS
(TNS -82.9 ns) and hold +0.4 ps at FF.

Full sign-off
-------------

``signoff run signoff/ldpc_part.toml -j 8`` ran every check on this layout in
34 minutes (``build/signoff/ldpc_part``):

.. code-block:: text

   SIGNOFF FAIL ldpc_part (not signed off): 17 passed; failed: gatesim, rtl, structure, routing, drc, lvs, slack, clocks, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... synth_cells=46452 die_area_um2=46711 core_area_um2=44860 cell_area_um2=9939.4 wire_length_um=6.8401e+05 power_mw=77.217 period_ns=0.88889 setup_slack_ns=-0.21794 hold_slack_ns=-0.030471

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``routing``, ``drc``, ``lvs``
     - fail: the violations of the stopped route (1,132 shorts traced)
   * - ``slack``
     - fail: setup -217.9 ps at SS; hold -30.5 ps in shift at the spare
       flops' scan enable
   * - ``electrical``
     - fail: about 100 pins over the 320 ps slew limit in each corner
   * - ``clocks``
     - fail: 16 register clock pins over 60 ps of slew at TT
   * - ``gatesim``
     - fail: with seed 3 the lockstep assertion of ``frame_sched`` fires at
       the first edge, before the reset reaches ``srst_n``; with seed 2 the
       synthesized netlist breaks the partitions' lockstep mid-run (first at
       28,295 ns in ``bch``), so a register without reset changes behaviour
   * - ``rtl``
     - fail: 6 outputs (``ctl_iters``) and 525 register next states differ,
       and 8,064 RTL registers have no partner, since the netlist's registers
       carry synthesis names
   * - ``structure``
     - fail: ``test_mode`` is unread; it is now listed under ``[[allow]]``
       with its reason
   * - ``mutants``
     - open: 25 of 30 (bar 26), control 17 of 20
   * - ``record``
     - error: no row in ``runs/signoff.csv`` yet
   * - ``power``, ``ir``
     - pass: 77.2 mW on the workload; static drop 0.24% on VDD and 0.32% on
       VSS against 1%
   * - the rest
     - pass: lock, design, size, bench, placement, coverage, crossings,
       grid, equiv, parasitics, corners, exceptions, constrained, sdc, macros

Own checks on the routed partition (``build/signoff/own-part``): the scan
shift simulation passes on all 16 chains; ``scripts/check_spares.py`` passes
with every cell within 25.3 um of a group; ``flow/eco_slack.tcl`` gives
244.9 ps at the stop term; ``scripts/check_floorplan.py`` fails on the
utilization of 58.3% against 50 to 56% (the hold buffers). Flat timing and
the IR sum need the routed top and did not run; ``scripts/ir_sum.py`` fails
on the missing top report, as it should.
