Partition with the RTL of issue 24
==================================

Run 47 builds ``ldpc_part`` by ``make LEVEL=ldpc_part THREADS=8 gds views``
in an empty build, from the partition RTL of issue 24, the ``rtl/part`` of
main as it stands: the delta queue of four W2 edges with its scoreboard
mask (20b1143), and the schedule write's stages without the core reset
(7945161). The partition's ports and pins
are those of run 44.

Results
-------

.. code-block:: text

   metrics stage 5_place setup_wns_ps 13.4 setup_tns_ps 0.0 hold_wns_ps 1.8 utilization 0.5102 cells 54157
   metrics stage 6_1_cts setup_wns_ps -22.4 setup_tns_ps -851.5 hold_wns_ps -3.4 utilization 0.5282 cells 58788
   metrics stage 6_2_grt setup_wns_ps -8.2 setup_tns_ps -20.6 hold_wns_ps 10.0 utilization 0.5309 cells 60571

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 47
   * - placed (setup, hold)
     - +10.0 ps
     - +13.4 ps, +1.8 ps
   * - global route (setup, TNS, hold)
     - +0.3 ps, 0, +5.8 ps
     - -8.2 ps, -20.6 ps, +10.0 ps
   * - cells after global route
     - 59,248 final
     - 60,571

The worst endpoints at global route (``6_2_grt.paths.rpt``, SS) are an
SRAM address and the two W2 slots that the deeper queue adds:

.. code-block:: text

   g_check[0].u_check/u_macro/addr_in[7] (fakeram_256x128) 1047.96 1056.19   -8.23 (VIOLATED)
   u_lanes/w2_rnew[2][51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1163.22 1165.78   -2.55 (VIOLATED)
   u_lanes/w2_rnew[3][10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1167.56 1169.17   -1.62 (VIOLATED)

Run 44 went from +0.3 ps at global route to +5.0 ps after its ECO stage,
whose repair works to the same margin.

Failure
-------

The first detailed route was killed by the kernel's out-of-memory handler
in its third iteration (2,258 violations at 40%), at 30.3 GB, while the
top's global route (7 GB) and a CI run with its mutant simulations shared
the machine's 47 GB. Its first iterations had left 12,019 and 2,764
violations.

.. code-block:: text

   Out of memory: Killed process 31350 (openroad.bin) total-vm:31328480kB, anon-rss:30272292kB

The route was started again beside the top's global and detailed routes
only (``make LEVEL=ldpc_part THREADS=8 route`` from b0ac435, whose
partition RTL and flow equal the first attempt's). It ended with no
violation after 8 iterations (22,946, 2,764, 1,949, 39, 9, 2, 2 and 0;
the first three equal the killed attempt's) in 7,953 s at a peak of
31.2 GB.

Not run
-------

The ECO, GDS, views and sign-off of this partition.
