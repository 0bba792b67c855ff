Partition of a1187a2 routed to six markers, and its sign-off
============================================================

This run takes the partition of commit a1187a2 through every stage with
``make``, in a worktree of its own: the command register per macro, cell
padding and a placement density of 0.45, the core sized for 1.36 times the
synthesized cell area, and the synthesis that keeps array words and state
encodings as the RTL has them. Floorplan to global route ran on six threads,
the detailed route on ten and the final stages on eight, so the floorplan
check's thread settings (8) fail for this run and a ``make`` at the default
count does not repeat it exactly.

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
     - +9.9 ps (ideal clock)
     - -22.1 ps
     - -23.4 ps
     - -17.1 ps
   * - TNS at SS
     - 0
     - -0.77 ns
     - -0.13 ns
     - -0.42 ns
   * - hold at FF
     - +1.9 ps (ideal clock)
     - +9.4 ps
     - +10.0 ps
     - +2.5 ps
   * - cells
     - 51,393
     - 56,997
     - 57,586
     - 57,586
   * - utilization
     - 50.9%
     - 53.0%
     - 53.2%
     - 53.1%

.. code-block:: text

   core 221.238 x 223.290 um, die 225.558 x 227.610 um, cells 7353.6 um2, macros 16151.5 um2
   scan: 16 chains of 862 to 863 flops, list in build/flow/ldpc_part/scan_chains.txt
   ss: 13800 registers, latency 317.9 to 382.8 ps, mean 348.1, 1% to 99% 322.8 to 371.2, skew 64.9
   ff: 13800 registers, latency 188.9 to 238.3 ps, mean 212.4, 1% to 99% 197.0 to 226.1, skew 49.4

Hold repair after the tree inserted 216 cells (2,620 in run 17). The worst
paths at global route and after extraction start at the ``srst_n`` port:
its 533 ps budget, referred to a register whose clock is about 76 ps later
than those of the flops it resets, leaves too little for the reset's buffer
tree to about 14,000 flops. The write paths from the command register, run
21's worst (-98.5 ps), no longer appear. The SRAM clock leads at FF after the
tree were -14.6 to +63.6 ps, under DR9's 45 ps for eleven of the thirteen
macros, with hold met at every SRAM input.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 21,789 (33 minutes)
   * - 1
     - 2,585 (52 minutes)
   * - 2
     - 1,623 (38 minutes)
   * - 3
     - 85
   * - 4 to 63
     - 6 to 24, 6 at the end

The route took 2 hours 33 minutes. Iterations 1 and 2 took about as long as
iteration 0, and from iteration 3 on each took seconds. The six markers that
remain are rect-only shapes on M5 of ``sram_clock_2``, the branch of one
SRAM clock, whose double-width rule leaves jogs that the router cannot make
rectangular. Run 21 had stopped after iteration 0 with 22,951.

The first iteration left nearly as many violations as in runs 21 and 22, so
its count does not show the difference. Iteration 1 is where run 17 had
stalled (over 70 minutes to reach 20%); here it ended at 2,585.

ECO
---

``flow/eco.tcl`` repairs the extracted
database with only new and resized cells placed, and routes again the nets
whose pins changed and those that the router left with violations, without
their non-default rule. On this database it resized 134 cells (127 of them
to a faster Vt), inserted 2 buffers and 5 hold cells, left setup at
-13.8 ps on 4 endpoints in its own estimate, and marked 307 nets for routing.
Its detailed route was stopped after 35 minutes, still at 10% of its first
iteration and at 26 GB and growing, so the ECO stays out of the chain to the
final database (``make eco`` runs it alone) and the sign-off below is of the
database without it. Why the incremental route is this slow was not found.
