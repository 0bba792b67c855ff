Back end
========

The back end takes a placed level through clock tree synthesis, timing
repair, global and detailed routing, fill and GDS, and writes the views of the
routed partition that the top reads. Each stage is a script under ``flow/``
that reads the checkpoint of the stage before it in ``$OUT`` and writes its own
there. The scripts take the same settings as the front end (``LEVEL``,
``OUT``, ``LIB_DIR``, ``PART_DIR``, ``THREADS`` and ``SDC``) and stop with an
error on a failed check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Reads
     - Writes
   * - clock tree and repair
     - ``openroad flow/cts.tcl``
     - ``5_place.odb``
     - ``6_1_cts.odb``
   * - global route and repair
     - ``ROUTE_STEP=global openroad flow/route.tcl``
     - ``6_1_cts.odb``
     - ``6_2_grt.odb``
   * - detailed route
     - ``ROUTE_STEP=detail openroad flow/route.tcl``
     - ``6_2_grt.odb``
     - ``6_3_route.odb``, ``6_3_route_drc.rpt``
   * - repair on the extracted wires (partition)
     - ``openroad flow/eco.tcl``
     - ``6_3_route.odb``
     - ``6_4_eco.odb``, ``6_4_eco_drc.rpt``, ``6_4_eco_before_slack.rpt``, ``6_4_eco_route_slack.rpt``, ``6_4_eco_slack.rpt``
   * - fill and final checkpoint
     - ``openroad flow/finish.tcl``
     - ``6_4_eco.odb`` (partition), ``6_3_route.odb`` (top)
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
   * - GDS
     - ``$PYTHON_EXE flow/gds.py``
     - ``6_final.def``; at the top also ``$PART_DIR/6_final.lef`` and ``.gds``
     - ``6_final.gds``
   * - partition views, one run per corner
     - ``CORNER=ss|tt|ff openroad flow/views.tcl``
     - ``6_final.odb``, ``6_final.spef``
     - ``6_final.lef`` (from the SS run), ``6_final_<corner>.lib``

Each stage is also a ``make`` target (``cts``, ``grt``, ``route``, ``eco``, ``final``,
``gds`` and, for the partition, ``views``), which reruns a stage only when the
content of its inputs changes. ``DRT_END_ITER`` stops the detailed route after
that iteration, counted from 0; it is not among the hashed inputs, so a route
with another end must start from a removed ``6_3_route.odb``. A route that
leaves violations writes its checkpoint and their count
(``6_3_route_violations.txt``), and the later stages go on, so that sign-off
judges the layout. A clock tree over its insertion budget does the same, with
the miss in ``6_1_cts_misses.txt``.

The functional SDC holds ``scan_en`` at 0. The stages that repair (placement,
clock tree and global route) lift that case analysis
(``flow/scan_enable.tcl``), so that its net of 13,000 loads is buffered and
hold is repaired on the chains; sign-off holds it in each mode. Setup
repair holds it at 0 again for its own run, so that a chain's hop across a
level is not repaired to the functional clock, since shift is timed at
10 ns.

``flow/eco.tcl`` (``make eco``) repairs the routed partition against its
extracted wires, which a session of its own extracts first. The typical
corner is loaded beside the slow and fast ones for the register clock pins'
slew, which sign-off judges at TT. A leaf net with a clock pin over 50 ps
there is split. Its sinks are grouped so that no group spans more than
30 um (half-perimeter of the group's box), and every group but the one
nearest the driver moves to a copy of the driver, fed from the same net and
placed at the group's centre, so that the sinks keep their number of
stages. A split into two halves left five sign-bit registers of
``u_check_write`` over 77 um on one leaf at 63.1 ps (run 32), since the
gated leaves there spread their registers across the partition. Slew and
capacitance are then repaired with 5% of margin, setup at SS to 5 ps and
hold to 5 ps with ``HB1`` and ``HB2`` on their loads, as at global route.
Nets that the repair changes are estimated from placement, and every other
net keeps its extracted wires. Cells that the repair leaves in place are
locked during legalization.

The changed nets get guides from an incremental global route, and the
whole partition is then routed again in detail from its guides, with every
net regular and no wire kept, so that the router checks every rule between
a changed net and its neighbours. The router's first iteration rips up and
routes every net of a routed database in any case, and wires kept from the
first route stopped it twice on pins without an access point (DRT-1231, on
scan enables in ``u_lanes`` that the repair had not touched, run 37), since
pin access is computed afresh for the new cells. The detailed route runs
in a session of its own from the database written before it
(``6_4_eco_placed.odb``, log ``6_4_eco_route<n>.log``), and a route that
still stops on a pin without access is started again in a new session with
the wires of those pins' nets taken out, up to four times. The stage fails
on any violation that the route leaves and on a changed net without wires.

A last session (``flow/eco_swap.tcl``, log ``6_4_eco_swap.log``) mends what
the route leaves without touching a wire. Each leaf driver with a register
clock pin over 55 ps at TT takes its SLVT twin, and on every path under
3 ps of setup at SS the data-path cell with the largest stage delay does
the same, for up to eight passes. A cell and its SLVT twin share their
footprint and pins, so the extracted SPEF stays valid. A swap is undone
where hold through the cell at SS or FF falls under 2 ps and under its
value before the swap. The session writes ``6_4_eco.odb`` and
``6_4_eco_slack.rpt``.

The held route (``flow/held_route.tcl``) stays for B0's metal-only change,
where every wire outside the change must keep its masks. Each other signal
net is held as a special net while the router runs, with its wire and
guides set aside, and its shapes within 3 um of a changed net's guides and
pins stand in as special wiring. The router counts no corner spacing
against special wiring, and in run 32 the held route of the partition's
ECO left 26 corner spacing markers on M2 and M3, which rounds of rerouting
did not clear (24, then 27). ``tests/eco/route_faults.tcl`` shows the held
route's checks failing on a database with one fault each (``ECO_DB``,
``ECO_NET``, a changed net of it, and ``OTHER_NET``, a net far from it),
and ``tests/eco/corner_markers.tcl`` finds corner spacing markers on the
nets that a held route gave wires (``ECO_DB``, ``ECO_NETS``) and fails on
any. B0 routes in rounds that keep its changed nets off such places (B0
stepping, below). The top's final stage still reads ``6_3_route.odb``,
since the top misses setup by over 400 ps, and ``make
FINAL_FROM=6_3_route`` builds the partition's final stage from the detailed
route.

