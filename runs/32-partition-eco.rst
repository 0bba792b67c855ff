Partition ECO stage on run 31's routed partition
================================================

Run 32 puts the ECO stage (``flow/eco.tcl``) into the partition's chain and
runs it on a copy of run 31's routed partition, whose flow files are those of
main. Each attempt ran ``make LEVEL=ldpc_part THREADS=4 -o
build/flow/ldpc_part/6_3_route.odb eco`` at the commit named below. None of
them wrote ``6_4_eco.odb``, so ``final``, ``gds``, ``views`` and the
sign-off run were not made on a repaired partition.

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
changed nets; no attempt reached the extraction after the route.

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

The router reads a held net's guides, put back after the first route, as
not connected to its pins, and the same holds for new guides from the
global router. In a scratch session on the routed database those new
guides carry their pin flags, so the second call of the router in one
session is the cause as far as can be read: it keeps the design of its
first call, in which those nets were special. The stage now routes once,
without the preemptive nets, and fails on the violations left. Its memory
follows the number of held shapes more than that of the changed nets: the
B0 change of the same partition (13 nets, 45,068 shapes in 291 windows)
routed clean in 83 s at 4.6 GB.

The held route's checks were each seen to fail on one fault with
``tests/eco/route_faults.tcl`` on the partition's B0 database (``ECO_NET``
``u_frame_ctl/b0_stop_enable``, ``OTHER_NET`` ``u_lanes/_02816_``), 6 of 6
after the held-wire check was changed to look for a wire that the router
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

Not run
-------

``final``, ``gds`` and ``views`` from a repaired partition, and the
partition's sign-off run on it. The misses of run 31 stand. The 4
violations left after the held route have no fix yet; routing them needs
the held nets around the new cells free in the route, with a memory that
stays under 16 GB, or the route split over two sessions. The top's final
stage still starts from its detailed route.
