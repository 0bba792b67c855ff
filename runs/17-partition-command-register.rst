Partition with the decoding side's command register
===================================================

This run takes the partition of commit f87353c, with the command register in
front of the posterior SRAMs of the decoding half, through detailed routing
iteration 0. The flow is that of run 16 with the channel mouths kept free
of cells (18148f1). Eight threads.

Placement and tree
------------------

The chain order and the empty rows at the mouths did what they were for. The
tree's skew grew from 59.0 to 73.3 ps at SS, and hold repair added about
2,620 cells, against 6,428 in run 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - WNS at SS
     - -9.6 ps (ideal clock)
     - -148.1 ps
     - -179.0 ps
   * - TNS at SS
     - -9.6 ps
     - -83.5 ns
     - -54.1 ns
   * - hold at FF
     - -6.5 ps (ideal clock)
     - +9.8 ps
     - +10.0 ps
   * - cells
     - 50,073
     - 55,295
     - 55,644
   * - utilization
     - 55.3%
     - 57.4%
     - 57.5%

.. code-block:: text

   ss: 13249 registers, latency 325.7 to 399.0 ps, mean 373.8, 1% to 99% 351.5 to 395.3, skew 73.3
   ff: 13249 registers, latency 192.3 to 237.9 ps, mean 219.9, 1% to 99% 208.1 to 233.0, skew 45.5
   delay cells in front of an SRAM input: at most 0
   worst hold slack at an SRAM input: 34.109467

The SRAM branches did not reach the 50 ps lead aimed at for the large
macros: tapped at the root buffer's output, the posterior and check
branches arrived 15 ps late to 24 ps early at FF, so DR9's 45 ps is missed
there. Hold at every SRAM input is still met at FF with no delay cell.

Global route ended after 8 extra iterations with no overflow. The worst
paths at the tree and at global route no longer come from the sequencer.
They run from the load unit's ``w_macro`` through the read-word select and
the merge into the posterior write data, with the last wire up the pin
channel:

.. code-block:: text

     3    1.9   46.2   86.9   86.9 v u_load/w_macro[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
     1   46.8   20.4   28.8  680.7 v u_post0/place8843/Y (BUFx16f_ASAP7_75t_SL)
               318.7  140.7  821.5 v u_post0/u_macro/wd_in[111] (fakeram_256x128)
                             -9.6   slack (VIOLATED)

That path (placement, ideal clock) is the reason for the load command
register of commit 1573e21.

Detailed route
--------------

Iteration 0 took 32 minutes and left 22,894 violations, against 24,586 in
run 14, so the lower density and the fewer hold cells changed little:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    497      0    458      0     65      0
   EOL                  0    712      0    170      0    213      0     34      0      3
   Metal Spacing       55    428      0   1316      0   1261      0    326      0     57
   Recheck              8   3521      0   2232      0    877      0    218      0     20
   Rect Only            0      0      0      0      0     42      0     24      0      0
   Short                0   1209     43    531     32   1071     64    299     13     82
   eolKeepOut           0   4773      0    646      0   1361      0    221      0     12

Iteration 1 had reached 10% after about 10 minutes, with the processors
shared with the top's tree and the next partition run.
