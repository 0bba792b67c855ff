Top with its clock balanced on global route's estimates
=======================================================

Run 45 builds ``bicm_top`` from 34d908a on run 44's globally routed
partition views (``PART_VIEW=6_abstract``, ``THREADS=6``) to the end of
global route. Against run 41 it has three changes:

* 19 scan port pairs (DR22), so that 18 ``clk`` chains hold the leg banks'
  flops;
* the scan order toured with 2-opt after the tree, which took run 41's
  longest hop from 751.8 to 255.6 um (``flow/scan_order.tcl``);
* the clock balanced again on global route's estimates before any repair
  (``flow/trunk_retune.tcl``): the spine's units get pads as after the
  tree, and each partition's chain gets pads at its head until its pin is
  level with the registers' mean less the partition's insertion.

Cause
-----

On run 41's tree, global route's estimates put the top's registers 98 ps
later at SS than the placement estimates that the tree was balanced on,
the partition pins only 9 to 89 ps later, and the spread of the spine's
units (1% to 99%) grew from 40.4 to 81.7 ps. The partitions' outputs then
reached the top's registers early: run 41's hold repair met 2,647 endpoints
with 2,542 delay cells, 781 of them in front of the leg banks, and took
setup TNS from -18.3 to -88.7 ns. Its worst setup endpoint was a scan hop
of 751.8 um, which the functional mode times at 888.9 ps and the repair had
met with 28 repeaters.

Failures on the way
-------------------

.. code-block:: text

   Error: scan order: chain of scan_in[113] reaches no scan output
   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 154 EST-0104

The tree stage first stopped in the scan order: chain 113 ends on
``u_regbank/u_bridge_clk/cmd_addr[1]``, four buffers from its port, and the
order followed one buffer only (fixed in 2d0c44a). Global route then
stopped twice in the slew repair that follows the retune. The retune's pads
and nets, made through odb in that session, stayed among the estimator's
invalid parasitics, with the supplies connected there (2aa695f) and without
(6673936). The retune now runs in a session of its own that writes
``6_2_retune.odb``, which the global-route session routes again and
repairs (34d908a).

Results
-------

.. code-block:: text

   scan: 19 chains of 122 to 952 flops
   scan order: longest hop 246.8 um
   spine round 0: 508 units, target 1022.3 ps, means 911.2 to 1053.0, 1411 pads added
   spine round 2: 508 units, target 1022.3 ps, means 1010.5 to 1065.6, 0 pads added
   trunk retune round 0: pin target 637.0 ps at SS (407.1 at FF), u_part0 527.1 (365.0) u_part1 514.8 (337.8) u_part2 469.1 (286.9) u_part3 479.3 (295.3) u_part4 505.1 (328.9) u_part5 532.8 (369.1)
   trunk retune round 2: pin target 639.6 ps at SS (408.4 at FF), u_part0 628.2 (422.3) u_part1 631.9 (410.6) u_part2 625.3 (383.6) u_part3 635.1 (391.5) u_part4 625.5 (403.5) u_part5 626.5 (426.1)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 45
   * - placed, ideal clocks (setup, hold)
     - not read (run 42: +9.7 ps, -0.4 ps)
     - +10.0 ps, +0.3 ps
   * - after the tree (setup, TNS, hold)
     - -1,712.6 ps (a scan hop), -3.5 ns, -10.1 ps
     - -56.7 ps, -0.2 ns, -7.9 ps
   * - delay cells after the tree
     - 1,387
     - 1,263
   * - register clock after the tree at SS, 1% to 99%
     - 864.7 to 905.1 ps (40.4 ps)
     - 852.5 to 905.4 ps (52.9 ps)
   * - global route, setup repair: start
     - -464.5 ps, 1,752 endpoints
     - -120.1 ps, 1,316 endpoints
   * - global route, setup repair: end (endpoint TNS)
     - -219.5 ps, 435 endpoints (-5.9 ns)
     - -82.9 ps, 11 endpoints (-0.2 ns)
   * - global route, hold endpoints at the repair's start (FF, 10 ps margin)
     - 2,647, worst -76.8 ps, TNS -31.0 ns
     - 4,061, worst -97.3 ps, TNS -19.1 ns
   * - end of stage
     - -243.8 ps, TNS -88.7 ns, hold -31.0 ps
     - -81.8 ps, TNS -1.0 ns, hold -36.7 ps

The worst setup endpoints at the end of the stage (flow report
``6_2_grt.paths.rpt``, SS):

.. code-block:: text

   u_bch/u_chien/root[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1824.28 1906.04  -81.76 (VIOLATED)
   u_input/u_segment/has_credit[1]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_R) 1887.30 1955.13  -67.83 (VIOLATED)
   u_input/u_segment/credit[1][1]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_R) 1888.08 1951.10  -63.02 (VIOLATED)
   u_input/u_column/chunk_group[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1850.59 1903.28  -52.68 (VIOLATED)
   u_reset_sync/srst_n$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1834.66 1869.39  -34.73 (VIOLATED)
   u_part5/ld_llr[80] (ldpc_part)       1595.08 1629.09  -34.01 (VIOLATED)

No leg, no scan hop and no register-table enable is among them. These
paths have not yet been read one by one.

The hold repair at global route put in 3,849 delay cells (run 41: 2,542)
and left -36.7 ps, so hold at the top's ports and shift hops is still open.
The worst setup endpoint after the repair is ``u_bch/u_chien/root[1]``.
The stage took 6,209 s at a peak of 7.3 GB, after a retune session of
565 s at 7.2 GB.
The worst hold endpoint before the hold repair is the core reset's
synchronizer, ``u_reset_sync/stage1``, from ``rst_n``.

Hold after the retune
---------------------

The top holds 5,102 delay cells after global route (run 41: 3,929). By
their loads (``6_2_grt.odb``), 2,717 stand in front of register data pins,
1,453 of them in the input queues (``u_input/g_queue``, run 41: 306) and
538 in front of the leg banks (run 41: 781), and 1,757 in front of scan
inputs. One such path at FF runs between neighbouring slots of a queue,
``g_queue[5].u_queue/slot[5][2]`` to ``slot[4][2]``, whose two gate copies
hang on different spine taps behind five retune pads each: the launching
register's clock arrives at 635.0 ps and the capturing one's at 728.4 ps.
The spine's balance levels its units' means at SS only, and a pad's delay
and the spine's wires scale apart between SS and FF, so units level at SS
stand up to about 90 ps apart at FF. The 1,414 retune pads also add to the
clock paths that two registers do not share (69.7 ps of reconvergence
pessimism on that path). Balancing the units at both corners, or with fewer
pads, is the next change to judge at global route.

Not run
-------

Run 45 stops at global route. It ran at 6 threads, so
``scripts/check_floorplan.py`` fails on its thread settings (8 pinned) while
its other lines pass. The top has not been routed, extracted or signed off
on run 44's partition, whose routed views were built after run 45 started.
