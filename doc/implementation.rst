Implementation
==============

``bicm_top`` is built in two levels. ``ldpc_part`` is hardened once and
placed six times as a block, and the top places its own logic in a band
south of the six blocks. Both levels use the ASAP7 kit with LVT, RVT and SLVT
cells, and are timed at SS (0.63 V, 100 C) for setup and at FF for hold.

Partition floorplan
-------------------

The partition is shaped by its SRAM row. The ten ``fakeram_256x128`` macros
stand along the north edge as five mirrored pairs. In each pair the western
macro is mirrored (MY), so that both pin edges face a shared pin channel, and
neighbouring pairs abut back to back. The SRAM pins lie on M4 along one edge
only, so a channel carries the pins of two macros and the wires leave south
over the macros on M5 and M6, which the macros leave free.

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - Macros
   * - 1
     - ``u_post0`` (MY), ``u_post1``
   * - 2
     - ``u_post2`` (MY), ``u_check0``
   * - 3
     - ``u_check1`` (MY), ``u_check2``
   * - 4
     - ``u_check3`` (MY), ``u_post3``
   * - 5
     - ``u_post4`` (MY), ``u_post5``

Half 0 of the posterior memory sits in the west, half 1 in the east and the
four check memories in the middle, so that the lanes see the same wire
lengths to both halves. The schedule memories form one more facing pair in
the south-west corner, and ``u_hd`` stands in the south-east corner with its
pins facing west. Every macro is flush with the core edge that it touches,
because rows shorter than 14 um beside a macro get no tap cell.

The width follows from the row: five pairs of 2 x 16.72 um plus a 10.8 um
channel give 221.2 um, rounded up to the site grid (221.238 um). The height
follows from the utilization target of 53%, counted as standard cells, taps
and macros over the core:

.. math::

   H = \frac{A_\mathrm{macros} + 1.36\,A_\mathrm{cells}}{0.53\,W}

The factor 1.36 allows for taps, scan flops, the clock tree, hold cells and
the buffers of timing repair, which took the cells of run 21 from 7,405 um²
after synthesis to about 10,050 um² routed. The core
height is rounded up to whole rows and is at least 84 + 42 + 14 um, so that
rows remain between the two SRAM groups. A margin of 2.16 um separates the
core from the die on every side and keeps the M5 straps clear of the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SRAM macro area
     - 16,151.5 um²
   * - pin channel
     - 10.8 um
   * - halo around macros (rows cut)
     - 1.08 um
   * - core width
     - 221.238 um
   * - standard-cell area after synthesis
     - 7,353.6 um² (run 23)
   * - core height
     - 223.290 um
   * - die
     - 225.558 x 227.610 um
   * - utilization after placement
     - 50.9%

The pin channels are hard placement blockages from the macro row to the core
edge, so that no standard cell sits among the SRAM pins, and the row pieces
left in them (under 14 um) are removed at tap insertion. The pin order below
puts each lane's shift and load pins under its own part of the band, west to
east in lane order, with the sequencer's ports in the middle. Every lane
reads every posterior macro, so global placement still draws the lanes
towards the middle of the SRAM row, and the ends of the band stay sparse.
Tap cells are placed every 25 um in a checkerboard, which keeps
every cell within 30 um of a tap. Spare cells (2% of the cells of each
level, one within 40 um of any cell) are added in a later stage, and the
band's free area leaves room for them.

Partition pins
--------------

All pins are on the south edge on M5, because all of the top's logic lies in
the band south of the partitions. Pins are assigned to segments of the edge
between the schedule pair and ``u_hd``, in the order below, each segment
being as long as its pins need at an even pitch. The clock pin is at the
centre of the south edge. The floorplan stops on a port that the plan does
not name.

.. list-table::
   :header-rows: 1

   * - Segment, west to east
     - Pins
   * - under the schedule memories
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - schedule writes
     - ``cfg_sched_we``, ``cfg_sched_addr``, ``cfg_sched_data``
   * - lanes 0 to 6, one segment each
     - ``sh_out_data``, ``sh_in_data``, ``ld_llr``, ``ld_mask`` and ``sh_out_wrap`` bits of the lane
   * - sequencer, around ``clk``
     - ``srst_n``, ``ld_valid``, ``ld_half``, ``ld_addr``, ``ld_ready``,
       ``ld_idle``, ``sh_out_valid``, ``sh_out_group``, ``sh_in_valid``,
       ``cfg_lane0``, ``cfg_*`` frame parameters, ``ctl_*``, ``sch_*``
   * - lanes 7 to 14, one segment each
     - as lanes 0 to 6
   * - hard decisions, next to ``u_hd``
     - ``hd_rd``, ``hd_addr``, ``hd_valid``, ``hd_data``

