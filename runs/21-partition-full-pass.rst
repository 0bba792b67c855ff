Partition of 07f3641 to GDS and full sign-off
=============================================

This run takes the partition of commit 07f3641 (both command registers, the
sequencer fix, chains stitched by clock leaf, rows cut at the channel
mouths) through every stage with ``make``, in a worktree of its own, with
the detailed route stopped after iteration 0 (``DRT_END_ITER=0``). Eight
threads. The full sign-off ran with ``--record``, which wrote
``runs/signoff.csv``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Final (extracted)
   * - WNS at SS
     - +10.7 ps (ideal clock)
     - -31.2 ps
     - -42.8 ps
     - -98.5 ps
   * - TNS at SS
     - 0
     - -1.54 ns
     - -0.24 ns
     - -2.76 ns
   * - hold at FF
     - -6.5 ps (ideal clock)
     - +9.7 ps
     - -5.9 ps
     - +2.7 ps
   * - cells
     - 50,533
     - 56,116
     - 56,810
     - 56,810
   * - utilization
     - 55.0%
     - 57.3%
     - 57.5%
     - 57.5%

.. code-block:: text

   channel mouths: 150 rows cut
   spares: 50 groups, 1300 cells, 2.60% of 50055 standard cells
   scan: 16 chains of 854 to 855 flops, list in build/flow/ldpc_part/scan_chains.txt
   ss: 13675 registers, latency 322.8 to 374.6 ps, mean 351.0, 1% to 99% 329.4 to 370.8, skew 51.7
   ff: 13675 registers, latency 188.5 to 226.2 ps, mean 206.0, 1% to 99% 191.7 to 216.2, skew 37.6
   worst hold slack at an SRAM input: 35.391827

The SRAM leads at FF were -18.1 to +70.9 ps (under DR9's 45 ps for ten of the
thirteen macros), with hold met at every SRAM input and no delay cell. The
worst paths after the tree and at global route are clock-gate enables of the
schedule stream, check pointers and the lanes' operand registers, all within
43 ps. After the detailed route the worst path runs from the posterior
command register's owner flag to ``u_post4``'s write data (-98.5 ps), over
wiring that the stopped route left long.

Detailed route iteration 0 took 35 minutes and left 22,951 violations, as
many as in runs 14 and 17.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ldpc_part (not signed off): 18 passed; failed: mutants, gatesim, clocks, record; open: rtl, routing, drc, lvs, slack, electrical

Mutants (26 of 30, 17 of 20), gatesim (every run on both netlists from three
random starts and all ones), clocks and record failed only on their pending
rows, which asked for a miss that no longer exists; the rows are removed.
Placement now passes its tap check. Figures: 75.5 mW, static drop 0.24%,
hold +2.7 ps at FF, setup -98.5 ps at SS.

The open checks:

* routing (37 of 41 items), drc (832 deck violations) and lvs (1,095
  shorts) follow from the route stopped after iteration 0;
* slack, setup at SS in func only: 160 of 29,101 endpoints, -2.15 ns in all;
* electrical: 125 pins over the 320 ps slew limit, and 24 input ports that
  meet logic with no buffer between;
* rtl: ports, outputs, clocks and resets are proved, but 8,108 of 13,264
  register next states and 844 of 1,615 macro inputs are not, and 406 RTL
  registers (the sequencer's token stages among them) have no partner. equiv
  passes, so the question lies between the RTL and the synthesized netlist
  as the check pairs them. It was not analysed in this run.

Own checks
----------

The project's own scripts that ``scripts/signoff.sh`` runs for a level were
run by hand on this partition, since the top was not routed:

.. code-block:: text

   16 passed, 0 failed                                   (tests/scan/run.py, 64 bits a chain)
   worst distance from a standard cell to a spare cell 29.3 um over 55510 cells
   check_spares ldpc_part: PASS (0 misses)
   FAIL: utilization 0.575 is outside 0.5 to 0.56        (scripts/check_floorplan.py)
   stop_term: 1 nets, worst setup slack 216.7 ps at u_sched_stream/_1266_/ENA, reserve 100 ps

The scan shift passes on the chains as stitched again at the tree, with the
list that ``flow/scan_order.tcl`` wrote.
