Partition with both command registers and the sequencer fix
============================================================

Runs 19 and 20 take the partition of commit f6bdb94, which has the command
registers of the decoding side and of the load unit and the sequencer's
hazard fix, through global route and into detailed route. Run 19 was started
by the top's ``make`` (the top's views are rebuilt from the partition) while
run 17 was routing, and was stopped after placement. Run 20 was built in a
worktree of its own, so that its stages could not overwrite another run's.
Eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17, global route
     - Run 20, placement
     - Run 20, clock tree
     - Run 20, global route
   * - WNS at SS
     - -179.0 ps
     - +9.8 ps (ideal clock)
     - -47.7 ps
     - -34.3 ps
   * - TNS at SS
     - -54.1 ns
     - 0
     - -6.5 ns
     - -0.32 ns
   * - hold at FF
     - +10.0 ps
     - -6.5 ps (ideal clock)
     - +8.2 ps
     - -21.4 ps
   * - cells
     - 55,644
     - 50,668
     - 56,537
     - 57,245

The paths into the SRAM write data are gone from the worst list after global
route. What is left at -34.3 ps runs from the sequencer into the lanes'
operand registers.

Run 20's floorplan had taken out the 105 taps under the channel mouths.
signoff's early check on its global placement then failed
(``tapped_rows`` 3.7%, 409 cells over 30 um from a tap), which CI runs, so
the rows are now cut at the mouths instead (07f3641) and run 20 was stopped
in its detailed route; run 21 repeats it on that floorplan.
