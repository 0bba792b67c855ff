Partition ECO with an open route and threshold-voltage swaps
============================================================

Run 37 repairs run 31's routed partition again with the ECO stage of
branch p37 (commits fed25cd to 28cc261), on a copy of run 32's build
(``/var/cache/bicm-build-p37``). Run 32's held route left 26 corner spacing
markers between the nets that it routed and the nets that it held as
special wiring, which the router does not check. Run 37 routes the whole
partition again from its guides with every net regular, and a last session
swaps cells to their SLVT twins where setup is short.

Repair
------

The repair is run 32's, except the leaf split. A slow leaf now splits into
groups of at most 30 um half-perimeter, each on its own copy of the leaf's
driver, where run 32 split it in two halves and left five sign-bit
registers of ``u_check_write`` spread over 77 um on one leaf at 63.1 ps.
The 11 leaves over 50 ps got 31 copies in all.

.. code-block:: text

   6_4_eco_before setup at ss: worst -22.0 ps, 8 endpoints failing
   6_4_eco_before hold at ff: worst -1.7 ps, 1 endpoints failing
   6_4_eco_before register clock pin slew at tt: worst 78.8 ps, 51 pins over 50 ps
   slow leaves split: 51 nets changed
   eco: 64 cells new, 1 moved or resized, 7 swapped in place, 0 removed, 117 nets to route

Route
-----

The first attempt kept every wire that the repair had not touched, and
the router stopped five minutes in with DRT-1231 on
``u_lanes/q_store[9][87]/SE``. A second attempt, with that net's wires
taken out, stopped on ``u_lanes/q_store[3][97]/SE`` fifteen minutes in.
Neither register had been touched. The router's first iteration had
already ripped up every net (20,579 violations after it, as in run 31's
first route), so keeping wires saved nothing, and the stage now takes
every signal wire out and keeps the guides (33a3306). That route, started
by hand from the stage's ``6_4_eco_placed.odb`` with the committed
``flow/eco.tcl`` (``ECO_ROUTE=1``), ran 77 minutes on 8 threads at a peak
of 29.9 GB and ended clean:

.. code-block:: text

   Number of violations = 20579 / 2449 / 1493 / 36 / 0   (iterations 0 to 4)
   router violations: 0

The swap session (``flow/eco_swap.tcl``) then ran by hand on the routed
database and its SPEF, and ``6_4_eco.inputs`` was rewritten by make and
``6_4_eco.odb`` touched so that ``make final gds views`` starts from it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Run 31 route
     - Run 37 route
     - Run 37 after the swaps
   * - setup at SS
     - -22.0 ps, 8 endpoints
     - -5.4 ps, 3 endpoints
     - +3.9 ps (4 cells to SLVT)
   * - hold at SS / FF
     - -2.0 / -1.7 ps
     - +11.7 / +1.2 ps
     - +11.7 / +1.2 ps
   * - register clock pin slew at TT
     - 78.8 ps, 51 pins over 50 ps
     - 49.9 ps
     - 49.9 ps
   * - pins over slew or capacitance limits
     - 1
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
