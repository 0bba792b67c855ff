B0 partition on A0's final database
===================================

Run 43 makes the B0 stop rule on the partition's final A0 database and
signs it off. A0 is run 39's partition, built from 29cbe53 in a
worktree of its own (setup +3.9 ps at SS, hold +1.2 ps at FF, extracted,
57,822 cells). Its ``6_3_route.odb``, ``6_final.odb``, ``.def``, ``.spef``
and ``.gds`` were copied into this build, and every B0 step ran with
``THREADS=4`` and ``-o build/flow/ldpc_part/6_final.odb``, so that ``make``
took the copied database as it was.

.. code-block:: sh

   make b0-final LEVEL=ldpc_part THREADS=4 -o build/flow/ldpc_part/6_final.odb
   make b0-slack LEVEL=ldpc_part THREADS=3 -o build/flow/ldpc_part/6_final.odb
   signoff run signoff/ldpc_part-b0.toml -j 3 --out build/signoff/b0part

Corner spacing against held wiring
----------------------------------

The change takes the spares of run 28's trial (flop, AOI22, NAND2 and two
inverters of group 02, NOR2 of group 01) and changes 13 nets. Routed alone,
with every other net held, they came back with 0 router violations, but
sign-off's routing check on that database finds two corner spacing markers
on M3 against held nets:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: ctl_reply_q and net14486 at 109.503 7.965 um, net15343 and u_frame_ctl/b0_previous_clean_d at 104.931 11.850 um

The router does not count corner spacing between the nets that it routes
and held special wiring, although ``check_drc`` finds such markers with
the held nets special as well as regular (the 3 of the detailed route
below, each in a 2 um box). Routing the neighbours again
with the changed nets moves the boundary outwards and makes it longer. On
the detailed route (``6_3_route.odb``), where the changed nets alone left 3
markers, every signal net within 0.1 um of their guides (437 nets) routed
with them left 70, each between one of those nets and a wire held beyond
them. That variant was not kept.

The route now runs in rounds (``eco/b0/reroute.tcl``). The corner search
checks each round's routed nets with ``check_drc``, and each marker becomes
a routing blockage, its box widened by 0.04 um, for the next round, which
routes the nets that the markers name again. The blockages are taken out
before the database is written. With the rounds cut to one, in a copy of
the script, the change fails with ``markers on routed nets after 1
rounds`` and writes no ``6_final.odb``.

.. code-block:: text

   round 1: 13 nets to route, 0 blockages so far
   corner places checked: 4, markers on routed nets: 2
   round 2: 2 nets to route, 2 blockages so far
   corner places checked: 2, markers on routed nets: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed nets routed once
     - Rounds (``make b0-final``)
   * - router violations
     - 0
     - 0 (7 and 5 after the first iteration of each round)
   * - corner search, markers on routed nets
     - 2
     - 0
   * - sign-off ``routing``
     - FAIL, 2 corner spacing markers on M3
     - PASS
   * - sign-off ``drc``
     - not run
     - PASS, 106 of the die's 529 windows
   * - spares used (``count_spares.py``)
     - 6
     - 6 (5 gates, 1 flop) of 30
   * - instances added, removed, moved or changed (``check_instances.py``)
     -
     - 0 of 632,897
   * - layers below M1 against A0 (``make base-layers``)
     -
     - 13 equal, 0 XOR polygons (77.6 s, 2 threads)
   * - stage time and peak memory, 4 threads
     -
     - 242 s, 4.4 GB; GDS 8 s

The changed nets alone are round 1 of the stage (``6_b0_round1.odb``),
judged with ``signoff run --only routing`` in a copy of the configuration
that names that database. ``make spare-map`` with the B0 DEF finds the six
spares used, in groups 01 and 02, and no instance of A0 added, removed,
moved or changed.

Slack through the change
------------------------

``make b0-slack``: worst setup slack at SS and hold slack at FF on the paths
through each changed net. A0 is read with its flow SPEF, and B0 is
extracted in the session.

.. list-table::
   :header-rows: 1

   * - Paths through
     - A0 setup
     - B0 setup
     - A0 hold
     - B0 hold
   * - ``ctl_all_clean_q`` (stop term)
     - 175.0 ps
     - 148.7 ps
     - 55.0 ps
     - 63.1 ps
   * - ``cfg_early_stop_q``
     - 162.5 ps
     - 87.4 ps
     - 85.4 ps
     - 112.9 ps
   * - ``ctl_reply_q``
     - 219.9 ps
     - 134.4 ps
     - 70.1 ps
     - 85.2 ps
   * - ``b0_stop_enable``, ``b0_stop_enable_n`` (new)
     -
     - 87.4 ps
     -
     - 109.5 ps
   * - ``previous_clean`` (new)
     -
     - 139.3 ps
     -
     - 87.0 ps
   * - D of the stop rule's flop (new)
     -
     - 410.9 ps
     -
     - 66.6 ps
   * - !frame_run (``u_frame_ctl/_003_``)
     - 77.3 ps
     - 34.4 ps
     - 27.7 ps
     - 41.5 ps
   * - ``scan_0_664`` (the flop's QN)
     - 653.9 ps
     - 139.3 ps
     - 7.2 ps
     - 13.5 ps

The stop term's all-clean input, where the specification places the
reserve, keeps 175.0 ps in A0 and 148.7 ps in B0. The early-stop enable now
passes the new NAND2 and inverter 18 um from the stop term on its way to
``u_sched_stream/sch_entry[8]`` and keeps 87.4 ps, 12.6 ps under 100 ps.
The busy flop's inverted output already had 77.3 ps in A0, in paths to
``u_load`` that do not pass the stop term, and the NOR2's load takes it to
34.4 ps. Every path meets setup and hold in sign-off.

Sign-off
--------

The first whole run found every check but ``record`` passing, which had
no row for the B0 configuration yet. The second, with ``--record``, wrote
18 figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL ldpc_part-b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ldpc_part-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=48688 die_area_um2=51278 cell_area_um2=9912.1 wire_length_um=7.3119e+05 power_mw=75.939 period_ns=0.88889 setup_slack_ns=0.003859 hold_slack_ns=0.001204

``frozen`` (base layers, pins, outline against A0's ``6_final.odb``) gives
``cells_added``, ``cells_removed`` and ``cells_moved`` 0 and
``nets_rerouted`` 13, which the new goals hold at 0 (``goals``, 4 of 4).
``equiv`` proves the layout against B0's synthesized RTL, and ``rtl``,
``gatesim``, ``bench`` and ``mutants`` pass on B0's sources. Each run took
about 75 minutes on 3 jobs, and the first peaked at 12.5 GB. Two earlier
attempts were ended by a signal (exit 143) during ``routing`` while the
machine was short of memory, and are not counted.

``make b0-final`` ran a second time with the committed scripts (5028bdb),
in 257 s, and wrote the same DEF byte for byte, so the sign-off's database
is the stage's.

Open and not run
----------------

The early-stop enable keeps 87.4 ps at SS through the new gates, under the
100 ps that the specification asks of the stop term's site in A0, though
not of B0. The sign-off run peaked at 12.5 GB on 3 jobs.

The top's status bit (``eco/b0/status_bit.tcl``) shares the rounds but was
not run, since no routed top of this A0 exists. ``tests/b0/final_faults.sh``
ran on run 39's globally placed partition (7 of 7), not in a CI run. The
corner search looks at M2 and M3 only, and sign-off's routing check covers
the other layers.
