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
of the partition and bits 96 to 112 of the top. At the top, the partitions'
ports on bits ``16p`` to ``16p + 15`` pass straight through to ``u_part<p>``.
The RTL's buffer or tie cell on a used ``scan_out`` is removed, and the port
is driven by the chain's last flop.

Chains are formed per clock domain, found by tracing each flop's clock pin
through clock gates and buffers to its port. Each domain gets a share of the
chains in proportion to its flops, at least one, and its flops are divided
into chains whose lengths differ by one at most. A chain is a wedge of its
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
     - 12,897
     - 15 (expected)
     - about 860
   * - ``bicm_top``
     - ``pclk``
     - 124
     - 1
     - 124

The flop counts include the spare flops. With 16 top ports, ``clk`` took 15
chains of up to 1,008 flops once the BCH selector and the spare flops had
grown the top to 15,120 ``clk`` flops, over the limit. The top therefore has
17 ports (bits 96 to 112): 16 ``clk`` chains and one ``pclk`` chain.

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
     - 16 chains in the partition and 12 at the top on their own ports,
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
