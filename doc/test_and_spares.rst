Test and spare cells
====================

Every register of both levels is a scan flop on one of the level's own
chains, and every clock gate opens while ``scan_en`` is 1. Spare cell groups
stand on a grid over the logic of each level, so that the metal-only changes
of B0 find gates and flops close to the logic they change. The flow adds the
spare groups after the power grid and scan after global placement.

Spare cell groups
-----------------

A group holds 26 cells of the RVT library. The kit has no 2:1 multiplexer, so
an ``AO22`` with one of the group's inverters on the select takes its place.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Count
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 4
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 4
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 4
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 3
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_R``
     - 2
   * - ``oai``
     - ``OAI22x1_ASAP7_75t_R``
     - 2
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - 2
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_R``
     - 2
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1

Each instance is named ``spare_<group>_<cell><n>``, for example
``spare_07_nand2`` or ``spare_07_flop1`` (the tie cell is ``spare_07_tie``),
so ``get_cells spare_07_*`` returns one group and ``get_cells spare_*_flop*``
every spare flop. The group's tie cell drives the net ``spare_<group>_lo``,
which holds every gate input and the flops' ``D``. Gate outputs are left open.
The flops are clocked from the net of the ``clk`` port, so that the clock tree
reaches them, and scan insertion puts them on the chains like any other flop.
The gates and the tie cell are ``dont_touch``. The flops are not, because the
tree builder stops on a ``dont_touch`` sink.

The groups are placed as fixed cells in three abutting rows of about 4 um,
on sites that taps, macros and hard blockages leave free, before global
placement. Their number follows from the share of 2% of the standard cells
(taps excluded). The cells that exist before global placement are counted,
and 40% is added for the buffers of placement, the clock tree and hold
repair:

.. math::

   G = \left\lceil \frac{0.02 \times 1.4 \times N}{26} \right\rceil

The groups stand on the coarsest grid in the ratio of 39 to 27 um that
covers the rows' extent with at least ``G`` points clear of macros and hard
blockages, and whose pitches meet :math:`(p_x + p_y)/2 \le 36` um. A further
group is added wherever a point of a row, sampled every 2 um, lies more than
38 um from the outline of every group. The margins of 4 and 2 um below the
required 40 um allow for the distance from a group's outline to its nearest
cell and for legalization.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before placement
     - Groups
     - Grid
     - Spare cells
     - Share after placement
     - Farthest cell
   * - ``ldpc_part``
     - 42,611
     - 54
     - 9 x 7 at 24.6 x 16.8 um
     - 1,404
     - 2.84% of 49,518
     - 24.4 um
   * - ``bicm_top``
     - 52,349
     - 64
     - 32 x 2 at 43.9 x 26.9 um
     - 1,664
     - 2.59% of 64,130
     - 33.7 um

At the top the band holds two rows of groups, and within the reach their
columns can stand at most 45 um apart, so the reach sets the count there (64
groups against 57 for the share).

Change sites
~~~~~~~~~~~~

B0 changes the logic at two places, and two groups must stand within 40 um of
each (Manhattan, from the median position of the site's cells to the nearest
cell of the group). The sites are found by name once the level is placed.

.. list-table::
   :header-rows: 1

   * - Level
     - Site
     - Cells
     - Nearest groups
   * - ``ldpc_part``
     - stop term of the sequencer
     - instances ``u_frame_ctl/*``
     - 3.6 and 20.3 um
   * - ``bicm_top``
     - ``IRQ_STATUS`` bit 3 of the register bank
     - instances on the nets ``*/limit_event``, ``*/limit_status`` and
       ``*/status_w1c*``
     - 20.2 and 26.2 um

When fewer than two groups are within reach, the nearest ones are moved next
to the site after global placement, and groups are added again where the move
left rows beyond the reach.

Scan chains
-----------

Synthesis maps every register to ``DFFHQNx1`` to ``DFFHQNx3``. After global
placement each of them is replaced by the ``SDFH`` flop of the same drive and
threshold (``DFFHQNx2_ASAP7_75t_L`` by ``SDFHx2_ASAP7_75t_L``) with the same
name, location and nets. Any other flop or latch that remains stops the
flow, since it has no scan twin. The ``SE`` pin of every clock gate, tied low
by synthesis, goes to ``scan_en``.

