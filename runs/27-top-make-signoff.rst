Top with a transition limit on the partition pins, under ``make signoff``
=========================================================================

This run builds both levels with ``make signoff THREADS=8`` in a clean
checkout of commit 2cfeba0, whose build folder held the partition of run 26
(commit 0d3ebb3, the same partition scripts and RTL). By the content stamps
only the partition's final stage ran again (101 s), and its views and GDS
came out the same, so the top reads run 26's routed partition. The top ran
from synthesis.

Two files changed while the top was in its detailed route, before its final
stage: ``flow/finish.tcl`` of fe06ae9 (the one-site blockages at the register
array row ends are taken out before fill) and the top's sign-off
configuration of edb7576. The partition's final stage with that
``finish.tcl``, run again into a scratch folder, took out no blockage and
wrote the same DEF (dates left out) and the same netlist. ``make`` was
stopped when ``scripts/signoff.sh`` began, and the sign-off runs were started
by hand with that script's commands, beside each other, since the script
runs them one after the other (see below).

The change that this run tests is in the top's SDC (2cfeba0): a 320 ps
transition limit on the whole design. The partition's timing views carry no
transition limit on their pins, so the flow's repair had left the legs into
the partitions with one driver and slews over 3 ns in run 25: with the SDC
of this run, run 25's globally routed top reads 1,748 pins over the limit,
492 of them partition inputs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 27
   * - setup at SS after global placement
     - -106.5 ps
     - -198.8 ps
   * - setup at SS, placed (ideal clock)
     - +10.3 ps
     - +11.7 ps
   * - hold at FF, placed (ideal clock)
     - -0.9 ps
     - -0.5 ps
   * - cells, placed
     - 63,072
     - 64,604
   * - clock latency at SS after the tree (registers)
     - 684.4 to 989.0 ps, skew 304.5 ps
     - 738.8 to 1,038.7 ps, mean 797.0, skew 299.9 ps (1% to 99%: 753.6 to 880.8 ps)
   * - setup / hold after global route
     - -772.5 / -54.1 ps
     - -825.5 / -44.6 ps, no overflow
   * - cells after global route
     - 72,770
     - 75,338
   * - global route stage
     - 5,456 s
     - 6,145 s
   * - detailed route
     - 0 violations after 8 iterations, 2,721 s
     - 0 violations after 7 iterations (37,271, 6,471, 4,897, 233, 21, 1, 0), 3,289 s, peak 11.2 GB
   * - final stage, flow report (extracted)
     - -573.6 ps setup, -105.9 ps hold
     - -542.2 ps setup, -476.3 ns in all; -92.8 ps hold
   * - clock latency at SS, routed (registers)
     - 
     - 796.2 to 1,034.4 ps, mean 875.1, skew 238.2 ps (1% to 99%: 813.8 to 988.5 ps)
   * - SLVT share
     - 7.7%
     - 6.2%
   * - GDS
     - 440 s
     - 548 s

Why the legs still fail
-----------------------

With the limit, the global-route stage's slew repair found 1,606 slew and 9
capacitance misses and put in 2,383 buffers on 1,600 nets. Its setup repair
that follows then took out 363 buffers and put in 242, and its worst slack
went from -476.9 ps to -808.8 ps (log of ``6_2_grt``):

.. code-block:: text

   Iter  | Removed | Resized | Inserted | ... |    WNS   | Viol  | Worst
      1* |       0 |       0 |        0 | ... | -476.897 | 4366  | u_regbank/u_bridge_pclk/prdata\[25\]$_SDFFE_PN0P_/SI
   final |     363 |    1797 |      242 | ... | -808.821 | 3349  | u_part0/sh_in_data[12]

No slew repair follows the setup repair in ``flow/route.tcl``, so the legs
that lost their buffers reach detailed route with one driver. After global
route ``u_part0/sh_in_data[12]`` is driven straight from
``u_shift/_4163_`` (an inverter at x = 665 um) over about 650 um, with a slew
of 3.3 ns at the partition pin. In run 25's routed top these legs run mostly
on M4 (for example 398 um of M4, 113 um of M2 and 90 um of M3 on
``sh_in_data[54]``), at about 20 ohm and 0.19 fF a micrometre, so about
0.7 ns of wire delay on 600 um unbuffered. The setup repair's first target
is a scan input (``prdata[25]/SI``), reached from ``scan_in[112]``, whose
input delay counts from the mean clk arrival while it is captured by pclk.

``test_mode`` reaches the six partitions from its port without a buffer
(slew 4.0 ps at ``u_part0/test_mode`` after global route), because the flow's
port buffering and repair leave alone an input that case analysis holds
constant.

The worst path after the final stage launches late as well: the register
arrays' clock arrives at 982.7 ps, against 514.9 ps at the partition's
clock pin plus the partition's own insertion in its view:

