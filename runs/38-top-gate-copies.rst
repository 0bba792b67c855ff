Top with clock-gate copies and fitted wire estimates
====================================================

Run 38 builds the top again from run 34's placement (branch r38, merged at
6b6438d), on run 31's partition views, with three changes:

- clock gates are copied ahead of the spine, one copy for each group of
  registers within 60 um and 64 registers (``flow/gate_clones.tcl``);
- repairs after the tree keep clock gates as they are, since run 35's setup
  repair copied a ``g_queue[5]`` gate that then had no tree (203.8 ps of
  clock slew at TT in sign-off);
- the top's layer resistance and capacitance are set from its own
  extraction (``set_rc``), which put the 50 worst setup arrivals of run 35
  17.3 ps early on global-route estimates instead of 267.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Run 35
     - Run 38
   * - setup at SS, end of global route
     - -235.0 ps (kit estimates)
     - -378.2 ps (fitted estimates)
   * - hold, end of global route
     - -7.8 ps
     - -0.2 ps
   * - router violations
     - 0
     - 0
   * - setup at SS, extracted
     - -469.4 ps, TNS -255.3 ns
     - -432.8 ps, TNS -185.7 ns
   * - hold, extracted
     - -74.8 ps
     - -9.6 ps
   * - register clock at SS, 1% to 99%
     - 812.7 to 926.7 ps (114.0 ps)
     - 827.3 to 928.3 ps (101.0 ps)
   * - register clock at FF, 1% to 99%
     - 75.9 ps
     - 529.0 to 603.0 ps (74.0 ps)

Stage times on 5 threads: tree 648 s, global route 8,343 s, detailed route
3,388 s at 11.8 GB, final 251 s. The estimates now match extraction, so
the figure at global route is the real shortfall: the legs into the outer
partitions and the spread BCH still miss by 300 to 430 ps. Sign-off, GDS,
flat timing and IR were not run on run 38. The ECO stage on the top stopped
in its setup repair with GRT-0703 (run 35's database) and is not yet usable
there.
