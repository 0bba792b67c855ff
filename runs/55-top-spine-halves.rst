Top: the spine's halves after the global-route stage's fresh route
==================================================================

Run 55 looks for the cause of run 52's failing endpoints and tries two
fixes at global route, by hand, on run 52's clock tree (``6_1_cts.odb`` of
8b55e83, on run 47's globally routed partition views), at ``THREADS=3``,
in a folder of its own.

Cause
-----

A session that reads each run's ``6_2_retune.odb`` and repeats the global
step up to its setup repair (global route, estimates, slew repair and its
incremental route) gives the start of that repair exactly: -143.2 ps and
929 failing endpoints for run 49, -179.3 ps and 2,267 for run 52. The
logic on the failing paths is the same in both runs (equal stage counts,
data delays within 5 to 35 ps), but their clock skew is 40 to 69 ps worse
in run 52. The spine splits at x 704 um, and after the stage's fresh route
the registers on its two halves have these mean clock arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - West of x 704 um
     - East of x 704 um
     - West later by
   * - 49
     - 1,049.3 ps (9,158 registers)
     - 1,024.7 ps (7,964)
     - 24.6 ps
   * - 52
     - 1,081.3 ps (9,112)
     - 1,006.5 ps (8,030)
     - 74.8 ps

2,024 of run 52's 2,267 failing endpoints are launched west of the split
and captured east of it. 1,141 of them are the window grid's registers
behind ``u_input/u_frame/columns[2]``, whose path had +58.3 ps in run 49
and -71.6 ps in run 52. The pads on both halves are the same in both runs
(663 west and 449 east in run 52). The difference is in the trunk hops
themselves: in run 52 the east half's first hop is 26.8 ps faster and the
west chain 16.9 ps slower than in run 49. The retune balances the spine on its own
global route, updated incrementally as it adds pads, and the global step
then routes the whole top afresh. The top's clock nets were allowed on
M4 to M7, and a hop of about 90 um that moves between M6 and M4 (1.5 times
the resistance in the top's wire model) changes by a few tens of ps. A
hop near the root sets the clock of half the registers.

First trial: route afresh inside the retune
-------------------------------------------

The retune was made to route the whole top afresh after any pad and to
measure again, until a pass added none. It did not converge. Every fresh
route spread the spine's units by about 90 ps again, and each pass raised
the target:

.. code-block:: text

   spine round 2: 501 units, target 958.7 ps, means 946.5 to 982.8, 0 pads added
   retune pass 0: 511 pads added
   spine round 0: 501 units, target 1021.4 ps, means 935.9 to 1029.1, 765 pads added
   spine round 0: 501 units, target 1065.6 ps, means 987.8 to 1071.4, 1019 pads added
   retune pass 2: 1033 pads added

It was stopped in its fourth pass and is not in the flow.

Second trial: clock nets on M6 and M7
-------------------------------------

The top's clock nets were kept to M6 and M7 (``set_routing_layers
-clock``), so that no route can move a hop to M4 or M5. The retune of
main's flow then balanced the spine with 545 pads, and a fresh route of
its database, as the global step makes it, gave:

.. code-block:: text

   spine round 2: 501 units, target 938.1 ps, means 926.2 to 963.7, 0 pads added
   trunk retune: 18 pads, step 18.9 ps at SS
   TRIAL clock means at SS: west 1017.5 ps (9250), east 1009.7 ps (8020), west later by 7.8 ps
   TRIAL failing endpoints 855

.. list-table:: After the stage's fresh route, before the slew repair (SS)
   :header-rows: 1

   * - Figure
     - Run 49
     - Run 52
     - Run 55, clock on M6 and M7
   * - spine halves, west later by
     - 24.6 ps
     - 74.8 ps
     - 7.8 ps
   * - failing endpoints
     - 965
     - 2,006
     - 855
   * - worst setup
     - -140.1 ps
     - -158.1 ps
     - -193.4 ps

The global step of main's flow then ran on this database (``ROUTE_STEP=global``,
by hand). Its setup repair:

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -169.550 |   -21868.3 |   -27484.8 |    838 | u_relay/entry_copy\[27\]$_DFF_P_/D
   final |       0 |    1073 |       64 |      2 |    37 |    +0.0% |  -89.588 |   -16030.2 |     -818.3 |     35 | u_relay/entry_copy\[27\]$_DFF_P_/D

.. list-table:: Global route's setup repair (SS)
   :header-rows: 1

   * - Figure
     - Run 49
     - Run 52
     - Run 55
   * - start
     - -143.2 ps, 929 endpoints
     - -179.3 ps, 2,267 endpoints
     - -169.6 ps, 838 endpoints
   * - end
     - -42.0 ps, 74 endpoints
     - -103.2 ps, 1,536 endpoints
     - -89.6 ps, 35 endpoints

Before the slew repair the worst endpoints are the relay's copies
(``u_relay/entry_copy[27]``, -193.4 ps), on legs that the repair's 150 um
repeater pitch has not yet buffered, then ``u_bch/u_chien/root[1]``
(-94.7 ps) and the input queue's ``ld_mask`` (-92.0 ps). After the setup
repair the copies are still the worst, so the relay's legs into its
copies are the next limit at the top. The clock setting is in
``flow/common.tcl`` from 935fa9c on, and the floorplan check's target
follows it.

Not run
-------

The global step's hold repair was stopped at its start, to keep memory
for the partition's ECO route beside it. It had found 1,859 hold
endpoints (run 52: 2,450), the worst -24.3 ps at
``u_reset_sync/stage1``. No top whose clock keeps to M6 and M7 has been
routed in detail, so the via count and pin access on its clock leaves are
not known. The trial's figures rest on the partition's globally routed
views of run 47.