.. code-block:: text

   u_shift/in_data[82]$_DFF_P_/CLK                 982.7
   wire37406/Y (BUFx24_ASAP7_75t_SL)   108.3 fF   1271.8
   u_part0/sh_in_data[82]   slew 2164.3 ps, wire 718.2 ps   1990.1
   slack                                             -542.2

.. image:: images/27-top-route.png

.. image:: images/27-top-route-band.png

Sign-off
--------

The two sign-off runs were started beside each other on the run's
databases, in the worktree of 5143644 (the flow files of fe06ae9, and the
pending list with rows for the top):

.. code-block:: text

   signoff run signoff/ldpc_part.toml -j 5 --out build/signoff/ldpc_part
   signoff run signoff/bicm_top.toml -j 9 --record --out build/signoff/bicm_top

``ldpc_part``: **SIGNOFF OPEN**, 26 checks passed; routing (the M2 marker at
``u_post3/u_macro``'s clock pin) and slack (-29.1 ps at SS,
``u_post_mem/cmd_own[3]`` to ``u_post5/u_macro/wd_in[4]``) are open on their
pending rows. rtl passed with 1 of 43,144 compare points resting on random
runs (``u_sequencer.h_hit``). Power 75.9 mW, IR drop 0.37%, coverage 99.8% of
lines and 99.6% of branches, mutants 26 of 30 and 17 of 20.

``bicm_top``: the run was **killed** by the kernel's out-of-memory killer
after about 80 minutes (its Python process held 18.4 GB), while the flat
timing of the own checks ran four ``sta`` sessions of about 7 GB beside it.
Its routing and drc checks had not ended, and it wrote no ``report.json``
and no record row. What it had printed:

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, equiv, placement,
         rtl, gatesim, mutants (29 of 30, 18 of 20), crossings (11 of 11),
         power, grid, parasitics, corners, macros, lvs, exceptions,
         constrained, sdc
   OPEN  electrical   slew over 320 ps: 884 pins at SS (run 25: 2,520),
                      worst u_part0/test_mode 2.406 ns; capacitance passes
   OPEN  slack        setup -542.2 ps at SS (u_shift/in_data[82] to
                      u_part0/sh_in_data[82]), 4,449 of 33,177 endpoints;
                      hold -472.8 ps at SS (u_reg_file/frame_cycles[18] to
                      u_since_handoff/segment[0][0]/SI); shift hold -745.0 ps
                      at SS (presetn into the clk reset synchronizer)
   OPEN  clocks       leaf slew 224.6 ps at TT against 60 ps (261 of 15,308
                      pins); port skew 62.2 ps at SS against 44.4 ps
   FAIL  ir           only on its pending row: the drop read 0.58% (VDD)
                      and 0.52% (VSS)

The ir figure is not the top's: the partition's report had been emptied when
``make`` began ``scripts/signoff.sh``, and was not yet written again when this
run's power check ran, so the six partitions drew no current ("the power of
ldpc_part is only what Liberty and power.macro_mw state"). The row
``bicm_top:ir`` stays, with run 25's 2.48% and 2.41%. lvs passes: the n-wells
that run 25 left without a tap are closed by the fill of fe06ae9.

``signoff run signoff/bicm_top.toml --only power,ir,routing,drc,levels,goals``
was started on the same databases after the partition's run had ended; it
had not finished when these records were written.

Run 25's top, run in full with the configuration of 853275c (-j 6, 82
minutes), said **SIGNOFF FAIL** with 21 checks passed. It failed crossings
(83 unlisted, listed since in edb7576), ir (2.48% and 2.41% against 2%),
drc (10 markers: M4.W.3 and M5.W.3 near y = 297 um, M5.AUX.3 near u_part4),
lvs (10 n-wells without a tap), slack, clocks, electrical, levels (the
partition's report of run 23 said FAIL) and record. routing passed with no
marker.

Own checks
----------

``bash scripts/signoff.sh --own`` (four threads) on run 27, after both
sign-off runs had printed their timing checks:

.. code-block:: text

   flat timing FAIL: 6 of 6 sessions; setup -1396.7 ps at SS (shift),
     TNS -11831.3 ns at SS (shift); hold -499.9 ps at FF (shift),
     -587.0 ps at TT (shift); failing endpoints 25952 setup, 650 hold;
     across the boundary setup in -1313.0 ps at SS (func), out -272.1 ps
   ir sum FAIL: a figure is missing
   scan-ldpc_part   16 passed, 0 failed
   scan-bicm_top    113 passed, 0 failed
   xcheck           8 passed, 0 failed
   check_floorplan ldpc_part: PASS (utilization 0.532, SLVT 0.042, 16 chains of 862 to 863)
   check_spares ldpc_part: PASS (2.25%, worst 31.0 um)
   check_floorplan bicm_top: PASS (utilization 0.768, SLVT 0.062, 17 chains of 122 to 950)
   check_spares bicm_top: PASS (3.62%, worst 29.5 um)
   eco_slack: limit_event 227.7 ps, status_w1c (4 nets) 171.8 ps, stop_term 175.9 ps
   signoff: 9 passed, 2 failed, 0 open

In func at SS the flat run reads -1,313.0 ps setup and -95.8 ps hold, and
the clk tree over both levels 1,034.4 ps insertion and 423.3 ps skew. Each
level has a few unannotated drivers (2,432 at the top, 1,169 in each
partition, of 74,661 and 58,491 nets); which nets they are was not
examined.

The IR sum failed because the top's ``report.json`` did not exist (the run
was killed). On run 25's top and run 23's partition, the reports that belong
together, ``scripts/ir_sum.py`` gives:

