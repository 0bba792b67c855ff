Top on run 54's final partition views, clock on M6 and M7
==========================================================

Run 56 is the top flow of 23077c9 (the top's clock nets on M6 and M7,
935fa9c) on run 54's final partition views (``PART_VIEW=6_final``, written
one corner per session), from synthesis to the global-route stage, in a
folder of its own. The stages to the clock tree ran at ``THREADS=3`` in the
session before; the retune and the global step ran at ``THREADS=8``. The
global step was stopped in its hold repair, since the run had shown two
faults that runs 57 and 58 take up.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - floorplan
     - 28 s
     - 1.0 GB
   * - grid
     - 322 s
     - 3.9 GB
   * - global placement
     - 635 s
     - 3.7 GB
   * - placement
     - 387 s
     - 2.5 GB
   * - clock tree
     - 1,172 s
     - 3.3 GB
   * - retune
     - 849 s
     - 7.3 GB
   * - global step
     - stopped in its hold repair after about 80 minutes
     - 7.3 GB

Relay: one OR gate per bit for all six copies
---------------------------------------------

A report of the relay's paths on the clock tree's database with placement
parasitics (by hand, ``report_checks`` to ``u_relay/entry_copy[27]``)
showed the leg's route: ``u_relay/west_entry[8]`` at x 437.3 um, four
buffers to the OR gate ``u_relay/_386_`` (a ``NAND2x2`` of the two halves'
``QN``) at x 923.2 um beside the east half (x 968.8 um), then a chain of
five ``BUFx24`` back west to u_part1's copy at x 561.1 um: about 850 um of
band for a copy 124 um from its half. Synthesis leaves one such gate per bit
and it drives all six copies, so the placer sets it between the copies and
no placement serves all of them. The path still met setup by 58.2 ps with
placement parasitics, but the relay copies were the worst endpoints at the
start of the global step's setup repair here (``entry_copy[3]``,
-183.8 ps) and in run 55. Run 57 gives each copy a gate of its own.

Spine after the retune
----------------------

The retune balances the spine on global-route estimates. Here it added
1,816 pads in its first round and overshot:

.. code-block:: text

   spine round 0: 487 units, target 959.6 ps, means 818.7 to 967.7, 1816 pads added
   spine round 1: 487 units, target 959.6 ps, means 947.3 to 1034.2, 1 pads added
   spine round 2: 487 units, target 959.6 ps, means 947.3 to 1034.2, 0 pads added
   trunk retune: 40 pads, step 21.1 ps at SS

The units left at 947.3 to 1034.2 ps (86.9 ps) against run 55's 926.2 to
963.7 ps (37.5 ps). The first round pads each unit for its whole shortfall
at an assumed 25 ps a pad, and a pad cannot be taken out again once a unit
is late. Run 58 pads 60% of the shortfall first.

Global step
-----------

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -226.877 |   -29819.0 |  -120867.8 |   2334 | u_relay/entry_copy\[3\]$_DFF_P_/D
    final |       0 |    1740 |      186 |     13 |   148 |    +0.0% | -156.033 |   -22565.1 |   -26085.3 |    944 | u_input/u_segment/has_credit\[0\]$_SDFF_PN1_/D
        0 |       0 |       0 |            0 |    +0.0% | -95.055 | -22956.963 | u_input/u_frame/frame_channel[2]$_DFFE_PP_/D

Setup repair ended at -156.0 ps with 944 endpoints (run 55's trial on run
47's globally routed views: -89.6 ps and 35). The hold repair started at
-95.1 ps, TNS -23.0 ns (run 55: -24.3 ps).

A session of its own (by hand, 3 threads) repeated the global step's route
on the retuned database and read the endpoints before any repair: 2,342
setup endpoints fail at SS and 1,632 hold endpoints at FF. By register
group:

.. list-table:: Setup at SS before the repair
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst
   * - ``u_input/u_window/grid``
     - 1,233
     - -182.4 ps
   * - ``u_bch/u_syndrome/syndrome``
     - 281
     - -120.3 ps
   * - ``u_regbank/u_reg_file/u_tables``
     - 164
     - -176.8 ps
   * - ``u_input/u_column/twist_table``
     - 96
     - -136.2 ps
   * - ``u_part0`` inputs
     - 49
     - -60.7 ps
   * - ``u_relay/entry_copy``
     - 46
     - -183.8 ps

.. list-table:: Hold at FF before the repair
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst
   * - ``u_input/g_queue[*].u_queue/slot``
     - 413
     - -31.5 ps
   * - ``u_regbank/u_reg_file/u_tables``
     - 400
     - -49.8 ps
   * - ``bch_hd_data``
     - 262
     - -50.3 ps
   * - ``u_shift/g_leg[*].out_stage_data``
     - 109
     - -59.2 ps
   * - ``u_shift/select_data``
     - 88
     - -62.2 ps
   * - ``sched_data_q``
     - 33
     - -77.5 ps

On the worst relay path the launching half's clock arrives at 1,045.9 ps
and the copy's at 913.6 ps: 132 ps of the miss is skew between spine units.

Partition build
---------------

Since 935fa9c, ``flow/common.tcl`` differs from the one that run 54's
partition stages were stamped with, in the top's branch of
``set_layers`` only. The stamps of run 54's folder were given the new
file's hash by hand. That edit moved their dates, so ``make`` reran the
partition's floorplan, grid, placements and clock tree. The clock tree's
database came out identical to run 54's (same SHA-256), and the global
route was stopped before it wrote anything but its log; run 54's
global-route log is therefore lost, its database and everything after it
are run 54's. The stamps were then dated back, and ``make LEVEL=ldpc_part
gds views`` runs nothing on that folder.

Not run
-------

The hold repair, the detailed route and everything after it.
