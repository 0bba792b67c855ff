Partition rebuilt by make from a clean build
============================================

Run 39 builds ``ldpc_part`` from the committed files of 29cbe53 alone, in an
empty build folder on a new machine, with ``make LEVEL=ldpc_part grt``,
``abstract`` and then ``views gds`` (8 threads). It is the first run in
which the ECO stage (repair, route from the guides with every net regular,
threshold-voltage swaps) ran as one make rule from start to end.

Result
------

The flow is deterministic at a fixed thread count: every stage reproduced
run 31 and run 37 to the figure.

.. code-block:: text

   6_2_grt   setup -1.5 ps, TNS -2.6 ps, hold +6.5 ps, 57,758 cells
   6_3_route violations 20,328 / 2,347 / 1,300 / 35 / 2 / 2 / 0
   6_4_eco   64 cells new, 1 moved or resized, 7 swapped in place, 0 removed, 117 nets to route
             route violations 20,579 / 2,449 / 1,493 / 36 / 0
             4 cells swapped to SLVT; setup at SS +3.9 ps, hold at FF +1.2 ps,
             register clock pins at TT at most 49.9 ps

``signoff run signoff/ldpc_part.toml -j 8`` on run 39's build (with the GDS
fix below, 96211b3) says **SIGNOFF PASS**, 29 checks passed, with frozen,
antenna, rebuilt, levels and faults not applicable: setup +3.876 ps at SS,
hold +1.204 ps, power 75.94 mW and static drop 0.237%, as in run 37. Its
verdict lines are in ``runs/excerpts/39-partition-signoff.txt``. The run
took about 35 minutes beside two flow runs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis to placement
     - 353 s
     - 1.7 GB
   * - clock tree
     - 228 s
     - 1.8 GB
   * - global route
     - 925 s
     - 2.5 GB
   * - abstract views (three corners, one a session)
     - 66 s
     - 1.4 GB
   * - detailed route
     - 6,048 s
     - 29.9 GB
   * - ECO (repair and route)
     - 6,645 s
     - 29.5 GB
   * - swaps, final, views, GDS
     - 409 s
     - 3.6 GB

In all about 4 hours 5 minutes to GDS at a peak of 29.9 GB, beside other
runs on the same machine.

Failure found
-------------

The GDS stream stopped on the clean build:

.. code-block:: text

   RuntimeError: Duplicate MACRO name: ldpc_part (inside MACRO) (line=8, cell=ldpc_part, file=6_abstract.lef) in Layout.read

KLayout's DEF reader also reads every LEF beside the DEF. In earlier builds
the partition's abstract and final views had not stood in one folder. The
stream now reads only the LEF files that it lists (``flow/gds.py``), and
the rerun wrote 1,372,186 instances of 180 cells in 10 s.

Not run
-------

The top was not built on run 39's routed views in this run; runs 40 to 42
(``runs/41-top-leg-banks.rst``) used its globally routed views. ``make
drc-full`` was not run.
