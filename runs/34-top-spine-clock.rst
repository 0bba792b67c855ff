Top clock on a spine, with layer assignment by resistance and a repeater pitch
=============================================================================

Runs 34 and 35 build the top's clock tree anew on run 29's placement and
read run 31's routed partition views (``make -o`` on the partition's LEF and
Liberty). Both start from the same tree.

Diagnosis
---------

Run 29's hold repair at global route met 3,735 endpoints from -120.3 ps and
had not finished its first pass after two hours. After the tree the same
database had no hold miss at SS and 42 at FF. The misses came with the
global-route estimates: on a probe of run 29's tree, the arrival at
``u_shift/in_data[710]`` went from 839 ps (placement estimates) to 1,065 ps
(global route), while the register that launches into it moved from 725 to
788 ps. Its clock passed 25 buffers. The stock tree, given the whole 1.4 mm
band at once, chained seven ``BUFx12`` on each upper branch, and one net of
the retap (``clknet_5_14_0_clk_regs``) took 284 um of routed wire, which the
placement estimate put at about half. Across the band the arrivals moved by
up to 280 ps between the two estimates, far more than any repair can follow.

.. code-block:: text

   global_routing estimate, run 29's tree, capture clock of u_shift/in_data[710]
     3   51.8   55.3   38.2  854.1 ^ clkbuf_5_14_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1   20.7   42.5  142.7  996.8 ^ retap_145_1/Y (BUFx12_ASAP7_75t_L)
    15    9.7   26.5   66.0 1062.8 ^ clkbuf_leaf_134_clk_regs/Y (BUFx8_ASAP7_75t_L)

Spine
-----

The register tree is replaced by a spine of equal branches along the band
with 16 taps, a register net and a gate net at each, the tree builder below
each of those nets, and pads that balance each tap and each gate
(``flow/trunk.tcl``, described in the backend chapter). The first version
gave all sinks of a tap one net. Its gated registers arrived 78 to 145 ps
after their gate's clock pin, 100 ps or more after the free-running
registers of the same tap, and the taps themselves spread from 522 to 657
ps before their pads. A fixed pad step of 15 ps also overshot, since a
``BUFx4`` pad ahead of a tap adds about 25 ps. With a gate net of its own at
each tap and the step measured in each round, the tree is:

.. list-table:: Top registers' clock arrival after the tree, placement estimates
   :header-rows: 1

   * - Figure
     - Run 29 (stock tree, retap)
     - Spine, one net a tap
     - Run 34 (spine)
   * - SS, min to max
     - 716.3 to 1,018.4 ps
     - 723.7 to 1,016.0 ps
     - 761.2 to 1,000.1 ps
   * - SS, mean
     - 795.1 ps
     - 806.8 ps
     - 797.4 ps
   * - SS, 1% to 99%
     - 83.2 ps
     - 249.1 ps
     - 48.4 ps (778.0 to 826.4)
   * - FF, 1% to 99%
     - 59.6 ps
     - 146.1 ps
     - 28.5 ps (492.1 to 520.6)

The 82 registers above 835 ps at SS are the 50 of one gate whose own tree is
five stages deep (926 to 960 ps), the eight spare flops of the repeater
channel, and 24 others. A try that fed every gate later than the taps'
latest straight from its tap's gate net, judged before the balance, moved
322 of 331 gates onto those nets and was stopped.

With the SDC's 5% early and late derates, a path between two taps that part
at the spine's root loses about 70 ps to the derates, because the common part
of the two clock paths ends there. The BCH's ``live_byte`` to
``byte_select`` path is one (taps 1001 and 0010, 570 um apart): -36.2 ps after
the tree, of which 21.8 ps is the pessimism credited back.

Global route
------------

Run 34 routes with layer assignment by resistance at the top
(``global_route -resistance_aware -critical_nets_percentage 10``) and repairs
hold with ``HB1`` to ``HB4`` at the top, since ``HB1`` and ``HB2`` alone had
not finished a pass in two hours in run 29.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 34
   * - global route, time
     - 7 min 25 s
     - 14 min 58 s
   * - M6 / M7 usage
     - 28.6% / 0.9%
     - 38.7% / 7.9%
   * - setup before repair
     - -511.9 ps, TNS -386.6 ns, 4,001 endpoints
     - -448.8 ps, TNS -127.9 ns, 2,746 endpoints
   * - setup after repair
     - -341.0 ps, TNS -166.7 ns, 2,833 endpoints
     - -252.4 ps, TNS -29.5 ns, 1,161 endpoints
   * - hold before repair (margin 10 ps)
     - -120.3 ps, 3,735 endpoints
     - -25.7 ps, TNS -0.18 ns, 1,444 endpoints
   * - end of the stage
     - not reached in over 2 hours
     - setup -298.3 ps, TNS -75.5 ns, hold -32.2 ps

Run 34's stage ended with an error after its last report, before writing its
database: its ``flow/route.tcl`` had been edited in the same worktree while
it ran, and the run read the new text at its end. It is not routed.

The worst leg after run 34's tree still drove 117.7 fF of wire from one
``BUFx8`` (``u_relay/in_entry[7]`` into ``u_part5/sch_in_entry[7]``,
-150.9 ps with placement estimates). On that tree, ``repair_design
-max_wire_length 150`` took it to -28.8 ps, and the worst slack and TNS of
the top from -1,051.1 ps (a scan input) and -10.4 ns to -80.7 ps and -7.7 ns,
for 1,822 buffers. A pitch of 80 um put 8,957 buffers in, also on the BCH's
spread logic, and its worst slack was -228.6 ps. Run 35 takes run 34's tree
with the 150 um pitch in the global-route stage's slew repairs.

