Top on the mended RTL, stopped at global route
=============================================

Run 48 builds ``bicm_top`` from 66c34b5 (the RTL of issue 24) on run 47's
globally routed partition views (``PART_VIEW=6_abstract``, ``THREADS=6``),
with the flow of run 45. It was stopped at the start of global route,
after its clock retune, to run the equal partition chains of run 49 on the
same placement.

Results
-------

.. code-block:: text

   metrics stage 5_place setup_wns_ps 9.8 setup_tns_ps 0.0 hold_wns_ps 0.2 utilization 0.7683 cells 69730
   metrics stage 6_1_cts setup_wns_ps -105.3 setup_tns_ps -2409.2 hold_wns_ps -6.2 utilization 0.7709 cells 74594
   trunk round 0: u_part0 463.0 u_part1 325.9 u_part2 189.9 u_part3 189.8 u_part4 323.6 u_part5 458.3 registers 348.8, registers' mean 737.9 ps
   trunk round 2: u_part0 459.2 u_part1 456.9 u_part2 448.8 u_part3 449.5 u_part4 453.4 u_part5 454.6 registers 452.0, registers' mean 841.2 ps
   spine round 0: 499 units, target 1008.4 ps, means 922.7 to 1023.0, 730 pads added
   trunk retune round 3: pin target 623.4 ps at SS (421.1 at FF), u_part0 626.7 (425.0) u_part1 613.3 (399.3) u_part2 616.7 (385.3) u_part3 628.1 (386.2) u_part4 628.1 (407.3) u_part5 619.5 (423.9)

The worst endpoints after the tree are a scan hop in functional mode
(``u_input/u_port/beat_llr[45]/SI``, -105.3 ps) and ``out_ready`` into
the clock gate of ``u_out`` (-93.2 ps), whose path holds a 128.9 ps
``HB4xp67`` that the tree stage's hold repair put on a net it shares with
the gate's enable. Both are for global route's repair to take up.

Clock at both corners
---------------------

Run 45 left 5,102 delay cells after global route, and its record put part
of the cause on the spine's units. On run 48's retuned database
(``6_2_retune.odb``, global route's estimates) the unit means were read at
both corners with ``scripts/clock_units.tcl`` (run with the flow's
environment and ``DB``, ``PARASITICS`` and ``CSV`` set):

.. list-table::
   :header-rows: 1

   * - Units (499: 16 taps, 483 gates)
     - SS, 1% to 99%
     - FF, 1% to 99%
   * - after the tree (placement estimates)
     - 847.4 to 899.4 ps (whole range)
     - 546.8 to 579.2 ps (whole range)
   * - after the retune (global route's estimates)
     - 1,000.7 to 1,034.3 ps
     - 659.0 to 685.5 ps

The units stay level at both corners within about 35 ps. The partition
pins do not: levelled at SS within 15 ps, they spread from 385.3 to
425.0 ps at FF, and the two centre partitions come 35 ps early there. Their
chains are the shortest (189.9 ps at SS against 463.0 for ``u_part0``
before any pad), so the tree stage gave them the most ``BUFx16f`` pads
at their heads, and a pad's delay falls by more from SS to FF than a
wire's. The partitions' outputs into the top's registers then meet hold
at FF while setup at SS sees no skew.

Change for run 49
-----------------

Every partition chain is now as long as the longest and has as many
buffers; a shorter one runs past its pin along the row and back
(``flow/trunk.tcl``, f73e816). On run 48's placed top, with placement
estimates and before the tree, the six pins arrive at 442.4 to 468.4 ps
at SS and 302.8 to 323.8 ps at FF (nine buffers, 659 um each), against
the 189.9 to 463.0 ps that the chains of their own lengths gave.

Not run
-------

Global route, detailed route, extraction and sign-off. The stage times
were 974 s for the tree and 681 s for the retune at 7.2 GB.