Before the partition is routed the top can read views written from the
globally routed partition (``PART_VIEW=6_abstract``, ``flow/abstract.tcl``),
whose built tree gives the top its insertion. Views written from the placed
partition, with no tree, gave an insertion of 1.47 ns.

Each OpenROAD stage also writes ``<stage>.metrics.json`` and
``<stage>.paths.rpt``, and the clock tree and final stages write the clock and
SRAM reports named below.

Outline
-------

The die is 1,407.726 by 302.130 um, 4.66 times as long as it is tall. Its
length is six partitions side by side, its height one partition and the
band, and the shifter's legs set how long the strip may become. The
requirements describe a strip about six times as long as it is tall. That
ratio is not reached, for the reasons below.

The partition's width is its SRAM row: five mirrored pairs of 16.72 um macros
around a 10.8 um pin channel, 221.238 um of core on the site grid. Its height
comes from the 53% utilization target over that width (implementation
chapter, partition floorplan), with 16,151.5 um² of SRAMs and 7,353.6 um² of
cells after synthesis grown by 1.36. The core is 223.290 um tall, and the die
225.558 by 227.610 um (51,339 um², against the 52,000 um² limit). The routed
partition of run 28 fills 53.2% of its core.

The top puts the six partitions in one row along the north edge, 10 um
apart, on the 0.048 um M5 pitch, with a 2.16 um margin on each side. That
gives the die width of 1,407.726 um. Below the row the band is 70 um tall.
Its cells alone would need 14.4 um (8,545.3 um² after synthesis, grown by
1.25, at 55% over the band's width of 1,353.4 um), but global route in run 18
overflowed the band's horizontal tracks at 55 um. The core height is the
partition's 227.610 um plus the band, rounded up to whole rows (297.810 um),
and the die height is 302.130 um. The die area is 425,316 um², against the
430,000 um² limit.

Each shifter leg is one clock cycle of wire between a partition's
``sh_out`` or ``sh_in`` pins and the register arrays at the band's centre.
The longest leg runs from the arrays to the far ``sh_in`` pin of ``u_part5``
(x = 1,363.6 um), about 0.69 mm, which is roughly half the die width. A leg
has the cycle less the launching register, the uncertainty and the
partition's own input path. Run 28's worst leg after global route gives the
figures, with the launching clock taken at the registers' mean of about
800 ps at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - Time at SS
   * - period
     - 888.9 ps
   * - setup uncertainty
     - -27.0 ps
   * - array register, clock to ``QN`` (``SDFHx1``)
     - -96.0 ps
   * - partition clock pin ahead of the top registers' mean (483.6 against
       about 800 ps)
     - -316.4 ps
   * - setup at ``u_part5/sh_in_data[76]`` in the partition's view
     - +72.3 ps
   * - left for the wire and its repeaters
     - 521.8 ps

That leg (``u_shift/in_data[676]`` at x = 711.1 um to
``u_part5/sh_in_data[76]`` at x = 1,333.4 um, 661.9 um Manhattan) took
562.6 ps from ``QN`` to the pin through seven buffers and an inverter,
0.85 ns/mm. The
partition clock chains of run 18, a ``BUFx16f`` every 80 um, reached
successive partition pins 120.8 and 123.3 ps apart over the 235.6 um
partition pitch, 0.52 ns/mm. With 521.8 ps a leg can be 0.61 mm long at
0.85 ns/mm and 1.0 mm at 0.52 ns/mm:

.. list-table::
   :header-rows: 1

   * - Repeated wire at SS
     - Longest leg
     - Strip length
   * - 0.85 ns/mm (run 28, data leg after global route)
     - 0.61 mm
     - about 1.23 mm
   * - 0.52 ns/mm (run 18, partition clock chain)
     - 1.0 mm
     - about 2.0 mm

The present strip is therefore already longer than the legs as repaired in
run 28 can span. Its 0.69 mm legs miss by about 40 to 65 ps even when
launched at the mean, and they fit only when they are repeated as evenly as
the clock chains. A strip of six to one with the same partitions would need
them 261.6 um wide and 196.3 um tall, for a die of about 1,624 by 271 um.
That die is 439,400 um², over the 430,000 um² limit, because the 70 um band
grows with the length. Its longest leg would be about 0.80 mm,
680 ps at 0.85 ns/mm, and the SRAM row would have to be spread by pin
channels of 18 um. The outline therefore keeps the partition at its SRAM row
and the strip at six of them, and the ratio of 4.66 is listed on the pending
list as ``outline_ratio``.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from LVT buffers, a ``BUFx16f``
at the root and ``BUFx4``, ``BUFx8`` and ``BUFx12`` below it. Clock wires are
estimated as M5, since the kit's default clock resistance of 51 ohm/um is
nearly three times that of M5, and are routed on M4 to M6 in the partition and
on M6 and M7 at the top. Synthesis leaves an ``ICGx1`` for each group of registers
with a common enable, 233 in the partition. The tree builder puts the clock
gates on one tree and the free-running registers on another, gives each gated
net a tree of its own, and delays the free-running registers by a chain of
buffers to match the gated ones.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree builder does not put them on a macro tree balanced against
nothing. Each SRAM then gets a branch of its own:

* a ``BUFx12`` at the edge of the core nearest to the clock pin, which drives
  the pin over a net of double spacing on M4 to M6, at the default width, since
  ASAP7 forbids wires of an even multiple of the minimum width;
* a feed from a net of the free-running part of the tree, never from behind a
  clock gate, with a ``BUFx12`` repeater every 70 um.