``SDFH`` has only a ``QN`` output, which holds the inverse of the bit that
was shifted in. Each link of a chain runs from ``QN`` to the next ``SI``, so
every stage inverts, and a chain of odd length delivers its input inverted.

Chains use the level's free scan ports: the ``scan_in`` bits that no cell
reads and the ``scan_out`` bits that no block drives. These are bits 0 to 15
of the partition and bits 96 to 114 of the top. At the top, the partitions'
ports on bits ``16p`` to ``16p + 15`` pass straight through to ``u_part<p>``.
The RTL's buffer or tie cell on a used ``scan_out`` is removed, and the port
is driven by the chain's last flop.

Chains are formed per clock domain, found by tracing each flop's clock pin
through clock gates and buffers to its port. Each domain gets a share of the
chains in proportion to its flops, at least one, and its flops are divided
into chains whose lengths differ by one at most. The free pairs are given
out in bit order, a domain's chains together, and the domains in the order in
which the stage first meets their flops. At the top ``clk`` comes first, so
the ``pclk`` chain is on the last pair (bit 114), which both top SDCs time
from ``pclk``. A chain is a wedge of its
domain's flops as seen from the middle of the scan pins. It runs outward
through one half of the wedge and back through the other, so both of its
ends lie near the pins, and within a half it takes the flops in rings of
3 um, alternately clockwise and back.

No chain ends on a synchronizer. When the flop that falls last belongs to an
instance whose name ends in ``_sync`` (the ``sync_2ff`` and ``reset_sync``
instances), the last flop of the chain that does not is moved to the end.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Flops
     - Chains
     - Length
   * - ``ldpc_part``
     - ``clk``
     - 12,792
     - 16
     - 799 to 800
   * - ``bicm_top``
     - ``clk``
     - about 17,300 (estimated)
     - 18
     - about 960 (estimated)
   * - ``bicm_top``
     - ``pclk``
     - 122
     - 1
     - 122

The flop counts include the spare flops. With 16 top ports, ``clk`` took 15
chains of up to 1,008 flops once the BCH selector and the spare flops had
grown the top to 15,120 ``clk`` flops, over the limit, so the top was given
17 ports. The leg banks then took the 16 ``clk`` chains to up to 1,070 flops
(run 41), and the top now has 19 ports (bits 96 to 114): 18 ``clk`` chains and
one ``pclk`` chain. The ``bicm_top`` figures are estimated from the synthesis
of the 19-port RTL (17,026 flops) with run 41's 122 ``pclk`` flops and its
spare flops, and have not yet been read on a placed top.

The chain list is written beside the checkpoint as ``scan_chains.txt``. Each
chain starts with a line ``chain <index> <domain> <scan_in bit> <scan_out
bit> <length>``, followed by its flops from ``scan_in`` to ``scan_out``, one
instance name a line.

Flow
----

``flow/spares.tcl`` and ``flow/scan.tcl`` act on the design that the session
holds. Both are sourced in the global placement stage:

* ``flow/spares.tcl`` just before ``global_placement``, where it inserts the
  groups. Tie fanout repair and ``remove_buffers`` pass over the groups,
  because their gates and tie cells are ``dont_touch``, so it may stand
  before or after them.
* ``flow/spares.tcl`` again after ``global_placement``, where it finds the
  groups in place, checks the change sites and moves groups to them if
  needed.
* ``flow/scan.tcl`` after that, which writes ``$OUT/scan_chains.txt``.

Both join the cells they make to the supplies, the spare groups directly
(``global_connect`` passes over ``dont_touch`` cells) and the scan flops
through ``global_connect``. Both stop the session with an error when a master,
port, clock or change site is not found, and ``flow/scan.tcl`` also when a
flop without a scan twin remains. A chain over 1,000 flops is reported as a
warning and left to ``scripts/check_scan.py``.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ldpc_part``
     - ``bicm_top``
   * - ``flow/spares.tcl``, insertion
     - 4 s
     - 8 s
   * - ``flow/spares.tcl``, change sites
     - under 1 s
     - under 1 s
   * - ``flow/scan.tcl``
     - 6 s
     - 6 s
   * - ``scripts/check_spares.py``
     - 7 s
     - 9 s
   * - ``scripts/check_scan.py``
     - 5 s
     - 4 s
   * - ``tests/scan/run.py``
     - 3 min
     - 30 min with the six partitions

