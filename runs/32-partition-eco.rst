Partition ECO stage on run 31's routed partition
================================================

Run 32 puts the ECO stage (``flow/eco.tcl``) into the partition's chain and
runs it on a copy of run 31's routed partition, whose flow files are those of
main. Each attempt ran ``make LEVEL=ldpc_part THREADS=4 -o
build/flow/ldpc_part/6_3_route.odb eco`` at the commit named below. The
attempts up to e34a7e1 wrote no ``6_4_eco.odb``. At 8200de4 the route runs
in rounds, each in an OpenROAD session of its own, and the stage finished
with no router violation; ``final``, ``gds``, ``views`` and the partition's
full sign-off ran on its database.

Repair
------

The stage extracts the routed database in a session of its own and repairs
against that SPEF with the typical corner loaded beside SS and FF. Every
leaf that run 31 left over 50 ps of clock slew at TT was a net of six to
nine registers spread over up to 78 um from a ``BUFx16f``, whose own output
slew was 13 to 23 ps, so the slew came from the wire. The far half of the
sinks of each of the 11 leaves (10 in ``u_check_write``, one in
``u_post_mem``) moves to a copy of the leaf's driver, fed from the same net.
The copies move the clock arrival of some ``u_check_write`` registers, and
hold repair then put 30 ``HB1`` and ``HB2`` cells on scan inputs that had
gone to -22.0 ps at FF. Every attempt made the same repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31, extracted
     - After the repair, by estimate
   * - setup at SS
     - -22.0 ps, 8 endpoints
     - +6.0 ps (26 endpoints under the 5 ps margin before)
   * - hold at SS / FF
     - -2.0 / -1.7 ps, 1 endpoint each
     - +5.5 ps (30 endpoints under the margin before)
   * - register clock pin slew at TT
     - 78.8 ps, 51 pins over 50 ps
     - 49.8 ps (the same split in a scratch session, placement estimates)
   * - pins over the slew or capacitance limit
     - 1
     - 4 buffers on the 4 nets within 5% of a limit
   * - cells
     -
     - 49 new (11 leaf copies, 4 slew and 4 setup buffers, 30 hold cells),
       1 resized, 8 swapped in place
   * - nets to route
     -
     - 105

The "after" figures are the repair's own, on placement estimates of the
changed nets. The figures after the route are under "Results" below.

Routing the changed nets
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Held nets and shapes
     - Outcome
   * - 011e58c, one window a changed net
     - 58,437 nets, 1,407,731 shapes in 105 windows (62,585 um² in all)
     - stopped at 60% of the first iteration, 14.1 GB and rising
   * - 8d082ac, a window round each guide and pin
     - 58,437 nets, 885,967 shapes in 2,051 windows (115,102 um²)
     - 352, 33, 17, 13, 10, 10, then 4 to 8 violations on M2 and M4 (metal
       spacing and shorts) from the seventh iteration to the 31st, at up to
       15.1 GB resident; stopped
   * - 85e11b7 and 5ff292d, a second round for the held nets among the
       violations' sources
     - round 1 as above, ending at 4 violations after ten iterations
     - the second ``detailed_route`` stopped with DRT-0218 on the three
       nets (``post_wdata[175]``, ``u_lanes/_02816_``, ``u_load/net13284``)
   * - 7fa0cee, those nets with new guides from an incremental global route
     - as above
     - DRT-0218 again on the same three nets
   * - 82ebf6f, nets with wires on M1 to M3 over a new cell routed too
     - 266 more nets, 1,856,673 shapes in 16,763 windows
     - stopped before the route for its memory
   * - e2cb7ac, the same on M1 and M2
     - 108 more nets (two of the three above among them), 1,537,438 shapes
     - stopped at 30% of the first iteration at 15.2 GB
   * - 8200de4, rounds in sessions of their own
     - round 1 as at 8d082ac; round 2: 58,532 nets, 357,805 shapes in 436
       windows (23,644 um²)
     - round 1 ends at 4 violations after ten iterations, round 2 at 0
       (see below)

