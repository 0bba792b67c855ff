Partition rebuilt with the leg registers
========================================

Run 44 builds ``ldpc_part`` from main's files at bc94645, which carry the
sequencer of design review DR21 (eleven token stages, direct start of the
write phase), in an empty build folder, with ``make LEVEL=ldpc_part
abstract`` and then ``gds views`` (8 threads). Its globally routed views
fed the top's run 45. The routed ECO left one hold miss of 0.08 ps, which
a new step of the swap stage met (3d4040a), and the stages from the swaps
on ran again with ``make LEVEL=ldpc_part gds views -o
build/flow/ldpc_part/6_4_eco_route.odb``.

Flow figures
------------

.. code-block:: text

   6_2_grt        setup +0.3 ps, TNS 0, hold +5.8 ps, 59,174 cells (run 39: -1.5 ps, -2.6 ps, +6.5 ps, 57,758)
   6_3_route      violations 21,484 / 2,629 / 1,571 / 47 / 20 / 20 / 0
   6_4_eco        before: setup -15.6 ps (TNS -182.7 ps), hold +4.3 ps, extracted
                  74 cells new, 9 moved or resized, 19 swapped in place, 0 removed, 170 nets to route
                  route violations 21,745 / 2,448 / 1,650 / 30 / 7 / 7 / 5 / 0
   6_4_eco_swap   19 data-path cells to SLVT, setup +5.0 ps; hold -0.08 ps at FF
                  clock leaf eco_leaf_3_1: BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, hold -0.08 to 0.24 ps, setup 5.04 to 5.04 ps
   6_final        setup +5.0 ps, hold +0.2 ps, 59,248 cells, utilization 53.1%, die 225.558 x 228.420 um (51,522 um2)

The die is 1.08 um taller than run 39's, since the RTL change adds about
1,400 cells (59,248 against 57,822 at the final stage) and the floorplan
holds the utilization at 53%.

Hold miss after the ECO
-----------------------

.. code-block:: text

   u_check_write/sign_bits[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  255.67  255.58   -0.08 (VIOLATED)

The miss is a shift hop, timed in the functional mode at FF, from
``u_check_write/sign_bits[32]``, which the ECO's leaf split left alone on
its leaf (``eco_leaf_3_1``), into a register clocked 44 ps later. A
threshold-voltage swap of the capture register made it worse (-0.10 ps at
LVT, -1.82 ps at SLVT). The swap stage now gives the launching register's
leaf driver its slower twin, which changes no wire, and keeps the swap only
where the worst hold rises and the worst setup stays at its margin. Here
the leaf's ``BUFx16f`` went from LVT to RVT: the hop's hold went to
+4.9 ps, the register's own data input from +43.3 to +53.6 ps of setup,
and the design's worst hold to +0.24 ps. The swaps became a make stage of
their own, so that the change did not route the ECO again.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis to placement
     - 414 s
     - 1.7 GB
   * - clock tree
     - 269 s
     - 1.8 GB
   * - global route
     - 1,109 s
     - 2.5 GB
   * - abstract views (three corners, one a session)
     - 66 s
     - 1.4 GB
   * - detailed route
     - 7,353 s
     - 30.1 GB
   * - ECO (repair and route)
     - 7,252 s
     - 31.2 GB
   * - swaps, final, GDS, views (second pass)
     - 521 s
     - 3.7 GB

In all about 4 hours 41 minutes to GDS at a peak of 31.2 GB, beside the
top's run 45 and CI runs on the same machine.

Sign-off
--------

``signoff run signoff/ldpc_part.toml -j 8 --record`` on run 44's build says
**SIGNOFF PASS**, 28 checks passed, with frozen, antenna, rebuilt, levels,
faults and record not applicable, in 32 minutes 42 seconds beside the top's
global route. Setup +5.04 ps at SS, hold +0.24 ps at FF, 76.08 mW, static
drop 0.24% on VDD, 49,302 cells after synthesis, die 51,522 um2, bench
frame 82,933 and interval 74,232 cycles. The verdict lines are in
``runs/excerpts/44-partition-signoff.txt`` and the figures in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 751 s
   PASS  routing      6 of 6 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1824 s
   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed partition is ``runs/images/44-part-route.png`` (``make
final_image``, reduced with ``convert -resize 1000x -colors 64``).

Not run
-------

``make drc-full`` was not run. The B0 stop rule has not yet been made on
this partition; run 43's B0 was made on run 39's. The top has read only
this partition's globally routed views (run 45).