The times are for 4 threads. Most of the simulation's time goes into
Verilator's conversion of the netlist.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``python3 scripts/check_spares.py LEVEL LAYOUT``
     - group contents and names, fixed placement, ties, open gate outputs,
       clocked spare flops, a share of at least 2%, every standard cell
       within 40 um of a spare cell, two groups within 40 um of each change
       site
   * - ``python3 scripts/check_scan.py LEVEL CHAINS NETLIST [--synth V]``
     - 16 chains in the partition and 19 at the top on their own ports,
       every scan flop in one chain and no other flop left, each link
       ``QN`` to ``SI`` through buffers only, ``SE`` of every scan flop and
       clock gate on ``scan_en``, one clock domain a chain, at most 1,000
       flops a chain, no chain ending on the first stage of a synchronizer,
       and the partitions' ports passed through at the top
   * - ``python3 tests/scan/run.py LEVEL NETLIST CHAINS [--block NETLIST CHAINS]``
     - shifts 64 random bits through every chain with ``scan_en`` and
       ``test_mode`` at 1, and compares each bit at ``scan_out`` after as
       many cycles as the chain has flops, inverted once for every flop and
       every inverter on the links

   * - ``python3 scripts/spare_map.py LEVEL A0_DEF [--b0 B0_DEF | --used LIST]``
     - no instance of A0 added, removed, moved or changed in B0, and the
       spare cells that B0 uses
   * - ``$PYTHON_EXE scripts/base_layers.py A0_GDS B0_GDS``
     - every layer below M1 equal in both GDS files

``LAYOUT`` is a DEF or a checkpoint, and ``NETLIST`` a Verilog netlist or a
checkpoint, which the scripts write out with ``openroad`` first. The first
stage of each synchronizer is taken from the hierarchical synthesis netlist
(``--synth``, by default ``1_synth.v`` beside the netlist): it is the flop of a
``sync_2ff`` or ``reset_sync`` instance whose ``D`` is not fed by the other
flop. All three need ``FLOW_HOME`` for the kit's LEF and Liberty files. The
two checks exit with 1 on a miss and with 2 when they cannot run. The
simulation exits with 1 on a miss, and counts every chain as failed when the
bench cannot be built or does not finish.

The simulation builds the cell models from the kit's Liberty with Yosys
``read_liberty``, takes the clock gate from ``tests/scan/icg.v``, because
``read_liberty`` leaves out cells modelled by a state table, and the SRAM
models from the kit. It runs in Verilator and works in ``build/scan/sim_<level>``.
Its last line is ``N passed, N failed``. At the top, ``--block`` names the
partition's netlist and chain list, so that the 96 partition chains are
shifted through the top's ports as well.

``bash tests/scan/cases.sh``, which CI runs, holds ``scripts/check_scan.py``,
``scripts/check_floorplan.py`` and the simulation to small stitched tops that
``tests/cases/scan_ports/make_cases.py`` writes into ``build/scan/cases``.
The top with 18 ``clk`` chains and the ``pclk`` chain on bits 96 to 114 must
pass. The 17 chains of the former ports, a chain of 1,001 flops and a
``pclk`` chain whose second flop shifts from ``scan_in[113]`` must each fail.
The small tops break every floorplan rule, so only the floorplan check's scan
lines are judged. The script takes about 15 s and ends with ``N passed, N
failed``.

B0 hand-off
-----------

B0 changes metal only, so each level is handed over with a map of its spare
cells and a comparison of its layers below M1 with A0. Both are made from the
routed level's final files.

Spare cell map
~~~~~~~~~~~~~~

``scripts/spare_map.py`` reads the level's ``6_final.def``, finds the spare
groups by their instance names and lists each cell with its master, location
and orientation. The kit's LEF files give the cell sizes and pin directions,
and at the top the partition's ``6_final.lef`` gives the partitions' outline.
Three files are written beside the checkpoint.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``spare_map.csv``
     - one line a spare cell: group, instance, cell, master, ``x_um``,
       ``y_um`` (the placement origin), orientation, ``used`` (0 or 1) and
       the connections that make it used
   * - ``spare_map.txt``
     - the count of each cell and of those used, every used cell with its
       place and connections, the instances that B0 changes, and the centre
       of every group
   * - ``spare_map.png``
     - die outline, SRAMs or partitions in grey, each group as a dot with its
       number, used groups in red with their used cells outlined