The router reads a held net's guides, put back after the first route, as
not connected to its pins, and the same holds for new guides from the
global router. In a scratch session on the routed database those new
guides carry their pin flags, so the second call of the router in one
session is the cause as far as can be read: it keeps the design of its
first call, in which those nets were special. Its memory
follows the number of held shapes more than that of the changed nets: the
B0 change of the same partition (13 nets, 45,068 shapes in 291 windows)
routed clean in 83 s at 4.6 GB.

The held route's checks were each seen to fail on one fault with
``tests/eco/route_faults.tcl`` on the partition's B0 database (``ECO_NET``
``u_frame_ctl/b0_stop_enable``, ``OTHER_NET`` ``u_lanes/_02816_``), 6 of 6
at 7532143 after the held-wire check was changed to look for a wire that the router
gave a held net; before that change the check missed it, since attaching
the held wire replaced that wire unseen.

``make LEVEL=ldpc_part THREADS=3 b0`` at 7532143 on run 31's final
database, the B0 path of the shared route:

.. code-block:: text

   held 58485 nets, 45068 shapes in 291 windows of 13500.1 um2 in all
   held nets back with their own wires: 58463
   router violations: 0
   changed nets routed: 13
   ldpc_part b0 done in 83 s

Routing in rounds
-----------------

At 8200de4 a round that leaves violations writes its database and the nets
to route next, and ends its session. The next session reads both, gives
those nets new guides by an incremental global route and routes them with
every other net held. The nets are those among the violations' sources
and the changed nets with a shape within 1 um of a violation. The guides
raised no DRT-0218 in the new session, which supports the reading above
that the router's state from a first call was the cause.

