Partition at density 0.45 with cell padding
===========================================

This run takes the partition of commit 0057208 (global placement from
f20cb1d, which differs only in the padding of fixed cells) through global
route with the changes that run 21's routed database pointed to, and starts the detailed
route to compare its first iteration with run 21. Eight threads, in a
worktree of its own.

Run 21's lanes stood at 60 to 75% local cell density in 20 um bins, though
the partition as a whole was at 57.5%, and the router's first iteration left
most of its 22,951 violations there (5,085 of them M2 end-of-line keep-out).
The changes:

- one site of padding each side of every cell in global and detailed
  placement (none on taps and spare groups, which stand abutted);
- global placement at density 0.45 in place of 0.50;
- the core sized for 1.36 times the synthesized cell area in place of 1.10,
  from run 21's growth of 7,405 to about 10,050 um2;
- one command register copy per posterior macro (commit 8786630), a buffer
  at every input port, repair at global route with 20% slew and 10%
  capacitance margin, and setup repair with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - die
     - 225.6 x 210.3 um
     - 225.6 x 228.2 um
   * - WNS at SS, placed (ideal clock)
     - +10.7 ps
     - +10.2 ps
   * - WNS at SS, clock tree
     - -31.2 ps
     - -48.5 ps
   * - WNS / TNS at SS, global route
     - -42.8 ps / -0.24 ns
     - -24.8 ps / -1.35 ns
   * - clock skew at SS after the tree
     - 51.7 ps
     - 89.8 ps
   * - utilization, global route
     - 57.5%
     - 53.3%
   * - cells, global route
     - 56,810
     - 58,090
   * - router, iteration 0 at 60%
     - 12,022 violations, 12 min
     - 11,724 violations, 15 min

The worst paths at global route start at the ``srst_n`` port, whose
533 ps budget from the top and the tree's 76 ps between the budget's
reference register and the captured flops leave too little for the reset's
buffer tree. The write paths from the command register, run 21's worst, are
gone from the list.

The router's first iteration left nearly the same number of violations at
the same fraction of its work as in run 21, so lower density and padding
alone do not change it. The detailed route was stopped 22 minutes in, at
70%, since its memory (23 GB) left no room for the route of run 23, which
carries the same placement settings and the synthesis of commit a1187a2.
The route, GDS and sign-off were not run on this database.