Run 35
------

Run 35 (eace864, the same flow as 18dbb94 on main, whose ``flow/route.tcl``
differs from it in one comment) takes run 34's tree into global route with
the 150 um pitch in both slew repairs, on the global route's estimates. The
first slew repair ran about 50 minutes and put in 4,336 buffers; the whole
stage took 6,801 s at 7.2 GB. A variant with the pitch set on the placement
estimates ahead of the global route (run 36) inserted 1,818 buffers in a few
minutes and reached -115.3 ps after the setup repair (TNS -26.0 ns, 1,180
endpoints); it was stopped in its hold repair to free the machine for run
35's detailed route, and it is not on main.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
   * - setup before the setup repair
     - -448.8 ps, TNS -127.9 ns
     - -208.3 ps, TNS -69.1 ns, 2,241 endpoints
   * - setup after the setup repair
     - -252.4 ps, TNS -29.5 ns
     - -111.1 ps, TNS -13.1 ns, 761 endpoints
   * - hold repair
     - 1,444 endpoints from -25.7 ps
     - 1,659 endpoints from -24.7 ps, 1,619 delay cells
   * - end of the global-route stage
     - -298.3 ps, TNS -75.5 ns, hold -32.2 ps
     - -235.0 ps, TNS -49.9 ns, hold -7.8 ps
   * - detailed route
     - not run
     - 0 violations after iteration 7 (36,830, 7,400, 5,444, 156, 18, 1, 1, 0), 2,582 s, 11.9 GB
   * - flow's extracted report
     - 
     - setup -469.4 ps (TNS -255.3 ns), hold -74.8 ps

In both runs the hold repair and the slew repair after it cost setup again
(run 35: -111.1 to -235.0 ps), and the loss grows with extraction. The worst
paths after the final stage are the BCH's ``live_byte`` to ``byte_select``
(-469.4 ps), the load legs into ``u_part0`` (``ld_llr[33]``, -363.8 ps) and
the partitions' output legs into ``u_shift``. The worst hold is at the
scan inputs of ``u_input/g_queue[0]``, whose five-stage gated tree arrives
last (-74.8 ps).

.. list-table:: Top register clock arrival, routed and extracted (flow's final report)
   :header-rows: 1

   * - Corner
     - Run 28
     - Run 35
   * - SS, min to max
     - 
     - 802.0 to 1,109.5 ps
   * - SS, mean
     - 841.3 ps
     - 885.0 ps
   * - SS, 1% to 99%
     - 772.7 to 966.7 ps (194.0 ps)
     - 812.7 to 926.7 ps (114.0 ps)
   * - FF, 1% to 99%
     - 
     - 513.3 to 589.2 ps (75.9 ps)

The spread after routing is more than twice the 48.4 ps that placement
estimates gave. The partition pins arrive at 293.9 to 443.7 ps.

The routed top is ``images/35-top-route.png`` (the flow's ``6_final.png``)
and its band ``images/35-top-route-band.png`` (the flow's
``6_final_band.png`` reduced with ``convert -resize 1400x -colors 64``).

Not run: GDS, the top's full sign-off, flat timing and IR on run 35. The
partition views are run 31's, not those of an ECO'd partition.

Sign-off
--------

``signoff run signoff/bicm_top.toml --only slack,clocks,electrical -j 6``
on run 35's database (out ``build/signoff/r35-part``, run 31's partition
views), a partial run; a first try stopped when the disk filled:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1091 s
           fail slew/func/SS: 263 pins over; worst place28734/A 0.457 ns (at most 0.32)
   OPEN  slack        19 of 30 items passed, 1091 s
           fail setup/func/SS: -0.46943 ns, u_bch/live_byte[4][3]$_DFF_P_/QN to
                u_bch/byte_select[6]$_DFF_P_/D; 3579 of 33553 endpoints miss, by 254.5 ns in all
           fail hold/func/SS: -0.0328 ns, spare_101_flop0/QN to u_input/g_queue[5].u_queue/ld_addr[1]/SI
           fail hold/func/FF: -0.095653 ns, same path; 666 of 33476 endpoints miss
           fail hold/shift/SS: -0.061248 ns, scan_en to u_input/u_window/grid[8][57]/SE
           fail output_hold/func/FF: -0.01235 ns, u_part2/scan_out[3] to scan_out[35]
   OPEN  clocks       14 of 16 items passed, 1526 s
           fail slew/func/TT: 203.83 ps (at most 60), u_input/g_queue[5].u_queue/ld_addr[1]/CLK;
                23 of 15500 pins over

.. list-table::
   :header-rows: 1

   * - Class
     - Run 28 (stock tree)
     - Run 35 (spine)
   * - setup at SS, func
     - -335.6 ps, 5,146 endpoints
     - -469.4 ps, 3,579 endpoints
   * - hold at SS / FF, func
     - -64.1 / -74.4 ps
     - -32.8 ps (1 endpoint) / -95.7 ps (666 endpoints)
   * - port-register skew
     - 159.4 ps at SS, 47 of 111 over
     - within the bound at every corner
   * - register clock slew at TT
     - 249.7 ps, 173 pins over
     - 203.8 ps, 23 pins over
   * - slew over 320 ps at SS
     - 505 pins
     - 263 pins

The port-register skew passes for the first time. The worst clock pin and
the worst hold miss are the same register, ``u_input/g_queue[5]``'s
``ld_addr[1]``; the cause of its 203.8 ps clock slew was not read in this
run. Not run: the other checks, GDS and flat timing.