Partition port budgets
----------------------

Every partition input is registered next to its pin and every output comes
from a register, and the top registers its side of each port as well. A path
across the boundary therefore holds the long wires of the top and only a
short pin-to-register stretch inside the partition. The top's part is given
60% of the period, and the partition keeps the rest:

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Input and output delay (top's part)
     - Left inside the partition
   * - func
     - 888.889 ps
     - 533.3 ps
     - 355.6 ps, less 27 ps uncertainty and the setup time
   * - shift
     - 10 ns
     - 6 ns
     - 4 ns

About 300 ps inside is several times what a register next to its pin needs,
so placement may move a boundary register up to about 100 um away from its
pin without a timing penalty. The minimum delays are 0 on both sides, which
holds the partition to a hold check against a top register with no delay of
its own. The real split is carried into the top by the partition's timing
model, so the top checks its side against the partition's actual delays and
not against these budgets.

For sign-off these budgets are the partition's port limits: input and output
delays of 0 to 0.5333 ns in func and 0 to 6 ns in shift, every input driven
by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

Top floorplan
-------------

The six partitions stand in a row along the north edge of the top, 10 um
apart and in instance order from west to east. A band of 70 um along
the south edge holds all of the top's logic: the input unit, the shifter
stage, the frame scheduler, the BCH decoder and the APB registers. The
channels between partitions are placement blockages, since rows of 10 um
would get no taps. The LLR input enters from the north through the channel
between ``u_part2`` and ``u_part3`` and runs south to the input unit.

That channel carries 61 pins over about 228 um, and without cell sites its
wires had no repeater: ``in_ready`` reached its pin with 701.7 ps of slew
and missed its 355 ps output budget by 84.7 ps in run 28. The channel
therefore gets rows of its own, 145 sites wide between the partitions'
halos, with a tap at each end of each row, and its blockage is soft. The
global placer's density target lets pins pull cells into a blocked area,
so every cell that it leaves north of the band is moved to the band's top
edge, and the first legalization runs with the channel closed by a hard
blockage. Legalization then places the port buffers and the repair's
buffers there, with four spare groups that keep every cell in the channel
within reach of a spare. The floorplan check allows only buffers,
inverters, delay cells, taps and spare cells in it.

The registers of the shifter stage and of the two side banks are placed in
the floorplan as firm arrays, and the placer puts their logic around them.
Left to the placer, the shifter stage's destination registers moved towards
their destination partitions, so that a source leg ran to the select at the
band's centre and back again (run 24). The shifter stage's 726 registers
form 13 columns of 60 rows at the band's centre, below the channel between
``u_part2`` and ``u_part3``, with two columns for each destination partition
from west to east. The 138 registers of each side bank form 7 columns of 20
rows under the middle partition of its three, 8 um below the partitions.
Flops in an array are two sites apart, which meets the padding of both
neighbours and leaves no room for another cell, and a site at each end of
each array row is a placement blockage, since the spare groups are placed
abutting fixed cells. The array flops become scan flops in the floorplan
already, so that the spare groups leave room for their width.

.. list-table::
   :header-rows: 1

   * - Array
     - Registers
     - Columns x rows
     - West edge
   * - ``u_shift``
     - 726
     - 13 x 60
     - 694.37 um
   * - ``u_west_*``
     - 138
     - 7 x 20
     - 345.42 um
   * - ``u_east_*``
     - 138
     - 7 x 20
     - 1,052.08 um

.. math::

   W_\mathrm{core} = 6\,W_\mathrm{part} + 5 \times 10\ \mathrm{um}, \qquad
   H_\mathrm{core} = H_\mathrm{part} + 70\ \mathrm{um}

The partitions sit on the 0.048 um M5 pitch, so that their south pins stay
on track, and the core is rounded up to the site grid and to whole rows.
The core margin is 2.16 um, as in the partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition (die)
     - 225.558 x 227.610 um
   * - core
     - 1,403.406 x 297.810 um
   * - die
     - 1,407.726 x 302.130 um
   * - south band
     - 70.0 um
   * - channel between partitions
     - 10.0 um

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and place
   * - ``in_*``
     - north, above the channel between ``u_part2`` and ``u_part3``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south, within 2 um of the centre
   * - ``out_*``
     - south, 5 to 40 um west of the centre
   * - ``apb_*``
     - south, 5 to 60 um east of the centre
   * - ``scan_in``, ``scan_out`` bits ``16p`` to ``16p+15``
     - south, under the schedule memories of ``u_part<p>``
   * - ``scan_en``, ``test_mode``, scan bits 96 to 114
     - south, 65 to 85 um east of the centre

No pin is placed on the short edges, and the floorplan stops on a port that
the plan does not name.

Power grid
----------

Both levels have VDD and VSS rails on M1 and M2 along the rows and an M5/M6
mesh. In the partition the mesh covers the whole core, SRAMs included, and its
M6 straps are the supply pins. The SRAM supply bars on M4 are joined to the
M5 straps that cross them. The top adds M7, M8 and M9 over the whole die and
joins each partition from M7 to its M6 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Level
   * - M1, M2
     - along rows
     - 0.018 um
     - 0.54 um (row pair)
     - both
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - both
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - both, partition supply pins
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - top
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - top
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - top, top supply pins

The vias from M6 to M7 are spread to a cut pitch of 0.078 um and those from
M8 to M9 to 0.114 um, because pdngen's default arrays break the V6 and V8
spacing rules. M8 and M9 have no resistance in the kit's RC table, so drop
analysis at the top must set their layer RC first (8.4e-3 and 8.9e-3 ohm per
square).

Clocking plan
-------------

``clk`` enters the top at the south centre and feeds the top's registers and
the ``clk`` pin of each partition, which is also at the centre of its south
edge. Each partition has its own tree from that pin, built when the partition
is hardened, and its timing model carries the resulting insertion delay into
the top, whose tree is balanced against it. The SRAM clock pins are taken off
the macro tree and hung on the register tree, so that they are clocked with
the registers around them. ``pclk`` stays in the APB bridge next to the
``apb_*`` pins.

Synthesis infers clock gates (``ICGx1_ASAP7_75t_R``) for every group of four
or more registers with a common enable. Their test enable ``SE`` is tied low
until scan insertion connects it. Clock wires are estimated on M5 and
routed on M4 and above.

Constraints
-----------

Each level has one SDC per mode under ``constraints/``, in ps and fF. The
partition's SDCs hold the clock, the settings below and the port budgets
given above, and no exception. The top's SDCs add the budgets of its
interfaces and the exceptions for the clock crossings and the resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``clk`` 888.889 ps, ``pclk`` 10 ns (top only)
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - ``clk`` 10 ns, ``pclk`` 10 ns (top only)
     - ``test_mode`` = 1, ``scan_en`` timed

In every mode the uncertainty is 27 ps for setup and 8 ps for hold on every
clock. Cells and nets get derates of 5% early and late, and the SRAMs, which
have a typical view only, 10% on their cell delays. Every input, the clock
ports included, is driven by ``BUFx4_ASAP7_75t_R``, and every output loads
5 fF. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so they follow the tree once it is built.

The top sets a transition limit of 320 ps on the whole design in both modes,
because the partition's timing views carry no limit on their pins. Without
it, repair left the legs of about 600 um into the partitions with one buffer
each and slews over 3 ns (run 25).

.. list-table::
   :header-rows: 1

   * - Top ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``in_*``, ``out_ready``
     - both
     - clk
     - 0, 400 ps
     -
   * - ``out_*``, ``in_ready``
     - both
     - clk
     -
     - 0, 355 ps
   * - ``apb_*``
     - both
     - pclk
     - 0, 5 ns
     - 0, 5 ns
   * - ``rst_n``
     - both
     - clk
     - 0, 400 ps
     -
   * - ``presetn``
     - both
     - pclk
     - 0, 5 ns
     -
   * - ``scan_in``, ``scan_out``, bits 0 to 113
     - func
     - clk
     - 0, 400 ps
     - 0, 355 ps
   * - ``scan_en``, and ``scan_in``, ``scan_out``, bits 0 to 113
     - shift
     - clk
     - 0, 5 ns
     - 0, 5 ns
   * - ``scan_in[114]``, ``scan_out[114]``
     - both
     - pclk
     - 0, 5 ns
     - 0, 5 ns

Scan bit 114 carries the ``pclk`` chain, so it has the APB budgets in both
modes. ``test_mode`` is held by case analysis in both modes and has no
delay.

The top's exceptions, each with its reason in the SDC, are:

* Crossings between ``clk`` and ``pclk`` are bounded to one ``clk`` period
  (888.889 ps in func, 10 ns in shift) by ``set_max_delay
  -ignore_clock_latency``, and their hold checks are cut in both directions,
  in both modes. They pass two-stage synchronizers and a four-phase
  handshake, in shift as well, and no scan chain mixes the clocks.
* ``apb_irq`` is a ``clk`` register that the host samples asynchronously. In
  func its bound is the 5 ns output budget plus one ``clk`` period. In shift
  the crossing bound applies.
* ``rst_n`` also reaches the ``pclk`` synchronizer. In func its bound there
  is one ``pclk`` period (10 ns, ``-ignore_clock_latency``), since the
  synchronizer samples it with ``pclk``. Its arrival counts from the mean
  ``clk`` arrival, which ``-ignore_clock_latency`` does not take off, and
  one ``clk`` period was 424 ps short once the tree was built (run 25). In
  shift the crossing bound is itself one ``pclk`` period.
* ``presetn`` also reaches the ``clk`` synchronizer of the bridge
  (``u_bridge_reset_sync``). In func its bound there is the 5 ns budget plus
  one ``clk`` period, since the crossing bound would leave the budget no
  room. In shift the crossing bound applies, and the shift SDC cuts the hold
  check of ``presetn`` into ``clk`` once more by name, because the
  synchronizer's first stage samples it asynchronously and the tester holds
  it steady through shift.

The resets ``rst_n`` and ``presetn`` are asserted asynchronously and released
through two-stage synchronizers. Each is timed from its own clock with the
budget of that clock's interface and keeps its hold check into the registers
of that clock. Into the other clock it has the bounds above and no hold
check, since the hold cuts between the clocks cover ``rst_n`` into ``pclk``
and ``presetn`` into ``clk``. There is no multicycle path and no false path
inside one clock.

With the variable ``timing_model`` set, the SDCs leave out the driving cells
of every input, the clock ports included, because ``write_timing_model``
counts a port's driver into every arc of that port. The partition's shift
SDC is the exception and leaves out only the one on ``clk``. The partition's
timing models are written from its functional SDC in this way.
``flow/views.tcl`` writes them from the final database (``6_final.odb``) with
propagated clocks and the extracted parasitics (``6_final.spef``), so they
carry the partition's clock insertion. The views of ``flow/abstract.tcl``,
which let the top start before the partition is routed, come from the
globally routed partition with propagated clocks and parasitics estimated
from the global route.

Flow
----

The flow is the project's own Yosys and OpenROAD Tcl, one script a stage,
driven by the ``Makefile`` with ``LEVEL=ldpc_part`` or ``LEVEL=bicm_top``.
Each stage reads the checkpoint of the one before and writes its own under
``build/flow/<level>/``. A stage runs again only when the hash of its inputs
changes (scripts, SDC, RTL, the previous checkpoint and the block views), so
a change to one stage restarts the flow from that stage. OpenROAD runs on 8
threads in every stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - ``read_slang`` with the hierarchy kept, arrays mapped word by word,
       state machines in the RTL's encoding, clock gates, flops to
       ``DFFHQN`` named after their register bits, ABC on LVT, RVT and SLVT
       at SS with a 888.889 ps target
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/plan_<level>.tcl``
     - ``2_floorplan.odb``
     - die and core, macros, blockages, taps, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - power grid, supply checks
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``4_global_place.odb``
     - one tie cell a load, ABC's buffers removed, timing- and
       routability-driven global placement at density 0.45 to an overflow
       of 0.05 (partition) or at 0.40 to 0.10 (top), one site of padding
       each side of every cell
   * - ``place``
     - ``flow/place.tcl``
     - ``5_place.odb``
     - a buffer at each input port, ``repair_design``, detailed
       placement, ``repair_timing`` with ``scan_en`` held at 0, detailed
       placement
   * - ``abstract`` (partition)
     - ``flow/abstract.tcl``
     - ``6_abstract.lef``, ``6_abstract_ss.lib``, ``6_abstract_tt.lib``,
       ``6_abstract_ff.lib``
     - LEF abstract and one timing model per corner, each in its own
       session. The top's flow reads SS and FF, and sign-off also TT.
   * - ``image``
     - ``flow/image.tcl``
     - ``5_place.png``, ``5_place_band.png`` (top)
     - layout picture of the placed level, and for the top a close view of
       the middle of its band
   * - ``modes``
     - ``flow/check_mode.tcl``
     - none
     - every mode's SDC read against the floorplan and checked
   * - ``check``
     - ``scripts/check_floorplan.py``
     - none
     - floorplan check of the placed level

Sign-off compares the final netlist with the RTL register by register and
pairs flops by name. Arrays are therefore mapped to flops one word at a time
ahead of Yosys's own memory pass, which would widen the words, pad arrays to
a power of two and fold read registers into them. Flops are named after their
register bits before the netlist is purged, and state machines keep the RTL's
encoding, because a one-hot recoding of a state register leaves its bits
without partners.

Synthesis maps flops to ``DFFHQNx1`` to ``DFFHQNx3``. ``DFFHQx4`` has no scan
twin and is excluded, as are flops with asynchronous set or reset. Later,
scan insertion swaps every ``DFFHQN`` for its ``SDFH`` twin. SLVT cells are
allowed at most 32% of all cells. The place stage stops when that share is
exceeded.

Synthesis leaves one tie cell a module, which in the partition drove 58 clock
gate and buffer inputs with a 1.3 ns slew, so global placement first gives
every load its own tie cell. The buffers that ABC inserts for its delay
target are removed as well, and repair rebuffers once placement is known.
The SRAM row and its channels cover over a third of the partition core. At
the placer's default overflow of 0.10 about 200 cells were left over them,
so the placer runs on to 0.05 there, and detailed placement may move a cell
by up to 100 um, since a cell over the north row can be 85 um from the
nearest row. The top stalled near 0.066 with its wire length growing, and
stops at the default of 0.10.

Wire parasitics before routing come from the kit's layer values. Signal wires
are estimated as the average of M2 to M5 in the partition and of M4 to M7 at
the top, and clock wires as M5. Signal routing is limited to M2 to M6 in the
partition and M2 to M7 at the top.

Checks
------

Every stage stops with an error on:

* an SDC command that names an object that does not exist
* anything that ``check_setup`` reports
* a macro that is not fixed, lies outside the core, is off the manufacturing
  grid or overlaps another
* a supply pin of any instance that is not on its supply net, and a supply
  net that fails ``check_power_grid``
* an SLVT share above 32% after placement

An output that a block's timing model leaves without arcs, such as a
partition scan output that the RTL ties low, is constant. ``check_setup``
counts it as unconstrained, and the stage lists it as a note instead.

``scripts/check_floorplan.py`` reads a placed database and the settings that
the stages record, and compares them with the targets of this chapter:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - utilization (cells, taps, macros over core)
     - 0.50 to 0.56
     - reported
   * - macros
     - the row, the pairs and their orientations, the corners
     - six partitions in order along the north edge, 8 to 12 um apart
   * - keep-outs
     - no cell in a pin channel or on a macro
     - no cell in a channel or on a partition
   * - pins
     - all on the south edge, lanes in order, ``clk`` within 1 um of the
       centre, scan under the schedule memories
     - as in the table of top pins, none on the short edges
   * - layers
     - signal pins up to M6, supply pins on M6
     - signal pins up to M7, supply pins on M9
   * - taps
     - every cell within 30 um of a tap
     - as the partition
   * - settings
     - 8 threads, routing layers M2 to M6, target utilization 0.53
     - 8 threads, routing layers M2 to M7
   * - scan chains, once stitched
     - 16 chains (bits 0 to 15) covering every scan flop, none over 1,000
       flops or longer than its clock domain's average plus one, traced
       through buffers, inverters and lockup latches. A scan port that
       reaches no flop carries no chain.
     - 19 chains (bits 96 to 114)

On a database that is only globally placed, legalization still has to move
cells, so the keep-out rule becomes a limit of 2% of the cell area in
keep-outs and 1% of the cells off the rows, and the tap rule applies to the
remaining cells.

The check exits with 1 on any miss and with 2 when it cannot run.

``make ci-flow`` synthesizes both levels, runs the partition through global
placement with the stage checks, reads both of its mode SDCs against the
floorplan (``make modes``), and then runs the floorplan check on the
globally placed partition.
