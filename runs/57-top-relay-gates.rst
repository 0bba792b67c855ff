Top: a relay gate for each copy
===============================

Run 57 is the top flow of 0152b31 on run 54's final partition views
(``PART_VIEW=6_final``), by ``make LEVEL=bicm_top`` in a folder of its own
from run 56's synthesis (same RTL and script). Floorplan to the clock tree
ran at ``THREADS=7``, the detailed route and after at ``THREADS=8``.

Change
------

The floorplan gives each of the relay's copies an OR gate of its own
(3653b7e, 0152b31): synthesis leaves one gate per bit for all six copies,
and run 56 showed a leg of about 850 um through that gate for a copy 124 um
from its half. The floorplan log:

.. code-block:: text

   relay copies: 100 gates cloned for 20 shared gates

19 entry bits and the valid bit, each with six copies, so five new gates
each. The first try put the new gates in the default orientation and failed
the grid stage's connectivity check (``PSM-0069``: ``VDD`` of the new
gates unconnected in ``PSM-0039`` warnings, with copies in rows of both
orientations); each new gate now takes its copy's orientation, and the grid
stage passes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - floorplan
     - 21 s
     - 1.0 GB
   * - grid
     - 287 s
     - 3.9 GB
   * - global placement
     - 464 s
     - 3.7 GB
   * - placement
     - 169 s
     - 2.5 GB
   * - clock tree
     - 690 s
     - 3.3 GB
   * - retune
     - 862 s
     - 7.4 GB
   * - global step
     - 6,144 s (about an hour of it the hold repair, on one core)
     - 7.4 GB

Clock
-----

After the tree at SS: 17,142 registers, 714.7 to 1,023.1 ps, mean
773.5 ps, 1% to 99% 726.7 to 816.5 ps (insertion over the plan's 550 ps, a
miss as in every top run). The retune on global-route estimates:

.. code-block:: text

   spine round 0: 498 units, target 953.7 ps, means 806.9 to 960.3, 1344 pads added
   spine round 1: 498 units, target 953.7 ps, means 942.0 to 1006.6, 1 pads added
   spine round 2: 498 units, target 953.7 ps, means 942.0 to 1006.6, 0 pads added
   trunk retune: 34 pads, step 20.0 ps at SS

The units end 64.6 ps apart, overshot as in run 56 (86.9 ps); run 58 takes
this up.

Global step
-----------

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -138.862 |   -20430.0 |   -28919.5 |   1169 | u_relay/entry_copy\[108\]$_DFF_P_/D
    final |       0 |    1378 |       57 |      3 |    41 |    +0.0% |  -22.748 |   -15590.7 |     -105.6 |     29 | u_relay/entry_copy\[108\]$_DFF_P_/D
        0 |       0 |       0 |            0 |    +0.0% | -52.763 | -15822.499 | bch_hd_data[282]$_DFF_P_/D
    final |      26 |      33 |            0 |    +0.1% |  -5.939 | -31.911 | u_input/u_window/grid[2][13]$_DFF_P_/SI
   metrics stage 6_2_grt setup_wns_ps -32.7 setup_tns_ps -944.3 hold_wns_ps -17.9 utilization 0.7722 cells 81335 cell_area_um2 13718.1 die_um {1407.726 x 304.830}

.. list-table:: Global route's setup repair (SS)
   :header-rows: 1

   * - Figure
     - Run 55 (run 47's views, run 52's tree)
     - Run 56 (shared gates)
     - Run 57
   * - start
     - -169.6 ps, 838 endpoints
     - -226.9 ps, 2,334 endpoints
     - -138.9 ps, 1,169 endpoints
   * - end
     - -89.6 ps, 35 endpoints
     - -156.0 ps, 944 endpoints
     - -22.7 ps, 29 endpoints

The stage ends at -32.7 ps (TNS -0.94 ns) and hold -17.9 ps after its last
incremental route. The worst endpoints are the relay's copies for
``u_part5`` (``entry_copy[99]``, ``[109]``, from the west half), then
``u_regbank/u_reg_file/sched_low`` from the bridge's ``cmd_addr``.

Detailed route and final stage
------------------------------

The detailed route (``THREADS=8``, 2,591 s, 11.9 GB) ends with no
violation after seven iterations (37,222, 7,106, 5,185, 198, 6, 1, 0). The
final stage (381 s, 10.8 GB) extracts and reports:

.. code-block:: text

   metrics stage 6_final setup_wns_ps -40.5 setup_tns_ps -1118.0 hold_wns_ps -20.1 utilization 0.7722 cells 81335 cell_area_um2 13718.1 die_um {1407.726 x 304.830} slvt_share 0.0558

Run 49, the last routed top, read -107.0 ps (TNS -3.6 ns) and -49.7 ps
there. The worst setup endpoints in the final stage's path report:

.. code-block:: text

   u_input/g_queue[0].u_queue/slot[0][122] -> u_input/g_queue[0].u_queue/ld_mask[5]   -40.5 ps
   u_part0 -> u_relay/west_valid                                                        -34.5 ps
   u_regbank/u_bridge_clk/cmd_addr[2] -> u_regbank/u_reg_file/sched_low[8]              -24.5 ps
   u_part5 -> u_relay/east_valid                                                        -23.5 ps
   u_regbank/u_bridge_clk/cmd_addr[2] -> u_regbank/u_reg_file/sched_low[14]             -23.1 ps

The relay's copies are no longer among them. The GDS (540 s) merges run
54's partition GDS. The picture is ``runs/images/57-top-route.png`` (the
final stage's ``6_final.png``).

.. image:: images/57-top-route.png
