Partition with the core height capped at the area goal
======================================================

Run 54 builds ``ldpc_part`` from 62a17fa, whose plan caps the core height
so that the die stays within the area goal of 52,000 um2 (6755492), with
``make LEVEL=ldpc_part THREADS=8 route`` up to global route and
``THREADS=12`` for the detailed route and everything after it
(``make LEVEL=ldpc_part THREADS=12 gds views``). Synthesis was taken from
run 47's build, whose inputs have not changed; every later stage was run
anew. The RTL is that of run 50.

Floorplan
---------

.. code-block:: text

   core 221.238 x 225.990 um, die 225.558 x 230.310 um, cells 7670.6 um2, macros 16151.5 um2
   [INFO IFP-0001] Added 837 rows of 4097 site asap7sc7p5t.

The die is 51,948 um2 (run 50: 225.558 by 231.120 um, 52,131 um2). The
utilization after global route is 53.2%.

Results
-------

.. code-block:: text

   metrics stage 5_place setup_wns_ps 10.4 setup_tns_ps 0.0 hold_wns_ps 2.0 utilization 0.5111 cells 53967
   metrics stage 6_1_cts setup_wns_ps -5.7 setup_tns_ps -5.7 hold_wns_ps -1.1 utilization 0.5289 cells 58322
   metrics stage 6_2_grt setup_wns_ps -3.6 setup_tns_ps -3.9 hold_wns_ps -0.4 utilization 0.5321 cells 60484
   metrics stage 6_4_eco_before setup_wns_ps -28.2 setup_tns_ps -198.6 hold_wns_ps 2.4 utilization 0.5321 cells 60484

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47 and 50
     - Run 54
   * - rows, die
     - 840, 52,131 um2
     - 837, 51,948 um2
   * - placed (setup, hold)
     - +13.4 ps, +1.8 ps
     - +10.4 ps, +2.0 ps
   * - after the tree
     - -22.4 ps
     - -5.7 ps
   * - global route (setup, TNS, hold)
     - -8.2 ps, -20.6 ps, +10.0 ps
     - -3.6 ps, -3.9 ps, -0.4 ps
   * - detailed route, violations by iteration
     - 22,946, 2,764, 1,949, 39, 9, 2, 2, 0
     - 22,519, 2,753, 1,608, 42, 4, 0
   * - detailed route, time and peak
     - 7,953 s at 8 threads, 31.2 GB
     - 5,587 s at 12 threads, 32.8 GB
   * - routed and extracted (setup, hold at FF)
     - -30.2 ps, -0.8 ps
     - -28.2 ps (25 endpoints), +2.4 ps
   * - register clock pins at TT, routed
     - 66.1 ps, 15 over 50 ps
     - 51.4 ps, 4 over 50 ps
   * - ECO repair, its route (setup, hold at FF)
     - -25.1 ps, -2.9 ps
     - -22.8 ps (12 endpoints), +3.6 ps
   * - ECO route, violations by iteration
     - 22,441, 2,733, 1,802, 32, 9, 1, 1, 0
     - 22,301, 2,640, 1,589, 20, 3, 3, 0
   * - ECO stage, time and peak
     - 9,207 s at 8 threads, 31.0 GB
     - 6,016 s at 12 threads, 32.7 GB
   * - after the swaps (flow's report, setup at SS, hold at FF)
     - +3.1 ps, -0.5 ps (+2.35 ps after 8f77e57)
     - +3.2 ps, +3.6 ps

The route left hold met and every register clock pin at TT under 51.4 ps,
so the ECO split only 10 slow clock leaves' nets and put in 17 hold
buffers (run 50: 25 nets and 39 hold buffers). Its route kept the 12
setup endpoints under 0 ps, the worst -22.8 ps, and the swap stage's first
pass mended all of them with 26 SLVT swaps:

.. code-block:: text

   eco: 28 cells new, 3 moved or resized, 17 swapped in place, 0 removed, 58 nets to route
   6_4_eco_route register clock pin slew at tt: worst 49.3 ps, 0 pins over 50 ps
   pass 1: 26 paths under 3 ps, 26 cells swapped, 0 undone for hold; worst setup 3.2 ps
   clock drivers swapped for hold: 0; worst hold 3.56 ps, worst setup 3.21 ps

The final stage, GDS and views followed (173, 10, and 50 to 53 s).

.. image:: images/54-part-route.png

The picture is the flow's ``6_final.png`` of this run, reduced with
ImageMagick (``convert -resize 1200x -colors 64``).

Sign-off
--------

``signoff run signoff/ldpc_part.toml -j 8 --record`` passed 27 checks and
failed ``goals`` on its first run, because the die now meets its goal
while ``signoff/pending`` still listed that goal as missed:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row ldpc_part:goals: remove the row
   SIGNOFF FAIL ldpc_part (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows ``ldpc_part:goals`` and ``ldpc_part-b0:goals`` were taken out of
the pending list. A second run with the list changed lost several of its
timing and power processes three minutes in, as did B0's first sign-off,
to a memory guard of the session's own that was meant for trial runs
beside them. Both were started again from the start. That third run's verdict lines are in
``runs/excerpts/54-partition-signoff.txt``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 872 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 2,691 s at a peak of 9.3 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 50
     - Run 54
   * - die
     - 52,131 um2 (goal 52,000)
     - 51,948 um2
   * - setup at SS, hold at FF
     - +3.14 ps, +2.35 ps
     - +3.21 ps, +3.60 ps
   * - power at TT
     - 76.44 mW
     - 76.17 mW
   * - wire length
     - 750,090 um
     - 746,230 um
   * - cells after synthesis, timed endpoints
     - 50,779, 75,772
     - 50,779, 75,772

B0 on this partition
--------------------

``make b0-rtl`` and ``make LEVEL=ldpc_part THREADS=4 b0-final b0-views``
made B0's stop rule on this final database in 330 s. Its route needed two
rounds: the first left two corner markers, each beside a held neighbour,
whose four nets were routed again with no blockage, and the second left
none.

.. code-block:: text

   round 1: 2 markers, 2 with a held neighbour routed again, 0 blockages added, 4 nets to route again: ctl_reply_q net15852 u_frame_ctl/_003_ u_frame_ctl/_109_
   round 2: no marker on a routed net
   stop_rule in ldpc_part: 5 gates and 1 flops of 1508 spares, 6 against at most 30: PASS
   worst: setup 91.9 ps at SS, hold 24.3 ps at FF, 0 nets absent, 0 without a timed path

The change sites keep 91.9 ps of setup at SS (``u_frame_ctl/_003_`` into
``u_load``'s clock gate), under the 100 ps reserve (run 50: 83.2 ps), and
the same net has 122.4 ps in A0. ``make base-layers`` and the full B0
sign-off (``signoff run signoff/ldpc_part-b0.toml -j 6 --record``):

.. code-block:: text

   base layers PASS: 13 layers equal
   PASS  frozen       3 of 3 items passed, 359 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ldpc_part-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 is signed off with setup +3.21 ps at SS and hold +3.60 ps at FF (3,667 s,
10.9 GB; verdict lines in ``runs/excerpts/54-b0-signoff.txt``). The 100 ps
reserve at the change sites stays a miss of the project's own check.