Given the B0 DEF, every pin of a spare cell is compared with A0. A spare is
used when one of its inputs is fed from another source than in A0, or when
its output drives a pin that it did not drive in A0. For a gate and a flop's
``D`` the A0 source is the group's tie cell. The spare flops' ``CLK``, ``SE``
and ``SI`` are on the clock and scan nets in A0, and ``QN`` drives the next
scan flop, so these pins count only when they change. Without a B0 DEF the
same rule is read from the one layout: a gate input off the group's tie net,
a gate output with a load, a flop's ``D`` off the tie net, or a tie net that
reaches a cell outside its group. ``USED`` names a file of spare instances,
one a line, which are marked as used without a B0 layout, for a change that
is planned but not yet built.

The B0 DEF must hold every instance of A0 with the same master, location and
orientation, and no other. The script lists the instances that B0 adds,
removes, moves or changes, and exits with 1 when there is one. It exits with
2 when it cannot run: a DEF or a block's LEF is missing, a DEF has no nets
or a port that its pins do not list, no spare cell is found, or the list
names a cell that is not a spare of A0.

.. code-block:: sh

   make spare-map LEVEL=ldpc_part [B0_DEF=...] [USED=...]

``A0_DEF`` is ``build/flow/$(LEVEL)/6_final.def`` unless it is given, and
``BLOCK_LEFS`` is the partition's ``6_final.lef`` at the top.

Base-layer comparison
~~~~~~~~~~~~~~~~~~~~~

``scripts/base_layers.py`` reads two GDS files with KLayout, flattens both
and takes the XOR of the merged shapes of every layer below M1, in tiles of
20 um on 2 threads. The layers are those of the kit's layer properties and
DRC deck, drawing purpose only. Each file is read once for its list of layers
and again with the base layers only, because a routed level is mostly metal.
A whole top layout takes 2.4 GB, and two of them with the differences of
run 27 against run 28 reached 5.6 GB before this change.

.. list-table::
   :header-rows: 1

   * - Layer
     - Name
     - Required
   * - 1/0
     - ``NWELL``
     - yes
   * - 2/0
     - ``FIN``
     - yes
   * - 7/0
     - ``GATE``
     - yes
   * - 10/0
     - ``GCUT``
     - yes
   * - 11/0
     - ``ACTIVE``
     - yes
   * - 12/0, 13/0
     - ``NSELECT``, ``PSELECT``
     - yes
   * - 16/0, 17/0
     - ``LIG``, ``LISD``
     - yes
   * - 18/0
     - ``V0``
     - yes
   * - 88/0
     - ``SDT``
     - yes
   * - 8/0
     - ``DUMMY``
     - no
   * - 97/0, 98/0
     - ``SLVT``, ``LVT``
     - no
   * - 110/0
     - ``SRAMVT``
     - no

Every standard cell of the kit draws the required layers, so one that is
missing from both files fails the comparison. The others appear only where
such cells are placed. M1 and every layer above it, the pin, label, net and
blockage purposes (251, 2, 3 and 4) and the markers 99/0, 100/0, 101/0 and
235 are not compared. ``flow/gds.py`` writes the DEF's placement blockages
on the first free layer numbers, 31/0 in the partition and 32/0 at the top,
which are taken as markers too. Any other layer fails the comparison, because
it cannot be classified.

The script prints a line for every layer with the number and area of the
XOR polygons, and the extent of the differences of each layer that differs.
The polygons are counted tile by tile, so one that crosses a tile edge counts
once in each tile. The area is exact.
It exits with 1 when a layer differs, a required layer is missing from both
files, a layer is unknown, or a file cannot be read.

.. code-block:: sh

   make base-layers LEVEL=ldpc_part B0_GDS=... [A0_GDS=...]

``A0_GDS`` is the level's ``6_final.gds`` unless it is given. The table is
also written to ``build/flow/$(LEVEL)/base_layers.txt``.

Results
~~~~~~~

