Top with partition chains of equal length
=========================================

Run 49 builds ``bicm_top`` from f73e816 on run 47's globally routed
partition views (``PART_VIEW=6_abstract``, ``THREADS=6``), from run 48's
placement (the stages up to placement are run 48's, unchanged). Its one
change against run 48 is in the tree stage: every partition chain is as
long as the longest, nine ``BUFx16f`` over 659 um, and a shorter chain runs
past its pin along the row and back (``flow/trunk.tcl``).

Cause
-----

Run 48's chains had lengths of their own, 189.9 to 463.0 ps at SS before
any pad. The tree stage levelled them with up to 13 pads at the heads of
the centre chains, and after global route the retune left the pins level
at SS but 385.3 to 425.0 ps at FF, since a pad's delay falls by more from
SS to FF than a wire's (``runs/48-top-pin-chains-at-ff.rst``).

Results
-------

.. code-block:: text

   trunk round 0: u_part0 468.4 u_part1 448.2 u_part2 453.0 u_part3 451.4 u_part4 442.4 u_part5 462.3 registers 349.5, registers' mean 738.6 ps
   trunk retune round 1: pin target 577.6 ps at SS (385.4 at FF), u_part0 567.7 (401.3) u_part1 574.9 (382.4) u_part2 563.8 (394.0) u_part3 563.5 (384.5) u_part4 568.0 (382.6) u_part5 559.7 (386.5)
   trunk retune: 11 pads, step 19.5 ps at SS
   metrics stage 6_2_grt setup_wns_ps -55.2 setup_tns_ps -1294.6 hold_wns_ps -12.1 utilization 0.7720 cells 78225 cell_area_um2 13406.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45
     - Run 48
     - Run 49
   * - partition pins after the retune, SS (target)
     - 625.3 to 635.1 (639.6) ps
     - 613.3 to 628.1 (623.4) ps
     - 559.7 to 574.9 (577.6) ps
   * - partition pins after the retune, FF (target)
     - 383.6 to 426.1 (408.4) ps
     - 385.3 to 425.0 (421.1) ps
     - 382.6 to 401.3 (385.4) ps
   * - retune pads at the chain heads
     - not read
     - 34
     - 11
   * - after the tree (setup, TNS, hold)
     - -56.7 ps, -0.2 ns, -7.9 ps
     - -105.3 ps, -2.4 ns, -6.2 ps
     - -105.3 ps, -2.3 ns, -1.8 ps
   * - hold buffers of the tree stage
     - 1,263
     - 952
     - 596
   * - global route, setup repair: start
     - -120.1 ps, 1,316 endpoints
     - not run
     - -143.2 ps, 929 endpoints (TNS -33.7 ns)
   * - global route, setup repair: end
     - -82.9 ps, 11 endpoints (-0.2 ns)
     - not run
     - -42.0 ps, 74 endpoints (-0.7 ns)
   * - global route, hold endpoints at the repair's start (FF)
     - 4,061, worst -97.3 ps, TNS -19.1 ns
     - not run
     - 1,515, worst -55.1 ps, TNS -3.7 ns
   * - end of stage
     - -81.8 ps, TNS -1.0 ns, hold -36.7 ps
     - not run
     - -55.2 ps, TNS -1.3 ns, hold -12.1 ps

Run 45 ran on run 44's partition and the RTL before issue 24, so its
column differs from run 49's by more than the chains; run 48 differs by the
chains alone, up to its retune. The pins' spread at FF fell from 39.7 to
18.7 ps, and the hold endpoints at the start of global route's hold repair
from 4,061 to 1,515.

The worst setup endpoints at the end of the stage (``6_2_grt.paths.rpt``,
SS):

.. code-block:: text

   u_regbank/u_reg_file/read_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1820.79 1875.98  -55.18 (VIOLATED)
   u_relay/first_entry[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1756.78 1802.86  -46.08 (VIOLATED)
   u_reset_sync/srst_n$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1750.71 1795.72  -45.01 (VIOLATED)
   u_input/u_frame/state[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1774.78 1815.18  -40.40 (VIOLATED)

The hold repair ended at -11.7 ps on ``u_out/out_first`` (RSZ-0064). The
stage took 5,597 s at 7.2 GB, after a retune session of 579 s.

Detailed route and extraction
-----------------------------

``make LEVEL=bicm_top THREADS=7 ... final`` then routed the top with no
violation left (35,428, 5,686, 4,315, 127, 4, 2, 2 and 0 after its
iterations; 2,635 s at 11.5 GB) and extracted it in the final stage
(383 s):

.. code-block:: text

   metrics stage 6_final setup_wns_ps -107.0 setup_tns_ps -3599.3 hold_wns_ps -49.7 utilization 0.7720 cells 78225
   ss: 17122 registers, latency 812.7 to 1117.6 ps, mean 910.6, 1% to 99% 847.5 to 930.8, skew 304.9
   ff: 17122 registers, latency 519.0 to 725.6 ps, mean 591.4, 1% to 99% 547.7 to 605.1, skew 206.6

Run 38, the last top routed before, read -432.8 ps of setup (TNS
-185.7 ns) and -9.6 ps of hold in the same report. Of 67 endpoints listed
as violated, the worst are the schedule relay's ``first_entry`` register
in the band's centre, fed from ``u_part5/sch_out_entry`` through six
``BUFx6f`` over the band (430 ps of wire and buffers at SS):

.. code-block:: text

   u_relay/first_entry[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1698.84 1805.88 -107.05 (VIOLATED)
   u_relay/first_entry[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1679.14 1786.08 -106.94 (VIOLATED)
   u_sched/busy_q[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1682.20 1768.11  -85.90 (VIOLATED)

That leg has a whole cycle from an outer partition to the centre, so it
needs a register of its own on the way, or the relay's first register
next to each outer partition. The top's ECO stage has not been run on it.

.. image:: images/49-top-route.png

The picture is the flow's ``6_final.png`` of run 49, reduced with
ImageMagick (``convert -resize 1200x -colors 64``).

Not run
-------

The top's ECO, GDS and sign-off. The run is on the globally routed
partition views, not the final ones, and at 6 and 7 threads, so
``scripts/check_floorplan.py`` fails its thread line.