``make LEVEL=ldpc_part THREADS=4 -o build/flow/ldpc_part/6_3_route.odb
eco`` at 8200de4 (the stage's Tcl is unchanged at 53bb2ff):

.. code-block:: text

   eco: 49 cells new, 1 moved or resized, 8 swapped in place, 0 removed, 105 nets to route
   held 58437 nets, 885967 shapes in 2051 windows of 115101.5 um2 in all
   changed nets routed: 105
   router violations: 4
   round 1: 4 router violations left, 10 nets for round 2: ...
   ldpc_part 6_4_eco done in 951 s, peak 14740 MB
   round 2: nets to route: {clknet_0_u_check_write\/_1696_} {clknet_0_u_check_write\/_1705_}
     {clknet_0_u_check_write\/_1707_} {clknet_1_0__leaf_u_check_write\/_1696_}
     {clknet_1_1__leaf_u_check_write\/_1707_} eco_leaf_4_net eco_leaf_7_net {post_wdata\[175\]}
     u_lanes/_02816_ u_load/net13284
   held 58532 nets, 357805 shapes in 436 windows of 23644.1 um2 in all
   changed nets routed: 10
   router violations: 0
   round 2: no router violations
   ldpc_part 6_4_eco_round2 done in 368 s, peak 9332 MB
   round 3: not needed, 6_4_eco.odb written by an earlier round

Round 1 counted 352, 33, 17, 13, 10, 10, 4, 4, 4 and 4 violations over its
ten iterations, the same 4 as before. Three lie at 134.2 to 135.2 um by
109.2 um on M2, where the input and output nets of the new cell
``eco_leaf_4`` meet held wires of ``post_wdata[175]`` and
``u_load/net13284`` (two metal spacings and a short), and one is an M4
spacing between ``clknet_0_u_check_write/_1696_`` and ``u_lanes/_02816_``.
Round 2 counted 107, 8, 5, 2, 2 and 0. Its 10 nets are the 3 held nets and
2 changed nets among the sources, and 5 changed nets with a shape within
1 um of a violation.

The round path was first tried in a scratch folder on run 31's routed
database, with ``u_lanes/_02816_`` and ``u_load/net13284`` named as round
1's nets: 116,138 held shapes, 7 then 0 violations, and the stage's
extracted report gave run 31's figures again (-22.0 ps setup at SS), at a
peak of 5.9 GB. A round session without the database and nets of the round
before fails:

.. code-block:: text

   Error: round 3: neither 6_4_eco.odb nor the database and nets of round 2

``tests/eco/route_faults.tcl`` at 53bb2ff on the B0 database of this
partition (``make LEVEL=ldpc_part THREADS=2 b0`` at 8200de4 on run 31's
final database: 0 router violations, 13 nets, 106 s) passes 9 of 9,
among them the reading of round nets, which fails on a report without
sources or boxes and on one naming an unknown net. At 8200de4 its last
case failed for the wrong reason, on the violation report left by the
cases before it, and 53bb2ff clears the report first.

Results
-------

``make LEVEL=ldpc_part THREADS=4 -o build/flow/ldpc_part/6_4_eco.odb final
gds views`` at 53bb2ff ran in 97 s (final, 3.7 GB), 6 s (GDS) and 30, 27
and 28 s (views). The final stage's extracted figures equal the ECO
stage's. ``signoff run signoff/ldpc_part.toml -j 8 --out
build/signoff/peco2-full`` ran on that database at 53bb2ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31, sign-off
     - Run 32, repair estimate
     - Run 32, ``6_4_eco`` extracted
     - Run 32, sign-off
   * - setup at SS
     - -22.0 ps, 8 endpoints
     - +6.0 ps
     - -2.1 ps, 2 endpoints (TNS -2.9 ps)
     - -2.1 ps, 2 of 29,371 endpoints
   * - hold at SS / FF
     - -2.6 / -1.7 ps
     - +5.5 ps
     - +9.5 / +2.1 ps
     - passes
   * - register clock pin slew at TT
     - 78.8 ps, 23 pins over 60 ps
     - 49.8 ps
     - 63.1 ps, 12 pins over 50 ps
     - 63.14 ps, 1 pin over 60 ps
   * - pins over the slew or capacitance limit
     - 1
     - 0
     - 0
     - electrical passes
   * - router violations
     - 0
     -
     - 0 after round 2
     - routing: 26 corner spacing markers
   * - cells
     - 57,758
     -
     - 57,807
     -

Sign-off
--------

The summary, in the order printed (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 0 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        14 of 14 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 175 s
   FAIL  electrical   13 of 14 items passed, 202 s
           fail pending/*: nothing fails under the pending row ldpc_part:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  corners      11 of 11 items passed, 203 s
   OPEN  slack        35 of 36 items passed, 204 s
           fail setup/func/SS: -0.0021 ns (at least 0), u_check_read/active$_DFFE_PP_/QN to
           g_check[1].u_check/u_macro/wd_in[118]; 2 of 29371 endpoints miss, by 0.002932 ns in all
   PASS  exceptions   3 of 3 items passed, 530 s
   PASS  constrained  19 of 19 items passed, 530 s
   OPEN  clocks       8 of 10 items passed, 530 s
           fail slew/func/TT: 63.14 ps (at most 60), u_check_write/sign_bits[100]$_DFFE_PP_/CLK; 1 of 13801 pins over
           fail slew/shift/TT: 63.14 ps (at most 60), u_check_write/sign_bits[100]$_DFFE_PP_/CLK; 1 of 13801 pins over
   PASS  sdc          20 of 20 items passed, 530 s
   PASS  macros       11 of 11 items passed, 618 s
   PASS  power        3 of 3 items passed, 715 s
   PASS  gatesim      22 of 22 items passed, 774 s
   PASS  ir           2 of 2 items passed, 919 s
   FAIL  routing      5 of 7 items passed, 988 s
           fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 22 in .../routing/violations.txt
   FAIL  drc          3 of 5 items passed, 1043 s
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm'; stock blocks have none
           fail rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm'; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  rtl          7 of 7 items passed, 1205 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: -0.0021, recorded as -0.029063 (within 0.0178)
   SIGNOFF FAIL ldpc_part (not signed off): 23 passed; failed: routing, drc, electrical, record;
     open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Power is 75.9 mW and the IR drop 0.24%, coverage 99.8% of lines and 99.6%
of branches, mutants 26 of 30 and 17 of 20.

The electrical fail is the pending row ``ldpc_part:electrical`` with
nothing under it, and the row is removed. ``signoff run
signoff/ldpc_part.toml --only electrical -j 2 --out
build/signoff/peco2-electrical`` at 158a6da, without the row, reads
``PASS  electrical   13 of 13 items passed``. The record fail is the setup
slack recorded from run 26 (-29.1 ps), which this run improves by more
than the tolerance; no ``--record`` run was made.

The routing and drc fails have one cause. Every one of the 26 corner
spacing markers on M2 and M3 pairs a net that the ECO stage routed (a
changed net of round 1 or a net of round 2) with a net that it held, and
the drc markers (M2.S.6 and M3.S.6) lie at the same places, for example
``net18852`` and ``u_lanes/net13705`` at (173.01, 48.54) um. Run 31's full
route had none, and the router counted none in either round. As far as
can be read, the router does not check corner spacing between a routed
net and special wiring, and the held wires stand in as special wiring
during the route. The rounds do not remove such markers, since the
router of each round counts none. The section on corner spacing below
confirms this reading.

Setup misses by 2.1 and 0.8 ps at ``g_check[1].u_check/u_macro/wd_in[118]``
and ``[110]``, from ``u_check_read/active`` through four buffers of 40 to
50 fF each (``u_check_write/place11931`` to ``place11924``) and an OAI21
into ``g_check[1].u_check/place11325``, a ``BUFx6f`` that drives 31.6 fF
with a slew of 137 ps at the SRAM pin. These paths were not on the
repair's list, which read them above the 5 ps margin. The clock pin over
60 ps is ``u_check_write/sign_bits[100]`` on
``clknet_1_0__leaf_u_check_write/_1696_``, the leaf whose split moved 1 of
its 6 sinks; the split's 50 ps was reached on placement estimates, and the
extracted wires of the split leaves give up to 63.1 ps. That net was also
routed again in round 2, and whether that route is longer than round 1's
was not measured.

Corner spacing in the rounds
----------------------------

After the sign-off above, every round of the stage checks corner spacing
(07911b4). The places where a shape of a net routed so far faces another
net's shape diagonally within 40 nm on M2 or M3 are gathered into boxes of
up to 10 um, and ``check_drc`` runs on each box in a session of its own on
the round's database, with every net regular again. Markers that name a
routed net count as violations of the round, so both of their nets are
routed in the next one, and the fifth round fails with any left. One
``check_drc`` call over the whole partition passed 17 GB and was stopped,
so the check works in boxes, at about 4.5 s a box.

On run 32's ECO database and its 108 routed nets the check finds exactly
the 26 markers of the sign-off (the same net pairs and places), so
``tests/eco/corner_markers.tcl`` fails there as it must:

.. code-block:: text

   check_drc at 53 places
   corner places checked: 53, markers on routed nets: 26
   Error: 26 corner spacing markers on 108 routed nets, see .../corner_markers.rpt

The search takes shapes in line (one gap of zero) as well from e927189 on,
and ``tests/eco/corner_markers.tcl`` on the same database again failed with the same 26 markers at 53 places; the runs of the stage below
predate that change. On run 31's routed database (``6_3_route.odb``, a full
route) the test passes with the 58 of those nets that exist there: 34
places checked, 0 markers.

A 2 um box round one marker of round 2 (``_0152_`` routed, ``u_load/_1391_``
held, at 74.40, 20.14 um on M2) shows the cause. ``check_drc`` reports
the marker with every net regular, reports it when the other nets' wires
are set ``FIXED``, and reports nothing once those nets' shapes stand in as
special wiring, as the held route puts them. The router therefore never
sees a corner against a held net, and a later round cannot avoid one
either.

``make LEVEL=ldpc_part THREADS=4 -o build/flow/ldpc_part/6_3_route.odb
eco`` at 07911b4, which also raised the repair margins (next section):

.. code-block:: text

   eco: 54 cells new, 1 moved or resized, 12 swapped in place, 0 removed, 116 nets to route
   held 58431 nets, 981114 shapes in 2222 windows of 124381.8 um2 in all
   router violations: 5
   corner places checked: 54, markers on routed nets: 24
   round 1: 5 router violations and 24 corner spacing markers left, 75 nets for round 2: ...
   ldpc_part 6_4_eco done in 1383 s, peak 15846 MB
   held 58472 nets, 974196 shapes in 3235 windows of 167654.9 um2 in all
   changed nets routed: 75
   router violations: 0
   corner places checked: 68, markers on routed nets: 27
   round 2: 0 router violations and 27 corner spacing markers left, 67 nets for round 3: ...
   ldpc_part 6_4_eco_round2 done in 843 s, peak 12262 MB

Round 1 counted 358, 32, 16, 12, 9, 9 and then 5 violations, round 2
360, 34, 6, 1, 1 and 0. The markers moved rather than went away: 24 after
round 1 (5 on M2, 19 on M3), 27 after round 2 (12 on M2, 13 on M3 and 2
on M4), each again between a net that the round routed and one that it
held. Round 3 was stopped after 3 minutes, since nothing in it differs
from round 2, and no ``6_4_eco.odb`` was written. The two M4 markers lie
in boxes that the M2 and M3 search named, and M4 is not searched itself,
so markers on M4 elsewhere would go unseen.

Repair margins
--------------

The same run repaired setup at SS to 10 ps instead of 5 ps, split leaves
with a pin over 45 ps instead of 50 ps at TT, and split again any leaf
that was still over 45 ps on placement estimates. The second pass found
none, and 13 leaves were split instead of 11. The round 2 database was
extracted in a scratch session with the stage's own report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32, ``6_4_eco`` extracted (53bb2ff)
     - Round 2 at 07911b4, extracted
   * - setup at SS
     - -2.1 ps, 2 endpoints
     - -1.9 ps, 2 endpoints
   * - hold at SS / FF
     - +9.5 / +2.1 ps
     - +9.5 / +2.0 ps
   * - register clock pin slew at TT
     - 63.1 ps
     - 63.2 ps, 5 pins over 55 ps
   * - pins over the slew or capacitance limit
     - 0
     - 0
   * - corner spacing markers on routed nets
     - 26 (sign-off)
     - 27 (stage's check)

The misses stay where they were, at ``g_check[1].u_check/u_macro/wd_in[118]``
and ``[110]`` from ``u_check_read/active``, and on the leaves
``clknet_1_0__leaf_u_check_write/_1696_`` and
``clknet_1_1__leaf_u_check_write/_1696_``. The larger margins are not the
fix, and 6ca082d returns to 5 ps and 50 ps.

Open and not run
----------------

Not fixed: the corner spacing markers of the ECO route (routing and drc),
setup at the two SRAM write data pins (-1.9 to -2.1 ps), and the clock
pins of the two ``_1696_`` leaves at 63 ps. ``make eco`` at 6ca082d is
expected to fail at round 5 with corner spacing markers left and writes no
``6_4_eco.odb``, so the partition's final stage must be built with
``FINAL_FROM=6_3_route`` for now. A hold that the router checks against is
still to be built. One trial in a scratch copy of the B0 path kept the
1,707 nets with a shape in the windows regular with their whole wires set
``FIXED`` and set the other 56,827 aside: the router went 55, 34, 33 and 0
violations at 11.3 GB (4.6 GB held as special wiring), but then wrote new
wires for 1,706 of the kept nets, so the held-wire check failed the route.
Whether those wires differ in shape from the old ones was not checked, and
the memory of the same hold on the ECO's 116 nets was not measured. Not run: the
stage at 6ca082d, ``final``, ``gds``, ``views``, the full sign-off
(``peco3-full``) and ``signoff --record``, since no repaired database
without markers exists, and ``make drc-full``.

At 6ca082d the B0 path still works on run 32's final database: ``make
LEVEL=ldpc_part THREADS=4 b0`` held 58,534 nets (46,293 shapes in 290
windows), routed 13 nets with 0 router violations in 77 s;
``tests/b0/run.py`` passed 21 of 21 and ``tests/eco/route_faults.tcl`` on
that B0 database 9 of 9. ``tests/eco/corner_markers.tcl`` on the same B0
database and its 13 nets fails with 2 markers, between ``ctl_reply_q`` and
the held nets ``u_frame_ctl/_109_`` (M2, at 109.46, 6.61 um) and
``u_sched_stream/_0477_`` (M3, at 116.19, 9.24 um), so the B0 route has
the same weakness and its B0 sign-off would fail routing in the same way.
