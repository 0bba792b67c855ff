Top: the spine padded in two steps
==================================

Run 58 is run 57's top with one change in the spine's balance
(``flow/spine.tcl``, 6a72a0d): in its first round each unit gets pads for
60% of its shortfall, at the assumed 25 ps a pad (20 ps for a gate), and the
rest in later rounds at its own measured step; a sixth round is allowed.
Pads cannot be taken out, and in runs 56 and 57 the retune's first round,
which padded the whole shortfall, overshot. It ran by ``make
LEVEL=bicm_top`` from run 57's placement (the clock tree and after are
stages of their own), at ``THREADS=8``.

The clock tree stage failed at its first start, since the placement copied
from run 57's folder lacked ``scan_chains.txt``, which the global placement
writes and the clock tree stage reads and rewrites in its new order; the
file was copied from run 57's folder and the stage started again. The
rewrite keeps the file's header lines and puts each reordered chain in the
order read from the database, so the clock tree stage gives the same file
whichever of the two it reads.

Clock
-----

After the tree the spine ends as in run 57 (737.2 to 786.3 ps at SS,
against 735.5 to 785.1 ps), with 478, 345 and 5 pads in three rounds
(run 57: 740, 80 and 3). The retune on global-route estimates:

.. code-block:: text

   spine round 0: 498 units, target 951.2 ps, means 798.8 to 955.6, 883 pads added
   spine round 1: 498 units, target 951.2 ps, means 888.0 to 961.3, 346 pads added
   spine round 2: 498 units, target 951.2 ps, means 937.5 to 966.6, 5 pads added
   spine round 3: 498 units, target 951.2 ps, means 939.3 to 968.0, 0 pads added
   trunk retune: 33 pads, step 14.9 ps at SS

.. list-table:: Spine units after the retune (SS)
   :header-rows: 1

   * - Run
     - Means
     - Spread
     - Pads
   * - 56
     - 947.3 to 1,034.2 ps
     - 86.9 ps
     - 1,817
   * - 57
     - 942.0 to 1,006.6 ps
     - 64.6 ps
     - 1,345
   * - 58
     - 939.3 to 968.0 ps
     - 28.7 ps
     - 1,234

Global step
-----------

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -140.539 |   -20153.7 |   -14728.6 |    442 | u_relay/valid_copy\[0\]$_DFF_P_/D
    final |       0 |    1477 |       37 |      2 |    30 |    +0.0% |  -47.381 |   -15728.6 |     -121.0 |      4 | u_input/u_frame/state\[2\]$_SDFFE_PN0P_/D
        0 |       0 |       0 |            0 |    +0.0% | -61.542 | -9880.314 | bch_hd_data[222]$_DFF_P_/D

The setup repair starts with 442 failing endpoints (run 57: 1,169) and
ends with 4 (run 57: 29), but its worst is -47.4 ps at
``u_input/u_frame/state[2]`` (run 57: -22.7 ps). Hold before its repair:
-61.5 ps, TNS -9.9 ns (run 57: -52.8 ps, -15.8 ns).

.. code-block:: text

   final |      17 |      11 |            0 |    +0.1% | -10.891 | -94.574 | u_bch/u_chien/locator[10][8]$_DFFE_PP_/SI
   metrics stage 6_2_grt setup_wns_ps -71.3 setup_tns_ps -1272.6 hold_wns_ps -9.9 utilization 0.7721 cells 80669 cell_area_um2 13652.1 die_um {1407.726 x 304.830}

The hold repair ends at -10.9 ps with 11 buffers and 17 resized cells, and
the stage, after its last incremental route, at -71.3 ps of setup (TNS
-1.27 ns) and -9.9 ps of hold (run 57: -32.7 ps, -0.94 ns and -17.9 ps).
The worst endpoints are three relay copies launched from the one west-half
bit ``u_relay/west_entry[4]`` (``entry_copy[23]`` -71.3 ps, ``[99]``
-69.3 ps, ``[80]`` -52.6 ps), then ``entry_copy[103]`` from the east half
and ``u_input/u_frame/state[2]`` (-48.0 ps). The global step took 5,208 s
(run 57: 6,144 s).

So the two-step padding narrows the spine and takes hold from -17.9 to
-9.9 ps, but on this run's tree the relay legs from a half's bit to its six
gates end worse than in run 57. Why one bit's legs lost 40 to 50 ps in the
stage's last steps has not yet been read from the paths.

Not run
-------

The detailed route and everything after it. Run 57, routed, was signed off
instead (see its record).
