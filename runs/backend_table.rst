Back-end rows. Setup and hold are taken at the last stage reached, with
propagated clocks and the parasitics of that stage (global route, or
placement for run 13), setup at SS and hold at FF. Overflow is global
routing's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `11 <11_backend_first_route.rst>`_
     - ``ldpc_part``
     - global route; detailed route stopped
     - -173.1 ps
     - -88.6 ns
     - 9.8 ps
     - 0
     - not routed
     - 225.6 x 206.3 um, 8,194 um²
   * - `12 <12_backend_partition_route.rst>`_
     - ``ldpc_part``
     - detailed route stopped in its second iteration
     - -126.3 ps
     - -23.8 ns
     - 8.1 ps
     - 0
     - 25,303 after the first iteration
     - 225.6 x 207.1 um, 8,115 um²
   * - `13 <13_backend_top_tree.rst>`_
     - ``bicm_top``
     - clock tree; stopped on the insertion check (988 ps)
     - -499.8 ps
     - -363.0 ns
     - -40.1 ps
     - not routed
     - not routed
     - 1,407.7 x 266.5 um, 10,772 um²
   * - `14 <14-partition-full-pass.rst>`_
     - ``ldpc_part``
     - GDS and full sign-off, route stopped after iteration 0
     - -217.9 ps (extracted)
     - -82.9 ns
     - +0.4 ps
     - 0
     - 24,586 after iteration 0
     - 225.6 x 207.1 um, 9,939 um²
   * - `15 <15-top-place-tree.rst>`_
     - ``bicm_top``
     - clock tree; global route stopped while removing overflow
     - -562.6 ps
     - -146.9 ns
     - -51.8 ps
     - not reached
     - not routed
     - 1,407.7 x 266.5 um, 12,730 um²
   * - `16 <16-partition-scan-order.rst>`_
     - ``ldpc_part``
     - clock tree; global route stopped with overflow at the SRAM channel mouths
     - -126.5 ps
     - -45.9 ns
     - -12.8 ps
     - 0
     - not routed
     - 225.6 x 207.4 um, 9,574 um²
   * - `17 <17-partition-command-register.rst>`_
     - ``ldpc_part``
     - detailed route stopped in iteration 1
     - -179.0 ps (global route)
     - -54.1 ns
     - +10.0 ps
     - 0
     - 22,894 after iteration 0
     - 225.6 x 208.4 um, 9,755 um²
   * - `18 <18-top-split-shift-trunk.rst>`_
     - ``bicm_top``
     - clock tree; global route stopped with overflow left
     - -682.4 ps
     - -307.6 ns
     - -25.0 ps
     - not reached
     - not routed
     - 1,407.7 x 267.8 um, 12,274 um²
   * - `19, 20 <19-partition-rtl-fixes.rst>`_
     - ``ldpc_part``
     - global route; detailed route stopped
     - -34.3 ps (global route)
     - -0.32 ns
     - -21.4 ps
     - 0
     - not finished
     - 225.6 x 210.3 um, 10,007 um²
   * - `21 <21-partition-full-pass.rst>`_
     - ``ldpc_part``
     - GDS and full sign-off, route stopped after iteration 0
     - -98.5 ps (extracted)
     - -2.76 ns
     - +2.7 ps
     - 0
     - 22,951 after iteration 0
     - 225.6 x 210.3 um, 9,956 um²
   * - `22 <22-partition-density-padding.rst>`_
     - ``ldpc_part``
     - global route; detailed route stopped in iteration 0
     - -24.8 ps (global route)
     - -1.35 ns
     - +10.0 ps
     - 0
     - not finished
     - 225.6 x 228.2 um, 10,160 um²
   * - `23 <23-partition-routed-clean.rst>`_
     - ``ldpc_part``
     - GDS and full sign-off, route to its 64th iteration
     - -17.1 ps (extracted)
     - -0.42 ns
     - +2.5 ps
     - 0
     - 6 (rect-only, one SRAM clock branch)
     - 225.6 x 227.6 um, 10,013 um²
   * - `24 <24-top-band-70.rst>`_
     - ``bicm_top``
     - global route; detailed route stopped at 10% of iteration 0
     - -742.9 ps (global route)
     - -857.0 ns
     - -159.2 ps
     - 0
     - not routed
     - 1,407.7 x 302.1 um, 12,836 um²
   * - `25 <25-top-register-arrays.rst>`_
     - ``bicm_top``
     - GDS; final stage and GDS run by hand; layout checks of the sign-off
     - -573.6 ps (extracted, flow report)
     - -447.4 ns
     - -105.9 ps
     - 0
     - 0 after 8 iterations
     - 1,407.7 x 302.1 um, 12,370 um²
   * - `26 <26-partition-clock-rule-outputs.rst>`_
     - ``ldpc_part``
     - GDS and full sign-off, route to its 64th iteration
     - -29.1 ps (extracted)
     - -1.01 ns
     - +1.2 ps
     - 0
     - 1 (metal spacing on M2, one SRAM clock pin)
     - 225.6 x 227.6 um, 10,022 um²
   * - `27 <27-top-make-signoff.rst>`_
     - ``bicm_top``
     - GDS under ``make signoff``; partition sign-off OPEN; top sign-off killed for memory before routing and drc ended
     - -542.2 ps (extracted, flow report)
     - -476.3 ns
     - -92.8 ps
     - 0
     - 0 after 7 iterations
     - 1,407.7 x 302.1 um, 12,661 um²
   * - `29 <29-top-channel-leaf-split.rst>`_
     - ``bicm_top``
     - global route, setup repair done, hold repair unfinished at the stop
     - -341.0 ps (global route, end of setup repair)
     - -166.7 ns
     - -120.3 ps (before hold repair)
     - 0
     - not routed
     - 1,407.7 x 302.1 um
   * - `29 <29-top-channel-leaf-split.rst>`_
     - ``ldpc_part``
     - global route
     - -21.8 ps
     - -835.4 ps
     - +8.8 ps
     - 0
     - not routed
     - 225.6 x 227.3 um, 9,956.5 um²
   * - `34 <34-top-spine-clock.rst>`_
     - ``bicm_top``
     - global route, stage ended with an error before writing its database
     - -298.3 ps
     - -75.5 ns
     - -32.2 ps
     - 0
     - not routed
     - 1,407.7 x 302.1 um, 12,492 um²
   * - `35 <34-top-spine-clock.rst>`_
     - ``bicm_top``
     - final (extracted), no GDS
     - -469.4 ps (-235.0 ps at global route)
     - -255.3 ns
     - -74.8 ps
     - 0
     - 0 after 7 iterations
     - 1,407.7 x 302.1 um, 13,184 um²
   * - `37 <37-partition-open-eco.rst>`_
     - ``ldpc_part``
     - GDS and full sign-off (SIGNOFF PASS)
     - +3.9 ps (extracted)
     - 0
     - +1.2 ps
     - 0
     - 0 after 5 iterations (ECO route)
     - 225.6 x 227.3 um, 9,900 um²
   * - `38 <38-top-gate-copies.rst>`_
     - ``bicm_top``
     - final (extracted), no GDS
     - -432.8 ps (-378.2 ps at global route)
     - -185.7 ns
     - -9.6 ps
     - 0
     - 0
     - 1,407.7 x 302.1 um
   * - `39 <39-partition-clean-make.rst>`_
     - ``ldpc_part``
     - GDS by make from a clean build, full sign-off
     - +3.9 ps (extracted)
     - 0
     - +1.2 ps
     - 0
     - 0 after 5 iterations (ECO route)
     - 225.6 x 227.3 um, 9,900 um²
   * - `41 <41-top-leg-banks.rst>`_
     - ``bicm_top``
     - global route
     - -243.8 ps
     - -88.7 ns
     - -31.0 ps
     - 0
     - not routed
     - 1,407.7 x 301.9 um, 13,625 um²
   * - `44 <44-partition-leg-rebuild.rst>`_
     - ``ldpc_part``
     - GDS by make from an empty build, with the leg registers' sequencer, full sign-off
     - +5.0 ps (extracted)
     - 0
     - +0.2 ps
     - 0
     - 0 after 7 iterations (ECO route)
     - 225.6 x 228.4 um, 10,095 um²
   * - `45 <45-top-clock-retune.rst>`_
     - ``bicm_top``
     - global route
     - -81.8 ps
     - -1.0 ns
     - -36.7 ps
     - 0
     - not routed
     - 1,407.7 x 302.9 um, 13,758 um²
   * - `46 <46-b0-on-run-44.rst>`_
     - ``ldpc_part`` B0
     - B0 change, second routing round failed
     - not timed
     - not timed
     - not timed
     - 0
     - 5 (round 2)
     - as run 44
   * - `47 <47-partition-issue-24.rst>`_
     - ``ldpc_part``
     - detailed route, with the RTL of issue 24; ECO open
     - -8.2 ps (global route)
     - -20.6 ps
     - +10.0 ps
     - 0
     - 0 after 8 iterations
     - 225.6 x 231.1 um, 10,396 um²
   * - `48 <48-top-pin-chains-at-ff.rst>`_
     - ``bicm_top``
     - clock retune; stopped at global route
     - -105.3 ps (tree)
     - -2.4 ns (tree)
     - -6.2 ps (tree)
     - not run
     - not routed
     - 1,407.7 x 305.6 um, 12,916 um² (tree)
   * - `49 <49-top-equal-chains.rst>`_
     - ``bicm_top``
     - detailed route and extraction, partition chains of equal length
     - -107.0 ps (extracted; -55.2 ps at global route)
     - -3.6 ns
     - -49.7 ps
     - 0
     - 0 after 8 iterations
     - 1,407.7 x 305.6 um, 13,406 um²
   * - `50 <50-partition-eco-final.rst>`_
     - ``ldpc_part``
     - ECO, swaps, GDS, views and full sign-off (fails its die area goal)
     - +3.1 ps (sign-off)
     - 0
     - +2.3 ps (sign-off)
     - 0
     - 0 after 8 iterations; sign-off drc passes
     - 225.6 x 231.1 um, 10,405 um²
   * - `51 <51-top-relay-halves.rst>`_
     - ``bicm_top``
     - global route's hold repair, stopped
     - -119.1 ps (after global route's setup repair)
     - -12.0 ns
     - not read
     - 0
     - not routed
     - 1,407.7 x 305.6 um, 13,074 um² (tree)
   * - `52 <52-top-relay-legs.rst>`_
     - ``bicm_top``
     - global route's hold repair, stopped
     - -103.2 ps (after global route's setup repair)
     - -26.9 ns
     - not read
     - 0
     - not routed
     - 1,407.7 x 305.6 um, 12,928 um² (tree)
   * - `53 <53-top-eco-trial.rst>`_
     - ``bicm_top``
     - ECO repair on run 49's route with run 50's views; ECO route stopped
     - -36.6 ps (after the repair; -59.1 ps before)
     - -0.1 ns
     - -8.7 ps
     - as run 49
     - not rerouted
     - as run 49
   * - `54 <54-partition-die-cap.rst>`_
     - ``ldpc_part``
     - ECO, swaps, GDS, views and full sign-off (SIGNOFF PASS)
     - +3.2 ps (sign-off)
     - 0
     - +3.6 ps (sign-off)
     - 0
     - 0 after 6 iterations, ECO route 0 after 7; sign-off drc passes
     - 225.6 x 230.3 um, 10,363 um²
   * - `55 <55-top-spine-halves.rst>`_
     - ``bicm_top``
     - trial on run 52's tree, clock nets on M6 and M7: retune and the global step's setup repair
     - -89.6 ps after the setup repair (35 endpoints; run 52: 1,536)
     - -0.8 ns
     - not read
     - 0
     - not routed
     - as run 52
   * - `56 <56-top-final-views.rst>`_
     - ``bicm_top``
     - run 54's final views, clock on M6 and M7: global step stopped in its hold repair
     - -156.0 ps after the setup repair (944 endpoints)
     - -26.1 ns (endpoint TNS)
     - -95.1 ps before its repair
     - 0
     - not routed
     - 1,407.7 x 304.8 um
   * - `57 <57-top-relay-gates.rst>`_
     - ``bicm_top``
     - a relay gate for each copy: routed, final, GDS, full sign-off
     - -40.5 ps extracted (flow report; -32.7 ps at global route)
     - -1.12 ns
     - -20.1 ps
     - 0
     - 0 after 7 iterations
     - 1,407.7 x 304.8 um, 13,718 um2
   * - `58 <58-top-spine-share.rst>`_
     - ``bicm_top``
     - spine padded in two steps: global step
     - -71.3 ps at global route
     - -1.27 ns
     - -9.9 ps
     - 0
     - not routed
     - 1,407.7 x 304.8 um
