Runs
====

Each row is one run of the flow. Figures are at SS with placement parasitics
for setup, and at FF with an ideal clock for hold. Overflow is the global
placement's final overflow. These runs were not routed, so there is no DRC
count; the back-end runs from run 11 on are in ``backend_table.rst``. Area is the die and the standard-cell area, taps left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `01 <01-standin-bringup.rst>`_
     - stand-in partition
     - global placement, detailed placement failed
     - -254.2 ps
     - -13.4 ns
     -
     - 0.099
     - not routed
     - 225.6 x 162.3 um, 2,563 um²
   * - `02 <02-pin-channel-rows.rst>`_
     - ``ldpc_part``
     - global placement, detailed placement failed
     - -430.5 ps
     - -113.6 ns
     - -19.2 ps
     - 0.10
     - not routed
     - 225.6 x 218.7 um
   * - `03 <03-overflow-supplies.rst>`_
     - ``ldpc_part``
     - global placement, floorplan check failed
     - -597.7 ps
     - -309.3 ns
     - -19.2 ps
     - 0.10
     - not routed
     - 225.6 x 206.3 um
   * - `04 <04-partition-place.rst>`_
     - ``ldpc_part``
     - placement
     - -22.3 ps
     - -0.25 ns
     - -19.4 ps
     - 0.05
     - not routed
     - 225.6 x 206.3 um
   * - `05 <05-check-floorplan-faults.rst>`_
     - ``ldpc_part``
     - floorplan check on faulty inputs
     -
     -
     -
     -
     -
     -
   * - `06 <06-tie-fanout.rst>`_
     - ``ldpc_part``
     - placement, pin plan missed ``cfg_lane0``
     - +11.4 ps
     - 0
     - -19.3 ps
     - 0.05
     - not routed
     - 225.6 x 207.1 um, 7,350 um²
   * - `07 <07-partition-final.rst>`_
     - ``ldpc_part``
     - placement
     - +11.2 ps
     - 0
     - -19.3 ps
     - 0.05
     - not routed
     - 225.6 x 207.1 um, 7,388 um²
   * - `08 <08-top-overflow-stall.rst>`_
     - ``bicm_top``
     - global placement, stopped at 0.066 overflow
     -
     -
     -
     - 0.066
     - not routed
     - 1,407.7 x 266.5 um
   * - `09 <09-top-place.rst>`_
     - ``bicm_top``
     - placement
     - -72.9 ps
     - -0.17 ns
     - -9.2 ps
     - 0.10
     - not routed
     - 1,407.7 x 266.5 um, 9,166 um²
   * - `10 <10-signoff-early.rst>`_
     - both
     - constraints read by the sign-off tool's early run
     -
     -
     -
     -
     -
     -

RTL freeze
----------

The RTL was frozen at commit d96dc90, from which runs 14 and 15 are built.
After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Five changes followed, each with its
reason: the shift split (3394e55, run 15), the posterior command register
of the decoding side (f87353c, run 14), the sequencer head fix and the
assertions' reset guard (4b70ae9, sign-off gatesim of run 14), the load
command register (1573e21, run 17) and the command register's copy per
posterior macro (8786630, run 21). Run 21 is built from the RTL with the
first four, runs 22 to 24 with all five. The back-end runs are listed in
``backend_table.rst``.