The feeding net is the one whose arrival puts the SRAM clock ``lead_target``
(50 ps) ahead of the earliest register that launches into the SRAM, at FF and
midway between early and late arrival. Three rounds of measurement and
reconnection settle each branch. ``6_1_cts_sram_clock.rpt`` lists each SRAM's
lead at FF and SS and its feeding net, and a lead under the 45 ps of the clock
plan is printed as a warning.

Every posterior SRAM input comes from a command register through the select
between decoding and load only, so the lead costs no logic path its margin.
A branch is mostly wire, which slows less at SS
than the cells of the register tree, so the SRAM clock comes out 15 to 55 ps
further ahead at SS than at FF, and that lead is lost on the write data paths,
the partition's critical paths. In the north row the clock pin lies at the far
end of an 84 um pin channel, and the climb from the channel mouth takes about
70 ps. Even a branch fed from the root then arrives within about 20 ps of the
registers. Flipping the north macros about the x axis (R180 and MX in place of
MY and R0) puts the clock pins at the channel mouths, and gave leads of 46 to
71 ps at FF in a trial.

After the branches are built the SDC is read again with ``clock_tree_built``
set, so that the port budgets count from the built tree's mean arrival. Setup
is repaired with a margin of 10 ps, on the worst 20% of the failing endpoints
in at most five passes, and hold at both corners to no margin, with the
``HB1xp67`` and ``HB2xp67`` delay cells only. Each new delay cell is moved
onto the middle of its loads, and legalization places it there. An
``HB4xp67`` steps by about 38 ps at FF and costs up to 110 ps at SS, and the
repair put it halfway along the net that it split. In run 28 each input
port register of the partition carried two of them, one from each repair
stage, for about 76 ps of hold at FF, and lost over 100 ps of setup. The
stage stops when:

* hold at FF is missed at an SRAM input (``6_1_cts_sram_hold.rpt`` lists every
  SRAM input pin);
* more than one delay cell stands in front of an SRAM input;

A tree whose latest register clock arrives more than 550 ps after the clock
pin at SS is written to ``6_1_cts_misses.txt`` and goes on to routing, so
that the rest of the flow can be judged.

Before repair the scan chains are stitched again (``flow/scan_order.tcl``).
Each chain keeps its flops, its ends and its last flop, and takes its flops
leaf net by leaf net. A shift hop between two flops of one leaf needs no
delay cell, and the hops that crossed leaves at placement had taken over 90%
of the hold cells. The leaves are toured in nearest order from the chain's
first flop to the leaf of its last flop, and the flops of each leaf from the
previous leaf's exit towards the next leaf, each tour then shortened by
2-opt. The nearest-order tour alone left its stragglers to the end: hops of
up to 751.8 um across the band in run 41, which the functional mode times at
888.9 ps and the repair met with 28 repeaters on one hop. On run 41's tree
the 2-opt order has a longest hop of 255.6 um, to a spare flop of the
repeater channel, and 51.5 mm of hops in all against 57.2 mm.
``scan_order.txt`` gives each chain's longest hop, and ``scan_chains.txt``
is written again in the new order.

``6_1_cts_clock.rpt`` gives the latency of the register clock pins at both
corners as sign-off counts them, without the clock gates and SRAM pins that
``report_clock_skew`` includes.

.. list-table:: Partition clock tree, placement input of +11.2 ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - register clock latency, mean
     - 349 ps
     - 203 ps
   * - register clock latency, 1% to 99%
     - 320 to 376 ps
     - 185 to 218 ps
   * - register clock latency, full range
     - 308 to 389 ps
     - 178 to 225 ps
   * - SRAM lead over launching registers
     - 18 to 81 ps
     - -19 to 34 ps
   * - worst hold slack at an SRAM input
     -
     - 23.0 ps, no delay cell

The spread of the register clocks is about twice the 30 ps target. Its main
cause is the depth of the gated trees, two or three buffers below each clock
gate, against which the free-running registers are delayed by a chain of
buffers. The same depth puts a clock gate's clock up to 175 ps at SS ahead of
the registers that drive its enable, which that enable path loses.

At the top the six partition clock pins leave the tree builder
(``flow/trunk.tcl``). Each partition pin gets a chain of its own from the
clock port, a ``BUFx16f`` every 80 um up to just below the partition row and
along it. Buffers are added at the head of the shorter chains until every
partition pin arrives with the latest, and at the head of the register chain
until the top registers' mean arrival is the pins' arrival plus the
partition's insertion from its SS view (``max_clock_tree_path``).

The top's registers and clock gates hang on a spine along the band. From a
``BUFx16f`` at the port the spine rises to the band's centre line and splits
there into a binary tree of four levels whose branches halve at each level
(352, 176, 88 and 44 um), with a ``BUFx16f`` at most every 90 um. Every one
of its 16 taps, 88 um apart, therefore sees the same wire and the same eight
buffers. Each tap drives two nets, one for the registers and one for the
clock gates within 44 um of it in x, and the tree builder works on each of
those nets and on each gate's output net alone (``clock_tree_synthesis
-clk_nets``). A gate adds 78 to 145 ps from its clock pin to its registers,
so the gates need the earlier tree of their own.

The taps differ in load, from 12 registers at the band's ends to 1,504 at
its centre, and so do the trees below them. The balance treats each tap's
register net and each gate as a unit, measures the mean arrival of its
registers at SS, and adds ``BUFx4`` pads ahead of the tap's register buffer
or the gate's clock pin until the unit comes level with the target, the
98th percentile of the units' means. The pad's step is measured in each
round, since a pad ahead of a tap drives the tap's whole tree. The clock
nets that span more than 50 um are split first (``flow/leaf_split.tcl``,
below), so that the balance includes the added stage.

.. list-table:: Top register clock arrival after the tree at SS, placement estimates
   :header-rows: 1

   * - Tree
     - Mean
     - 1% to 99%
     - Spread, 1% to 99%
     - FF spread, 1% to 99%
   * - stock tree with retap (run 29)
     - 795.1 ps
     - 
     - 83.2 ps
     - 59.6 ps
   * - spine (run 32)
     - 797.4 ps
     - 778.0 to 826.4 ps
     - 48.4 ps
     - 28.5 ps