.. code-block:: text

   rail   ldpc_part   bicm_top      sum   sum mV  supply
   VDD       0.369%     2.479%   2.848%    19.98  702 mV
   VSS       0.343%     2.405%   2.748%    19.20  698 mV
   ir sum PASS: every rail within 3% of the supply

Top sign-off in full
--------------------

The top's full run was made again on the same databases, beside the flow
runs of run 28 and other scratch runs but with no flat timing, with the
partition's report of this run in place (worktree of 5143644 with the pending list of
0d91849):

.. code-block:: text

   signoff run signoff/bicm_top.toml --out build/signoff/bicm_top -j 10 --record

It took 7,456 s and said **SIGNOFF OPEN**, with 23 checks passed; open:
ir, drc, slack, clocks, electrical and levels, each on its pending row.
Its figures are the rows of ``bicm_top`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, equiv, placement,
         gatesim, rtl, mutants, lvs, grid, macros, crossings (11 of 11),
         parasitics, corners, power (480.6 mW), exceptions, constrained,
         sdc, routing (5 of 5), goals
   OPEN  electrical  slew over 320 ps: 884 pins at SS, worst
                     u_part0/test_mode 2.406 ns
   OPEN  slack       setup -0.54223 ns at SS (u_shift/in_data[82] to
                     u_part0/sh_in_data[82]), 4,449 of 33,177 endpoints;
                     hold -0.47279 ns at SS into
                     u_since_handoff/segment[0][0]/SI; shift hold
                     -0.74498 ns at SS from presetn, output hold
                     -0.50514 ns at SS into scan_out[112]
   OPEN  drc         rule/M4.W.3: 2 at (1287.77, 297.18) and (1287.57, 297.18)
   OPEN  clocks      port skew 62.2 ps at SS (61 of 110 port registers
                     over 44.4 ps); leaf slew 224.64 ps at TT at
                     u_input/u_port/beat_chan[1] (261 of 15,308 pins)
   OPEN  ir          drop/VDD 2.4789 %, drop/VSS 2.4054 % at u_part4
   OPEN  levels      ldpc_part's report says OPEN

With both reports of this run, ``scripts/ir_sum.py`` gives VDD 0.367% +
2.479% = 2.845% and VSS 0.340% + 2.405% = 2.746%, within the 3% of the sum.

The two M4.W.3 markers, and the ten of run 25 (M4.W.3, M5.W.3 and
M5.AUX.3), are all shapes of the partition's own SRAM clock branches, found
by placing the partition's GDS at each instance and comparing the shapes
around each marker. The rule of those branches gave M4 double width (48 nm,
an even multiple of the 24 nm minimum, which ASAP7 forbids), which leaves
short pieces between vias that the deck's width probe flags. Run on the
partition's M4 to M6 layers in full, the deck finds six such pieces in run
26's partition, in every copy, while the partition's own sign-off sampled
106 of its 529 windows and found none. Commit 9b04149 keeps the default
width with double spacing.

The shift mode's two hold misses come from the constraints. presetn's
input delay counts from pclk and its path into the clk reset synchroniser
was timed for hold as a synchronous path (ca5aa2b makes it false for hold,
as in func), and scan_out[112], which the last register of the pclk chain
drives, was timed from clk's mean arrival (c1008a1 times that pair from
pclk).

What comes next
---------------

None of these was tried in this run; run 28 takes up the first two, the delay buffers of the third and the fourth. Each
needs a change to a script that both levels read, so the partition runs
again with it:

* a slew repair after the global-route stage's setup repair, and a setup
  repair that keeps the repeaters of the legs;
* ``test_mode`` freed from case analysis while repair runs, as ``scan_en``
  is;
* the top's tree: a gated branch of ``u_regbank/u_reg_file/u_since_handoff``
  runs through 24 delay buffers ahead of its clock gate (capture at
  1.33 ns at SS), the register arrays' clock comes about 100 ps after the
  mean, and the leaves' slew is over the 60 ps limit;
* ``scan_in[112]`` and ``scan_out[112]``, the ports of the pclk chain,
  timed against pclk in the functional SDC (a top-only change);
* hold repair checked at SS as well as FF;
* per-level stage files, so that a top-only change stops running the
  partition again.
