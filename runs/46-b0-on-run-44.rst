B0 partition on run 44's A0, first attempt
==========================================

Run 46 makes the B0 stop rule on run 44's final partition, the A0 with the
leg registers' sequencer, in run 44's own build:

.. code-block:: sh

   make b0-final LEVEL=ldpc_part THREADS=8 -o build/flow/ldpc_part/6_final.odb

The patches of ``eco/b0/`` apply to main's RTL without fuzz (``make
b0-rtl``). The change took the spares of run 43 in groups 02 and 06 (a
flop, an inverter, an ``AOI22``, a ``NOR2`` and a ``NAND2``, 15.8 to
18.5 um from their anchors) and 13 nets to route. The stage stopped in its
second routing round after 598 s:

.. code-block:: text

   round 1: 13 nets to route, 0 blockages so far
   corner places checked: 11, markers on routed nets: 6
   round 1: 6 markers, 5 nets to route again: ctl_all_clean_q ctl_reply_q scan_0_604 u_frame_ctl/_128_ u_frame_ctl/b0_stop_enable
   round 2: 5 nets to route, 6 blockages so far
   router violations: 5
   Error: 5 router violations left, see build/flow-b0/ldpc_part/6_b0_round2_drc.rpt

Cause
-----

The first round left six corner spacing markers on M2 and M3, against two
on run 39's A0 (run 43). The blockage made from the M2 marker between
``ctl_reply_q`` and ``u_frame_ctl/_085_`` (109.729 to 109.817 um by 7.646
to 7.744 um) lies across ``ctl_reply_q``'s own way, and in the second round
the router left ``ctl_reply_q`` shorted to that obstruction, with a metal spacing and three end-of-line keep-out markers
against ``u_frame_ctl/_109_`` next to it:

.. code-block:: text

   violation type: Short
        srcs: obstruction:  net:ctl_reply_q
        bbox = (109.7290, 7.6460) - (109.8170, 7.6500) on Layer M2

A blockage drawn on a marker's box can thus close a net's own access. The
rounds need a blockage that keeps clear of the routed net's pins and
access, or a way round a round that fails, for example routing the net
again without the blockage that it shorts to on the next layer up. Neither
has been written.

Not run
-------

``make b0-slack`` and the B0 sign-off did not run on run 44's A0. The B0
sign-off of record is still run 43's, on run 39's A0 (RTL before the leg
registers).