The registers beyond the 99th percentile are those of one gate whose own
tree is five stages deep (926 to 960 ps) and the repeater channel's spare
flops. The stock tree, given the whole band at once, reached the registers
through up to 25 stages, with chains of seven buffers on its upper branches,
and its arrivals moved by up to 280 ps between the placement and the
global-route estimates (run 29, ``u_shift/in_data[710]``: 839 to 1,065 ps at
SS). Its moves of whole subtrees to other nets (``flow/retap.tcl``, up to 300
um of new wire each) are no longer needed and are gone.

Ahead of the balance, ``flow/leaf_split.tcl`` rebuilds the clock nets whose
loads include registers or gates and which span more than 50 um from their
driver. The stock tree gathers stragglers into clusters of a few registers
spread over up to 290 um, and in run 28 all 193 register clock pins over the
60 ps clock slew limit at TT hung on such nets. Each 20 um square of loads
gets a ``BUFx4`` (a ``BUFx8`` from ten loads) at its centre, fed from the
old driver. On run 28's tree, with placement parasitics, the worst register
clock slew at SS went from 199.4 ps to 42.4 ps with 442 buffers on 147 nets.
Below the spine it splits 56 nets with 185 buffers.

The repeater channel's spare flops leave the tree builder with the
partition pins. As sinks up to 228 um north of the band they stretched the
stock tree over the channel and raised the registers' mean arrival before
the balance from 661 to 932 ps at SS (run 29). After the balance they hang on
a chain of ``BUFx4`` up the channel, one every 60 um, from the leaf of the
band register nearest the channel's mouth, and arrive 62 to 223 ps after
the registers' mean.

Synthesis gives one clock gate to each enable, and the placer puts a gate's
registers wherever their data goes. The 50 registers of
``u_input/g_queue[0].u_queue/_2733_`` lie between x = 171 and 601 um, next
to the pins that they load, and the tree builder gave them a tree five
buffers deep. Their mean arrival at SS was 952 ps, 215 ps after the gate's
clock pin, and a pad cannot bring a unit earlier than its own tree allows.
Each of the 223 gates whose registers lay within 60 um of half-perimeter
and numbered at most 64 had a tree two buffers deep, 81 ps from its clock
pin on average (run 34).

Before the spine is built, ``flow/gate_clones.tcl`` therefore sorts each
gate's registers along the longer side of their bounding box and cuts them
into groups, each closed when the next register would take it over 60 um of
half-perimeter or 64 registers. The gate keeps the group nearest to it.
Every other group gets a copy of the gate (``<gate>_clone_<n>``, driving
``<net>_clone_<n>``) on the gate's clock, enable and test enable nets, and
the gate and each copy are placed at the centre of their group. The spine
then takes each copy to its nearest tap like any other gate. The step
writes ``6_1_cts_gate_clones.rpt`` and stops when:

* a copy's ``CLK``, ``ENA`` or ``SE`` is not on the net of the gate's pin;
* a gate or a copy drives more loads, or loads over a larger box, than the
  limits allow;
* a gate and its copies together drive other loads than the gate alone did.

``tests/gates/clone_faults.tcl`` runs the step on a placed top
(``PLACE_DB``) and shows each check failing on a copy with that fault, and
passing on the clean result. ``scripts/gate_units.tcl`` lists every clock
gate with the count, bounding box and depth of its registers, their mean
arrival and the setup slack at its enable at SS, and the registers later
than 835 ps (``DB``, ``BUILT=1`` after the tree, ``REPORT``).

.. list-table:: Top clock tree on run 34's placement, placement estimates (``make LEVEL=bicm_top THREADS=2 cts`` with ``-o`` on ``5_place.odb`` and the partition views)
   :header-rows: 1

   * - Figure
     - Spine (2023a18)
     - Spine with gate copies (e43b21a)
   * - units in the balance
     - 345
     - 505, with 160 copies of 108 gates
   * - unit means after the last round
     - 760.2 to 932.7 ps, target 770.5
     - 691.8 to 735.7 ps, target 703.9
   * - latest gate's registers, mean at SS after the stage
     - 952.0 ps
     - 832.8 ps
   * - SS, min to max
     - 761.2 to 1,000.1 ps
     - 776.0 to 999.7 ps
   * - SS, mean
     - 797.4 ps
     - 801.2 ps
   * - SS, 1% to 99%
     - 778.0 to 826.4 ps
     - 781.8 to 831.2 ps
   * - FF, 1% to 99%
     - 492.1 to 520.6 ps
     - 495.9 to 521.2 ps
   * - registers over 835 ps at SS
     - 82
     - 23
   * - setup after the stage
     - -1,064.9 ps, TNS -11.2 ns
     - -1,078.1 ps, TNS -6.3 ns
   * - hold after the stage
     - -3.3 ps, 1,562 delay cells
     - -1.5 ps, 1,146 delay cells
   * - clock cells (gates, tree, leaf split, pads, spine)
     - 4,478
     - 4,289

The latest registers in both trees are the repeater channel's spare flops
on their chain (999.7 ps), which the copies do not change. The 23 registers
over 835 ps after the copies are 20 spare flops and three registers without
a gate, none more than 3 ps over. The worst setup in both is a shift hop
into ``u_regbank/u_bridge_clk/cmd_wdata[8]``, timed at the functional clock.
With the copies the spine's target falls by 66.6 ps, but the trunk balance
then pads the top registers' chain by 82 ps, because their mean follows the
partition pins and the partition's insertion. The registers' mean therefore
stays at about 800 ps, and the copies narrow the late tail only. The copies
have not yet been through global and detailed route or sign-off.

The setup repair after the tree can also copy a clock gate, and such a copy
gets no tree. In run 34 it copied ``u_input/g_queue[5].u_queue/_2719_``
onto 23 of its registers over 38 um (``clone_1_u_input/g_queue[5].u_queue/_2719_``),
and in run 35's global-route database ``ld_addr[1]`` of that queue, the pin
with the top's worst clock slew at sign-off (203.8 ps at TT), still hangs
straight on that copy. With the copies made ahead of the tree the repair
copied no gate, but nothing yet stops it from doing so.

