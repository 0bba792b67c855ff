Top with a 70 um band on the views of run 23's global route
===========================================================

This run takes the top of commit a1187a2 through global route with the
views of run 23's globally routed partition (``PART_VIEW=6_abstract``), in
the worktree of run 23, on five threads (four in the detailed route). The
band is 70 um tall in place of 55 um, the clock tree has no non-default
rule, and placement pads every cell by one site each side.

Global route
------------

Global route removed its overflow, which run 18 had not done at 55 um with
the tree's double-spacing rule. No layer is over 26% used:

.. code-block:: text

   M2   22.30%   M3   12.67%   M4   24.97%
   M5    7.11%   M6   25.98%   M7    0.68%   overflow 0

A diagnostic route of run 18's tree with the rules taken off had placed all
of its 595 overflows in a strip 555 to 600 um from the west edge, the west
edge of the centre cluster, across the whole band height. The wires from
``u_part0`` to ``u_part2`` into the shifter stage, the input unit's queues
and the register tables meet there.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clock)
     - Clock tree
     - Global route
   * - WNS at SS
     - -157.5 ps
     - -822.7 ps
     - -742.9 ps
   * - TNS at SS
     - -25.1 ns
     - -152.5 ns
     - -857.0 ns
   * - hold at FF
     - -0.6 ps
     - -1.9 ps
     - -159.2 ps
   * - cells
     - 64,132
     - 70,956
     - 74,648

The tree puts the partition pins at 418 ps and the top registers at a mean
of 808 ps (736.7 to 996.2 ps at SS, skew 259.6 ps), balanced to the
partition's own insertion. With placement estimates and ``scan_en`` held at
0, 3,000 or more endpoints fail after the tree. The worst groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst
     - Count
   * - ``u_shift/in_data``
     - -247.1 ps
     - 577
   * - ``u_input/g_queue`` (clock-gate enables)
     - -203.3 ps
     - 225
   * - ``u_input/u_column``
     - -206.0 ps
     - about 200
   * - partition inputs (``sh_in_data``, ``cfg_*``, ``ld_llr``, ``srst_n``)
     - -152.7 ps
     - about 300
   * - ``u_input/u_window/grid``
     - -105.0 ps
     - 1,455

The shifter path leaves ``u_part0`` 586.6 ps after its clock pin (the
view's arc, which holds the partition's own insertion), runs about 600 um
to the select at the band's centre, and comes back to a register placed
towards its destination, 774 ps of transport in all. The side banks
``u_west_word`` and ``u_east_word`` were placed at 559 and 599 um, both
west of the centre, although each serves three partitions on its own side.
With global-route parasitics the shifter path is -696 ps after repair, which
stopped at the pass limit. Hold repair at global route inserted 11 cells in
80 minutes and left -159.2 ps at the input ports of ``u_input``.

The worst endpoint after the tree, a scan input fed by a spare flop across
the band (-822.7 ps), is a shift path. Timing repair now holds ``scan_en``
at 0 for setup, as sign-off's functional mode does, so it drew no repair;
the stage's report still frees the enable and lists it.

What was not done
-----------------

The detailed route was started on four threads after the partition's route
had ended, and stopped after 17 minutes at 10% of its first iteration (424
violations so far, 8 GB), to leave memory for the partition's ECO. The top
has no GDS and no sign-off in this run, and flat timing and the IR sum of
both levels were not run. Region
constraints for the side banks and the shifter's registers, clock latencies
in place of ideal clocks at placement, and a pipelined shifter stage were
not tried.
