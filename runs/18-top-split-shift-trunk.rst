Top with the split shift and a clock trunk of its own
=====================================================

This run places the top of commit f6bdb94, whose shifter stage takes the
partitions' ``sh_out_group`` and ``sh_out_wrap`` in place of the 7-bit
shift, and builds its clock tree with ``flow/trunk.tcl``. The partition views
are those of run 17's global route (same ports as the later partitions).
Placement density is 0.40 in place of 0.60. Six threads.

Placement
---------

Global placement took 350 s, against 1,762 s at a density of 0.60 in run 15.
Placed with ideal top clocks, the top is further from its goal than run 15:

.. code-block:: text

                 0.0    0.0    0.0 ^ u_part0/clk (ldpc_part)
     1    3.0   59.4  231.3  231.3 v u_part0/sh_out_wrap[14] (ldpc_part)
     1   37.2   25.1   40.5  271.8 v u_shift/place33747/Y (BUFx24_ASAP7_75t_SL)
   ...
     1   27.2   30.3  122.2  958.1 v u_shift/place27801/Y (BUFx12f_ASAP7_75t_SL)
                88.5   27.4  985.6 v u_shift/in_data[118]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            -167.7   slack (VIOLATED)

The split took the decode off the path, which is now wire: about 600 um from
``u_part0`` to the shifter's select at the band's centre and as far back to
the register of destination 0 (slot 14), with one AND-OR in between. The
partition's view puts 231 ps between its clock pin and the pin of
``sh_out_wrap`` (136 ps for ``sh_out_shift`` in run 15), and with ideal top
clocks that partition tree is counted against the top. A placement with
ideal clocks therefore says little about the paths out of a partition. The
fix for the transport is structural: a select per destination placed next to
it still needs the data of the farthest source, 1.2 mm away, within one
cycle. Neither pipelining the stage nor a second select register has been
tried.

Clock tree
----------

A first tree built the registers' tree below each gated net with
``clock_tree_synthesis -clk_nets``. Its gated branches came out unbalanced
(566 ps of skew at SS, -961.7 ps). The committed version builds the stock
tree for the top's registers and clock gates, then the partition chains, and
puts the tree's root behind a delay chain:

.. code-block:: text

   trunk round 0: u_part0 419.8 u_part1 296.5 u_part2 175.7 u_part3 175.5 u_part4 294.5 u_part5 415.8 registers 277.0, registers' mean 667.0 ps
   trunk round 2: u_part0 417.7 u_part1 408.4 u_part2 414.7 u_part3 413.7 u_part4 405.9 u_part5 413.6 registers 415.1, registers' mean 805.1 ps
   ss: 15112 registers, latency 755.1 to 1086.4 ps, mean 811.1, 1% to 99% 770.8 to 893.5, skew 331.3
   ff: 15112 registers, latency 450.9 to 714.2 ps, mean 488.0, 1% to 99% 459.4 to 564.3, skew 263.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, tree
     - Run 18, placement
     - Run 18, tree
   * - WNS at SS
     - -562.6 ps
     - -167.7 ps (ideal clock)
     - -682.4 ps
   * - TNS at SS
     - -146.9 ns
     - -10.5 ns
     - -307.6 ns
   * - hold at FF
     - -51.8 ps
     - -10.6 ps (ideal clock)
     - -25.0 ps
   * - cells
     - 75,896
     - 63,041
     - 69,968
   * - latest register clock at SS
     - 1,113.7 ps
     -
     - 1,086.4 ps

The worst endpoint after the tree is a scan input in the register tables
(-682.4 ps at the functional clock, which the shift mode's 10 ns does not
see), then the schedule window's ``cfg_sched_*`` into ``u_part4`` and
``u_part5`` (-345 ps), which travel from the register file at the centre to
the east end of the band. Insertion is far over the plan's 550 ps (see the
back-end chapter).

Global route
------------

Global route with 85 to 90% of M4 and M6 kept had not removed its overflow
after 19 of its 50 extra iterations (27 minutes) and was stopped. A
diagnostic route of five iterations with congestion allowed did not end
either: it kept disabling the double-width rule of clock nets in the
register tables at the band's centre, one net at a time, and starting its
iterations again.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_regbank\/u_reg_file\/u_tables\/_07222_

The register tables, the input unit and the shifter stage still crowd the
centre at a density of 0.40. The top was not routed in this run. Building
the top's tree without the rule (``-apply_ndr none``) and moving the
register tables out of the centre are the next things to try.