The clock plan's 550 ps of insertion does not hold at the top. The outer
partition pins lie about 650 um from the clock port, which the chains cover
in about 415 ps at SS, and the partition's own registers sit another 375 ps
behind the pin, so the top's registers are balanced to a mean of about 780
to 800 ps. The spine itself takes about 520 ps to a tap, whose tree below
takes another 70 to 130 ps, which leaves room to spare for the pads. With the
SDC's 5% derates for early and late delays, two registers on taps that part
at the spine's root differ by about 70 ps more in a setup or hold check than
their arrivals show, since the common part of their clock paths ends there.

Routing
-------

Signal nets are routed on M2 to M6 in the partition and on M2 to M7 at the
top. Clock nets are routed on M4 to M6 in the partition and on M6 and M7
only at the top. With M4 to M7 the global-route stage's fresh route could
put a trunk hop on M4 where the retune's route had it on M6, and M4 has
about 1.5 times the resistance of M6. In run 52 that left the spine's west half
74.8 ps later than its east half, so that 2,024 of the 2,267 failing
endpoints at the start of the setup repair crossed between them. On M6
and M7 the same tree's halves differ by 7.8 ps (run 55). Global routing keeps 90% of M3, M5 and M7,
80% of M4 and M6 and 75% of M2. The vertical layers keep more because the SRAM
read data leaves the macro row downward and crowds them along the row's south
edge, where the platform's uniform 25% left 38 overflows. ``global_route``
stops with an error while any overflow is left. The top's global route
assigned layers by resistance from run 34 to run 40 (``-resistance_aware``),
which took M6 from 28.6 to 38.7% of its capacity and M7 from 0.9 to 7.9% in
run 34. With the leg banks in the band it stopped with GRT-0183 (a heap
underflow in the 3D maze route) in run 41, and the banks halve the legs that
it served, so it is no longer used. Design rules and timing are
then repaired against the routed parasitics, with the same limits as after the
tree and no setup margin, and the changed nets are routed again incrementally.
The SDC is read again once the routed estimates are in, because the port
budgets count from the register nearest the mean clock arrival, chosen as
the SDC is read; read before them it took a register 5.7 ps early at SS.

The tree is balanced on placement estimates. On global route's, run 41's
top registers came 98 ps later at SS on average, the partition pins only 9
to 89 ps later, and the spread of the spine's units (1% to 99%) grew from
40.4 to 81.7 ps. The partitions' outputs then reached the top's registers
early, and hold repair met 2,647 endpoints with 2,542 delay cells, 781 of
them on the leg banks' inputs. At the top the stage therefore balances the
clock again on the routed estimates before any repair
(``flow/trunk_retune.tcl``). The spine's units get pads as after the tree,
with the new pads routed before each round's estimate, and each
partition's chain gets ``BUFx16f`` pads at its head, next to the port, until
its pin is level with the registers' mean less the partition's insertion
from its SS view. A pad's step is measured on the previous round's pads,
and a pin is never padded beyond its target. The retune runs in a session
of its own after a first global route and writes ``6_2_retune.odb``, which
the global-route session routes again and repairs. Made in one session,
the pads, added through odb, stayed among the estimator's invalid
parasitics, and the slew repair stopped with ``EST-0104 inconsistent
parasitics state`` (run 45, twice).

.. list-table:: Balance on global route's estimates, run 41's tree, before repair
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - spine units' means at SS
     - 943.1 to 1,037.9 ps
     - 1,011.7 to 1,054.0 ps (805 pads)
   * - partition pins against their target at SS
     - 33.8 to 114.8 ps early
     - 20.3 to 1.5 ps early (36 pads)
   * - same at FF
     - 89.7 ps early to 7.8 ps late
     - 22.5 ps early to 14.1 ps late
   * - hold endpoints at register data pins (FF)
     - 1,024, sum -29.6 ns, worst -76.8 ps
     - 375, sum -3.3 ns, worst -39.6 ps
   * - setup at register data pins (SS)
     - 1,678 endpoints, sum -88.1 ns, worst -185.2 ps
     - 1,534 endpoints, sum -70.0 ns, worst -218.5 ps

The figures come from the stage's opening steps on run 41's
``6_1_cts.odb`` with run 41's SDC, with the scan order of that run.
At the top the slew repair also puts a repeater at least every 150 um
(``-max_wire_length``). The slew limit alone left legs of about 700 um into
the far partitions on one ``BUFx8``, and the setup repair did not rebuffer
them. Hold is repaired here to its 10 ps margin, in the partition with the
same two delay cells moved onto their loads. On run 29's placed partition this took global route
from -21.8 to -1.5 ps of setup at SS (TNS -835.4 to -2.6 ps) with 3,292
``HB2`` in place of 2,892 ``HB4``. At the top, with 3,735 hold endpoints and
a worst of -120.3 ps, the repair with the small cells ran single-threaded
for over two hours in run 29 without finishing its first pass, so the top
repairs with ``HB1`` to ``HB4``. On the spine of run 34 it met 1,444
endpoints from -25.7 ps.

The kit has no antenna rules and no diode cell, so ``check_antennas`` finds
nothing. The check is kept so that the stage stops when a technology with
rules is read. Detailed routing runs at most 64 iterations, writes its
violation map after each, and must end with no violation.

Wire estimates
--------------

Placement and global route time the wires with per-unit values that
``set_rc`` in ``flow/common.tcl`` sets, and every repair before detailed
routing works on those times. The partition uses the kit's values from the
platform's ``setRC.tcl``. At the top these read the legs short. In run 35
the 50 worst setup paths of the extracted layout arrived 267 ps later than at
global route, so the repairs left them short. The top therefore sets M2 to M7
from its own extraction.