The first rows show A0 alone. Run 27 and run 28 place the partition
differently, so their comparison serves as a failing case on a full layout.
The last two rows are run 43's B0 partition (``make b0-final``) against its
A0, run 39's final partition.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time, memory
   * - ``make spare-map LEVEL=ldpc_part A0_DEF=<p28>/ldpc_part/6_final.def``
     - 50 groups, 1,300 spare cells, none used
     - 3.7 s, 186 MB
   * - ``make spare-map LEVEL=bicm_top A0_DEF=<r28>/bicm_top/6_final.def
       BLOCK_LEFS=<p26>/ldpc_part/6_final.lef``
     - 105 groups, 2,730 spare cells, none used
     - 15.2 s, 783 MB
   * - ``spare_map.py`` on run 27's partition DEF with run 28's as B0
     - FAIL (exit 1): 787 instances added, 844 removed, 1,248 moved or
       changed, no spare used
     - 8.9 s, 333 MB
   * - ``base_layers.py`` on run 28's partition GDS against itself
     - PASS, 13 layers equal, ``DUMMY`` and ``SRAMVT`` absent
     - 89.6 s, 715 MB
   * - ``base_layers.py`` on run 27's partition GDS against run 28's
     - FAIL on 8 layers, from 22 polygons (``LVT``) to 2,072 (``V0``),
       ``GATE``, ``NWELL``, ``FIN`` and the selects equal
     - 86.8 s, 714 MB
   * - ``base_layers.py`` on run 28's top GDS against itself
     - PASS, 13 layers equal
     - 849 s, 2.74 GB
   * - ``base_layers.py`` on run 27's top GDS against run 28's
     - FAIL on 9 layers, all differences in the band below the partitions
       (y under 71.1 um), 3,760 ``GATE`` polygons of 0.048 um2 in all
     - 916 s, 4.09 GB
   * - ``make spare-map LEVEL=ldpc_part B0_DEF=build/flow-b0/ldpc_part/6_final.def``
       in run 43
     - 6 spare cells used in groups 01 and 02 (a flop, an ``AOI22``, a
       ``NAND2``, a ``NOR2`` and two inverters), no instance of A0 added,
       removed, moved or changed
     - 7.6 s
   * - ``make base-layers LEVEL=ldpc_part B0_GDS=build/flow-b0/ldpc_part/6_final.gds``
       in run 43
     - PASS, 13 layers equal, ``DUMMY`` and ``SRAMVT`` absent
     - 77.6 s on 2 threads

``<p28>``, ``<r28>`` and ``<p26>`` stand for
``/var/cache/bicm-build-p28/flow``, ``/var/cache/bicm-build-r28/flow`` and
``/var/cache/bicm-build-p26/flow``, and run 27's files lie in
``/var/cache/bicm-build-r27/flow``. Every run used the scripts of commit
``d8e6a30`` and 2 threads (``$PYTHON_EXE scripts/base_layers.py A0_GDS
B0_GDS``, which the ``make`` target runs with ``THREADS``, 8 unless it is
given). The top's map shows the top's own groups only, and the partitions'
groups are in the partition's map. The top's comparison holds most of its
memory in the two layouts (2.74 GB for two equal files). The differences of
run 27 against run 28, about 8.2 million polygons, raised it to 4.09 GB.

``python3 tests/b0/run.py`` writes the small GDS and DEF cases of
``tests/cases/base_layers`` and ``tests/cases/spare_map`` again, checks that
they equal the committed files, and runs both scripts on them.

.. list-table::
   :header-rows: 1

   * - Script
     - Must fail or stop on
     - Must pass on
   * - ``base_layers.py``
     - a gate 1 nm wider (in 20 um and in 0.5 um tiles), a moved cell, a
       threshold layer in B0 only, a layer unknown to the kit, ``SDT``
       missing from both files, an unreadable or absent file
     - the same file, a change on M1 and M2 only, a well strip drawn as one
       shape in A0 and as two in B0 (0.5 um tiles)
   * - ``spare_map.py``
     - a moved spare (exit 1), a list that names a cell that is not a spare,
       a block without LEF, a missing B0 DEF (exit 2)
     - A0 alone (no spare used), B0 against A0 and B0 alone (a gate with new
       inputs and a new load, a flop's ``D`` off the tie net and an inverter
       that drives a new output port are used), a list of two spares

The script takes 4 s and ends with ``N passed, N failed``. It needs
``$PYTHON_EXE`` for the GDS cases and fails them when it is not set.
