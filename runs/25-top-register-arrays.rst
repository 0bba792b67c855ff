Top with register arrays for the shifter stage and side banks
==============================================================

This run takes the top of commit 27d99f5 through the flow with ``make`` on
eight threads, in a worktree whose partition build holds run 23's routed
partition (commit a1187a2, whose partition flow is the same), so the top
reads the views of the routed partition (``PART_VIEW=6_final``). Only the
top's floorplan script differs from run 24.

Cause and fix
-------------

In run 24 the placer had put the shifter stage's destination registers
towards their destination partitions, so that a source leg ran about 600 um
to the select at the band's centre and back again (-157.5 ps placed), and
both side banks west of the centre. Fence regions (``dbRegion`` with a
``dbGroup``) made global placement diverge at its first iteration
(GPL-0304), at a third and again at a fifth of the fence area. The
registers are therefore placed in the floorplan as firm arrays in bit
order: 726 in 13 columns of 60 rows at the band's centre, with two columns
for each destination partition, and 138 in 7 columns of 20 rows under
``u_part1`` and under ``u_part4``. Three more attempts settled the array's
details:

* The scan swap made the flops wider after the spare groups had been
  placed in the gaps between them (one overlap, 30 padding misses). The
  array flops now become scan flops in the floorplan, and their pitch is
  their own width plus two sites.
* Some flops are ``SDFHx2``, one site wider than the pitch then assumed
  (133 padding misses). The pitch now takes the widest flop of the array.
* A spare flop abutted the array's east end (one padding miss). A site at
  each end of each array row is now a placement blockage. A blockage over
  the whole array had taken its rows away (1,042 cells not in rows).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - setup at SS after global placement
     - -327.5 ps
     - -106.5 ps
   * - setup at SS, placed (ideal clock)
     - -157.5 ps
     - +10.3 ps
   * - hold at FF, placed (ideal clock)
     - -0.6 ps
     - -0.9 ps
   * - cells
     - 64,132
     - 63,072
   * - worst path
     - ``u_part0`` to ``u_shift/in_data``
     - APB bridge to ``u_reg_file/read_data``; ``u_input/u_port/read_ptr``
       to ``u_window/grid`` at +10.7 ps

The floorplan check passes on the placed top (utilization 76.3% of the
core with the partitions, SLVT 3.7%, 17 chains of 122 to 950 flops), once
its chain balance is taken per clock domain (2d89c38). Before that change
it failed the 950-flop ``clk`` chains against a limit of 902 that counted
the 122-flop ``pclk`` chain too.

.. image:: images/25-top-place-band.png

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - clock latency at SS (registers)
     - 736.7 to 996.2 ps, mean 808.2, skew 259.6 ps
     - 684.4 to 989.0 ps, mean 765.9, skew 304.5 ps (1% to 99%: 688.9 to 839.1 ps)
   * - setup at SS after the tree, functional
     - -247.1 ps (``u_shift/in_data``)
     - -186.7 ps (``u_input/u_port/read_ptr`` to ``u_window/grid``)
   * - setup at SS after global route
     - -742.9 ps
     - -772.5 ps
   * - hold at FF after global route
     - -159.2 ps
     - -54.1 ps
   * - global route overflow
     - 0
     - 0
   * - cells after global route
     - 74,648
     - 72,770
   * - global route stage
     - 6,719 s
     - 5,456 s (hold repair 35 minutes)

The tree report's worst paths after the tree (-1,243.6 ps) are shift paths
from spare flops, since that report leaves ``scan_en`` free; the worst
functional path is given above. The path from ``rst_n`` into the pclk
reset synchronizer failed by 424.2 ps after the tree: the port's arrival
counts from the mean clk arrival at the registers, which the clk-to-pclk
bound's ``-ignore_clock_latency`` does not take off. In 9f42d18 that path
is bounded by one pclk period; run 25 keeps the earlier SDC.

After global route the worst paths are the long legs from the top's
register arrays and the schedule relay into the partitions, for example:

.. code-block:: text

   u_shift/in_data[54]$_DFF_P_/QN        1026.1
   wire39710/Y (BUFx24_ASAP7_75t_SL)     1141.3   129.8 fF
   u_part0/sh_in_data[54]                2268.6   slew 3397.4 ps, wire 1127.3 ps
   slack                                 -772.5

One buffer drives the whole leg of about 600 um, so repair at global route
left it with a slew far over the limit. The endpoint groups among the 200
worst paths are ``u_input/g_queue`` (63), ``u_shift/in_data`` (25), the
partition inputs ``sh_in_data`` (19) and ``sch_in_entry`` (5), and the BCH.
Setup repair at global route took the worst slack from -528.0 ps to
-775.0 ps and stopped with 2,265 endpoints failing.

Detailed route
--------------

The detailed route ended with no violation after eight iterations, in 45
minutes on eight threads (peak 11.1 GB), while run 26's partition route ran
beside it on six:

.. code-block:: text

   iteration   0       1      2     3    4   5   6   7
   violations  37,538  6,200  4,828 249  23  4   4   0

Final stage and GDS
-------------------

The final stage stopped first on its row fill check, 2.9 um2 short: the
sites kept free at the array row ends take no filler. The check now leaves
out row area under hard blockages (a7d5834). Since ``make`` would then have
run the partition's final stage and views again, this run's final stage
and GDS were run by hand with that script, with the environment that the
Makefile exports, on the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted (flow report)
   * - setup at SS
     - -573.6 ps, -447.4 ns in all
   * - hold at FF
     - -105.9 ps
   * - cells
     - 72,770
   * - SLVT share
     - 7.7%
   * - GDS
     - 4,212,857 instances of 204 cells, 440 s

The flow's own report read the SPEF back with warnings for the cloned nets
whose names hold escaped brackets (``clone_1_u_input/g_queue\[0\]...``), so
its figures leave those nets unannotated.

.. image:: images/25-top-route.png

.. image:: images/25-top-route-band.png

Own checks on the routed top
----------------------------

.. code-block:: text

   utilization 0.767 (cells, taps and macros over the core)
   SLVT share 0.077 of 72770 cells
   scan: 17 chains, 15308 of 15308 scan flops, 122 to 950 a chain
   check_floorplan bicm_top: PASS (0 misses)
   worst distance from a standard cell to a spare cell 29.6 um over 70040 cells
   check_spares bicm_top: PASS (0 misses)

The scan shift simulation (``tests/scan/run.py``) on the routed top netlist,
with the partition's routed netlist under its six instances, shifted all
113 chains, the top's 17 and the partitions' 96:

.. code-block:: text

   ok u_part5 chain 15: scan_in[95] to scan_out[95], 862 flops, 64 of 64 bits
   113 passed, 0 failed

What was not done
-----------------

The full ``signoff run`` of the top was not made. ``signoff run
signoff/bicm_top.toml -j 7 --only lock,design,placement,routing,lvs,grid,
parasitics,corners,slack,electrical,clocks,power,ir`` on this run's
databases passed lock, design, grid (679 s) and placement (1,791 s); its
other checks had not finished after 30 minutes and were stopped with the
session. Flat timing and the IR
sum of both levels were not run. The long partition legs need repeaters
placed along the band, or a pipeline stage, and layer assignment on M4 to
M7; the top's tree needs balancing of its gated branches. None of these was
tried in this run.