.. list-table:: Wire values per layer
   :header-rows: 1

   * - Layer
     - Kit R (ohm/um)
     - Kit C (fF/um)
     - Extracted R (ohm/um)
     - Extracted C (fF/um)
     - Top R (ohm/um)
     - Top C (fF/um)
   * - M2
     - 46.2
     - 0.185
     - 29.7
     - 0.156
     - 37.1
     - 0.159
   * - M3
     - 36.3
     - 0.154
     - 31.3
     - 0.133
     - 39.1
     - 0.142
   * - M4
     - 20.3
     - 0.189
     - 18.0
     - 0.199
     - 22.6
     - 0.210
   * - M5
     - 19.3
     - 0.172
     - 19.0
     - 0.158
     - 23.7
     - 0.186
   * - M6
     - 11.9
     - 0.176
     - 11.9
     - 0.248
     - 14.9
     - 0.252
   * - M7
     - 12.5
     - 0.147
     - 12.5
     - 0.162
     - 15.6
     - 0.184

The extracted values are fitted by least squares to each signal net's
extracted resistance and capacitance on its routed length per layer and its
via cuts. The top's capacitance is fitted in the same way to the global-route
guide lengths, so it also covers vias and detours. The fits take the 72,622
signal nets of run 35, from the guides of ``6_2_grt.odb`` and the SPEF and
DEF of ``6_final``. The legs run as wide parallel buses, and coupling is 73%
of the capacitance of the nets routed mainly on M6 and 69% on M4. The kit's
values come from a correlation on other designs and fall short there. The
resistance of the extraction rules matches the kit on M5 to M7 and is lower
on M2 to M4, the vias match the kit's 17.2, 11.8 and 8.2 ohm, and the detailed
route is 1.5% longer than its guides, so none of these accounts for the
error.

Extraction puts the coupling of each segment on its node away from the
driver. Of the coupling on resistors over 100 ohm, 151.4 pF sits there and
1.3 pF on the node towards the driver. A straight run therefore delays its
load as if its coupling were lumped at the load. On the 88 um M6 net
``trunk_spine_0_2_net`` the wire delay is 21.6 ps extracted against 15.1 ps
estimated with nearly the same resistance and capacitance. A per-unit value cannot
move capacitance along a wire, so the resistance is raised instead. With the
fitted capacitance and the rules' resistance, the extracted wire delay summed
over the signal nets was 1.23 times the estimate (1.25 from 50 to 150 um), and
the top takes the rules' resistance times 1.25.

.. list-table:: The 50 worst extracted setup paths of run 35 at SS, timed on ``6_2_grt.odb`` through the same pins
   :header-rows: 1

   * - Wires
     - Arrival error, mean
     - rms
     - worst
     - Launch clock, mean
     - Data path, mean
     - WNS
     - TNS
   * - extracted (``6_final.spef``)
     -
     -
     -
     -
     -
     - -469.4 ps
     - -255.3 ns
   * - global route, kit
     - -267.2 ps
     - 268.9 ps
     - -307.7 ps
     - -177.0 ps
     - -90.2 ps
     - -235.0 ps
     - -49.9 ns
   * - global route, top
     - -17.3 ps
     - 26.2 ps
     - -54.3 ps
     - -15.8 ps
     - -1.5 ps
     - -434.7 ps
     - -227.8 ns
   * - placement, kit
     - -265.4 ps
     - 268.2 ps
     - -393.9 ps
     - -129.5 ps
     - -136.0 ps
     - -135.2 ps
     - -16.9 ns
   * - placement, top
     - -104.2 ps
     - 110.0 ps
     - -207.8 ps
     - -47.8 ps
     - -56.4 ps
     - -266.3 ps
     - -126.1 ns

The global-route estimate now comes within 1% of the extracted arrival on
average and 3.2% on the worst path. The 250 endpoints that follow, timed with
``PATH_COUNT=300``, are 0.5 ps early on average, 26.9 ps rms and 77.7 ps at
worst, against 211.1, 215.1 and 303.9 ps early with the kit's values. The
placement estimate takes the averages of M4 to M7 and Steiner lengths and
stays 104 ps early. The rows were made with ``set_rc`` as of commit a67b03b,
by ``scripts/wire_rc.tcl``, which dumps the nets, pins and paths of a database
on its estimate or on a SPEF, and ``scripts/wire_rc.py``, which compares them.
The settings are those of the stages, with ``LEVEL=bicm_top`` and the run's
``LIB_DIR`` and ``PART_DIR``:

.. code-block:: sh

   DB=6_3_route.odb SPEF=6_final.spef DUMP=ext openroad -no_init -exit scripts/wire_rc.tcl
   DB=6_2_grt.odb ESTIMATE=global_route DUMP=grt PATHS=ext.paths openroad -no_init -exit scripts/wire_rc.tcl
   python3 scripts/wire_rc.py nets grt.nets ext.nets grt.spef 6_final.spef 6_final.def
   python3 scripts/wire_rc.py paths ext.paths grt.paths

The kit's rows were made with ``COMMON`` set to ``flow/common.tcl`` as it was
before the top's values, and the placement rows with ``ESTIMATE=placement``.
The partition keeps the kit's values, which on run 31's partition come within
2.3% of the extracted arrival of its 50 worst paths (26.5 ps late on average,
46.1 ps at worst). Its wires are sparser, with 0.204 fF/um extracted on M6
and 0.182 on M4, so the top's values would make it pessimistic. No run has yet
placed and routed the top with its values, so their effect on the tree and on
the repairs is not known.

Fill and final checkpoint
-------------------------

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of the three
threshold voltages, which the filler placement needs next to cells of each
implant. They have no metal above the rails, so the routed wires stay clean.
The stage stops unless the cells cover the whole area of the rows. The
database, the DEF and the netlist without fillers are written before
extraction, which drops the router's patches. OpenRCX extracts with the kit's
single rule set, and the SPEF is read for both corners before the final
reports (``6_final.paths.rpt``, ``6_final_clock.rpt`` and, in the partition,
``6_final_sram_hold.rpt``).

GDS
---

KLayout streams the GDS from the DEF. The platform's technology file gives the
layer map and the reader settings, its relative LEF path replaced by the
kit's files. The standard cells are taken from the kit's GDS and kept as
instances. The ``fakeram`` macros have no layout in the kit and stay empty
cells. At the top the partition's own GDS is placed in the same way. The
script stops on any other cell without layout.

