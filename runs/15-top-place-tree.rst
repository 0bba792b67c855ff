Top placed and treed with the new BCH selector and 17 chains
=============================================================

The top's RTL of commit d96dc90 carries the two-cycle BCH byte selector,
which was the failing reduction of run 09, and 17 top scan ports. The
partition views are written from the globally routed partition of run 14,
one corner per session (``PART_VIEW=6_abstract``). Eight threads.

Views
-----

A first placement read views written from the placed partition. Their clock
port had no tree, so the views gave a partition insertion of 1.47 ns
(``max_clock_tree_path``), and the top's tree then delayed the top registers
to 6.1 ns before it was stopped. The views are now written from the globally
routed partition, whose built tree gives 369 ps.

Placement
---------

With the first views the top placed at +11.1 ps at SS with ideal clocks (that
checkpoint has since been overwritten). With
the views of the treed partition it places at -114.7 ps, because the
partition's shift output now leaves 136 ps after its clock pin and crosses
the band:

.. code-block:: text

                 0.0    0.0    0.0 ^ u_part0/clk (ldpc_part)
     1    4.4   51.2  136.1  136.1 v u_part0/sh_out_shift[2] (ldpc_part)
     1   41.6   25.0   39.8  175.8 v u_shift/place31211/Y (BUFx24_ASAP7_75t_SL)
     1   24.7   34.4  118.0  293.8 v u_shift/place31210/Y (BUFx24_ASAP7_75t_SL)
     1   25.1   25.2   65.7  359.6 v u_shift/place31209/Y (BUFx24_ASAP7_75t_SL)
     4   27.3   25.2   65.3  424.8 v u_shift/place31208/Y (BUFx24_ASAP7_75t_SL)
     3    2.2   26.0   89.9  514.8 v u_shift/_7538_/Y (OA211x2_ASAP7_75t_SL)
                  ...
               230.6   76.2  899.9 ^ u_shift/_8754_/D (SDFHx1_ASAP7_75t_R)
                            -114.7   slack (VIOLATED)

The shift of ``u_part0`` travels about 600 um to the cluster in the middle of
the band (290 ps), where it is split into the 15-lane group and offset and
selects one of six sources (475 ps to the register). The BCH decoder no longer appears among
the failing endpoints. Splitting the shift into group and offset in the
partition, before its output register, takes the division off this path and
is the fix for the next netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Placement
     - Clock tree
   * - WNS at SS
     - -72.9 ps (ideal clock)
     - -114.7 ps (ideal clock)
     - -562.6 ps
   * - TNS at SS
     - -0.17 ns
     - -17.9 ns
     - -146.9 ns
   * - hold at FF
     -
     - -10.5 ps (ideal clock)
     - -51.8 ps
   * - cells
     - 60,352
     - 63,129
     - 75,896
   * - SLVT share
     -
     - 7.1%
     - 7.6%

Scan and spares
---------------

.. code-block:: text

   spares: site irq_status at 558.7 27.0 um (4 cells), groups 12 and 44 at 17.5 and 21.6 um
   spares: 64 groups, 1664 cells, 2.68% of 62024 standard cells

With 16 top ports the 15,120 ``clk`` flops took 15 chains of up to 1,008, over
the limit of 1,000, so the top now has 17 ports: 16 ``clk`` chains and one
``pclk`` chain of 124.

Clock tree
----------

The tree builder balances the top registers against the partitions'
insertion, and the stage records its insertion miss and goes on:

.. code-block:: text

   ss: 15112 registers, latency 823.0 to 1113.7 ps, mean 900.0, 1% to 99% 841.5 to 984.6, skew 290.7
   ff: 15112 registers, latency 496.8 to 730.8 ps, mean 548.8, 1% to 99% 504.8 to 623.2, skew 234.0
   Miss: clock insertion at SS is 1113.7 ps, over 550 ps

Hold repair added 7,896 buffers and left -51.8 ps. The top needs the trunk of
its own that run 13 describes before its timing means much.

Global route
------------

Global routing of the top, with the layer adjustments of the partition and
0.15 on M7, had not removed its overflow after 19 of its 50 extra iterations
(about 35 minutes) and was stopped to give the partition's detailed route and
sign-off the processors. The top was not routed, so it has no GDS and no full
sign-off run. Where the overflow lies was not looked at.