Partition views
---------------

The LEF abstract and one Liberty view per corner (SS, TT and FF) are written
from the routed partition with its SPEF, each corner in an OpenROAD run of its
own, because with several corners loaded every view gets the slow
clock-to-output. The functional SDC is read with ``timing_model`` set, which
leaves out the driving cells on the ports (see Constraints in the
implementation chapter). The views carry the partition's clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``, against which the top's
tree balances the partition clock pins. The flow unpacks only the SS and FF
libraries, so the TT run reads the kit's packed files.

Hand-off views
--------------

``make handoff`` writes the views of both levels that chip integration
takes, for the revision ``REV`` (default ``A0``), into
``build/handoff/<REV>/``. It reads only the final database and the GDS of
each level, named by ``TOP_DB``, ``TOP_GDS``, ``PART_DB`` and ``PART_GDS``,
so that B0 builds its set from its own databases. ``sources.txt`` records
their paths, sizes and dates and changes only when one of them does, which
reruns the whole set.

.. list-table::
   :header-rows: 1

   * - Session, per level
     - Command
     - Writes
   * - layout
     - ``DB=... openroad flow/handoff_layout.tcl``
     - ``<level>.v``, ``<level>.lef``, ``<level>_ss.spef`` with
       ``_tt`` and ``_ff`` as hard links
   * - timing, one per corner
     - ``CORNER=ss|tt|ff openroad flow/handoff_timing.tcl``
     - ``<level>_<corner>.lib``
   * - constraints, one per mode
     - ``MODE=func|shift openroad flow/handoff_timing.tcl``
     - ``<level>_<mode>.sdc``

The partition's set is built first, and the top's timing sessions read its
LEF and Liberty views, so that both levels of a revision come from the same
databases. The timing sessions read the netlist, the LEF and the SPEF in
place of the database, which keeps the top's sessions under 2.6 GB. The GDS
is copied. ``scripts/check_handoff.py`` then checks the set, and
``SHA256SUMS`` lists it. What each file holds and what the chip must supply
is in the integration chapter.

``tests/handoff/run.py``, a CI step, writes a small set of both levels into
a temporary folder and requires the check to pass on it and to fail on each
of eleven faults made to a copy: an FF view with the slow clock-to-output, a
top pin on a short edge, a LEF pin renamed, a Liberty view named for another
corner, a missing SPEF, a SPEF of the other level, an SDC that sources a
file, another clock period, a reference pin that the netlist lacks, a GDS
without its header and a top netlist with five partitions.

B0 stepping
-----------

B0 changes metal only. ``make b0-final LEVEL=<level>`` makes the level's
change on A0's final database and writes B0's files to
``build/flow-b0/<level>/``, where the B0 sign-off configurations
(``signoff/ldpc_part-b0.toml``, ``signoff/bicm_top-b0.toml``) read them.
Like the flow's stages, each step reruns only when the content of its
inputs changes. ``make b0`` is the same target.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Writes
   * - B0 sources
     - ``make b0-rtl``
     - ``build/b0/rtl``, ``build/b0/tb``
   * - B0 synthesis
     - ``flow/synth.tcl`` on ``build/b0/rtl``
     - ``1_synth.v``
   * - change and route
     - ``openroad eco/b0/stop_rule.tcl`` (partition), ``eco/b0/status_bit.tcl`` (top)
     - ``6_final.odb``, ``.def``, ``.v``, ``b0_nets.txt``, and for each round
       ``6_b0_round<n>.odb``, its router report and its markers
       (``6_b0_round<n>.rpt``)
   * - instance check
     - ``openroad -python eco/b0/check_instances.py``
     - ``6_b0_instances.txt``
   * - spare count
     - ``openroad -python eco/b0/count_spares.py``
     - ``6_b0_spares.txt``
   * - GDS
     - ``$PYTHON_EXE flow/gds.py``
     - ``6_final.gds``

The synthesized B0 netlist is the ``files.synth`` of the B0 sign-off, so
that ``equiv`` proves the changed layout against B0's RTL. The change script
finds its site from the RTL's kept net names, takes the nearest free spares
of the kinds that it needs, and moves their pins from the group's tie net to
the functional nets. The changed nets lose their wires and get guides from
an incremental global route.

The detailed route runs in rounds, each in a session of its own
(``eco/b0/reroute.tcl``, logs ``6_b0_round<n>.log``). A round routes its
nets with every other net held as in the held route. The router counts no
corner spacing against held wiring, so after each round the corner search
runs ``check_drc`` wherever a routed shape on M2 or M3 faces another net's
shape diagonally within 40 nm. Each marker that names a routed net becomes
a routing blockage on its layer, the marker's box widened by 0.04 um on
every side, and the next round routes the routed nets that the markers name
again, with every blockage so far in place. The first round routes every
changed net. The round without markers writes ``6_final.odb``, ``.def`` and
``.v``, and its blockages are taken out before that. The stage fails when
five rounds leave a marker.

Routing the changed nets' neighbours again with them does not help. On run
39's detailed route (``6_3_route.odb``) the changed nets alone left 3
markers, and with every signal net within 0.1 um of a changed net's guide
routed again as well (437 nets) the route left 70, each between one of
those nets and a wire held beyond them.

The stage also fails on a router violation left, a routed net without wires
or outside its windows, a held net that comes back with another wire, and a
change of more than 30 spare cells. ``eco/b0/check_instances.py`` then
compares every instance of B0 with A0 by name, master, location,
orientation and placement status, and fails on any instance added,
removed, moved, reoriented or of another master. A metal-only change keeps
every master, since even a threshold-voltage twin differs below M1.
``count_spares.py`` counts the spare cells whose pins differ between A0 and
B0, flops included, against 30 for each change.

``make b0-slack`` gives the setup slack at SS and the hold slack at FF
through each changed net on A0 and on B0, and ``make b0-count`` runs the
spare count alone. On a database copied from another build, ``make b0-final
LEVEL=ldpc_part -o build/flow/ldpc_part/6_final.odb`` keeps ``make`` from
building A0 again.

``tests/b0/final_faults.sh [DATABASE]``, a CI step on the globally placed
partition, runs the instance check on a database against itself and against
copies with one fault each: a spare inverter moved by one site, an instance
added, the inverter removed, its master swapped for the SLVT twin, and its
orientation mirrored. The check must pass on the first, fail on each fault
and stop on a missing database (exit 2).

Own checks
----------

``make signoff`` builds both levels to GDS, with the routed partition views,
and then runs ``scripts/signoff.sh``. The script runs sign-off on the
partition and then on the top, because the top's ``levels`` check reads the
partition's report. It then runs the project's own checks on the routed
build, which sign-off does not make. Every step runs even when an earlier one
fails. Each step's log is written to ``build/signoff/own``, and the script
ends with the failed steps and exits with 1 if there is any. A verdict of
SIGNOFF OPEN, where every miss is on the pending list, is reported as a run
with listed misses and is not counted as a failure. ``scripts/signoff.sh
--own`` skips the two sign-off runs and reads their last reports.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Fails when
   * - sign-off, each level
     - ``signoff run signoff/<level>.toml --out build/signoff/<level>``
     - the verdict is FAIL or ERROR
   * - flat timing
     - ``python3 scripts/flat_timing.py --out build/signoff/own/flat --strict``
     - an input cannot be read or linked, or a slack is negative
   * - IR sum
     - ``python3 scripts/ir_sum.py`` on both ``report.json``
     - a rail's sum is over 3% of the supply, or a figure is missing
   * - scan shift, each level
     - ``python3 tests/scan/run.py`` on ``6_final.v`` and ``scan_chains.txt``,
       at the top with the partition's pair under ``--block``
     - a chain does not shift
   * - X propagation
     - ``bash tests/xcheck/run.sh``
     - a check fails
   * - floorplan, each level
     - ``openroad -python scripts/check_floorplan.py`` on ``6_final.odb``
     - a floorplan target is missed
   * - spare cells, each level
     - ``python3 scripts/check_spares.py`` on ``6_final.def``
     - a spare group is missed
   * - ECO slack, each level
     - ``STAGE=6_final openroad flow/eco_slack.tcl``
     - an ECO site has less than 100 ps of setup slack at SS

Flat timing
~~~~~~~~~~~

Sign-off times the top against the partition's Liberty view. That view leaves
out the paths inside the partition and cannot show whether the port budgets
of the two levels fit together. The flat run reads the netlists that each
level's sign-off run exported (``build/signoff/LEVEL/layout/final.v``), of
which the partition's ``ldpc_part`` module links under each of ``u_part0`` to
``u_part5``, and for each corner the SPEF that sign-off extracted at that
corner (``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef``,
``FF.spef``), the partition's under each instance with ``read_spef -path``.
Both levels' sign-off runs therefore come first. Only the top's SDC is read, because the
flat design is clocked from the top's ports. The 10% derate on the SRAMs'
typical view, which the partition's SDC carries, is set by the script. Each
mode (``func``, ``shift``) and corner (SS, TT, FF) is timed in an ``sta``
session of ``scripts/flat_timing.tcl``, at most four at a time.

Note that the port budgets of the top's SDC then count from the mean clock
arrival over the registers of both levels, whereas sign-off counts the top's
registers only. The port paths of the flat run are therefore shifted by the
difference of the two means, which the clock section of the report gives.

Each session writes ``flat_<mode>_<corner>.rpt`` with these sections:

* parasitics, with the nets and unannotated drivers of the top and of each
  instance;
* worst slack, total negative slack and failing endpoints, for setup and for
  hold, and the worst endpoints of each path group;
* the worst setup and hold paths from a top register into a partition
  register and back;
* register clock arrival per level (earliest, latest, mean and skew), over
  the whole flat design, and the offset of each partition's mean from the
  top's.

The last line of the run, also written to ``summary.txt``, gives setup at SS,
hold at FF and TT, the failing endpoints and the worst boundary paths. It says
PASS only when no session has a negative setup or hold slack. Without
``--strict`` the timing misses are reported as figures and the exit code is 0.
The run exits with 1, whatever the options, when a file is missing, a read or
the link fails, a session cannot produce a section, or a level has more than
half of its nets without parasitics. Black boxes are refused at the link, so a
top netlist read without the partition's module fails.

``--no-spef`` times netlists before routing without parasitics, so every wire
delay is zero. ``--ideal-clocks`` leaves the clocks ideal, as the flow does
before the tree is built. The summary then says ``without parasitics
(--no-spef)`` or ``with ideal clocks (--ideal-clocks)``.
``--top-netlist``, ``--part-netlist``, ``--top-spef`` and ``--part-spef``
replace the default files under ``build/signoff``; in a SPEF path,
``{corner}`` stands for ``SS``, ``TT`` or ``FF``.

IR sum
~~~~~~

Sign-off holds the static drop of each level to its own limit, 1% of the
supply in the partition and 2% at the top, at the typical corner (0.7 V). The
partition's drop is measured from its own supply pins, which sit at the end of
the top's drop, so the two add up. ``scripts/ir_sum.py`` reads the
``drop/VDD`` and ``drop/VSS`` items of the ``ir`` check in both
``report.json`` files and fails when the sum on either rail is over 3% of the
supply (``--limit-pct``). A missing file, ``ir`` check or rail figure is a
failure. The reports in ``tests/cases/ir_sum`` were written for the script and
are not sign-off runs:

.. list-table::
   :header-rows: 1

   * - Top report, with ``ldpc_part.json``
     - Content
     - Result
   * - ``bicm_top_pass.json``
     - VDD 1.72%, VSS 1.35%
     - PASS, sums of 2.56% and 1.96%
   * - ``bicm_top_over.json``
     - VDD 2.31%, VSS 1.35%
     - FAIL, VDD sum of 3.15%
   * - ``bicm_top_not_run.json``
     - ``ir`` not run
     - FAIL, no ``ir`` check
   * - ``bicm_top_error.json``
     - ``ir`` could not run
     - FAIL, no rail figure
