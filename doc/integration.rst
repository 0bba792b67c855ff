Integration notes
=================

Balbriggan-BICM is delivered as the hard macro ``bicm_top``, 1,407.726 by
302.130 um, for the strip between the demodulator array (north) and the
transport subsystem (south). The macro contains the six partitions
``ldpc_part`` (``u_part0`` to ``u_part5``), whose layout is part of its GDS.
Chip integration needs the views of ``bicm_top`` alone. The partition's own
views are delivered beside them for flat timing and for checks at the
partition boundary. This chapter lists what chip integration needs beyond
the port and register tables of the interface chapter.

Views
-----

``make handoff REV=A0`` writes the views of a revision from its final
databases into ``build/handoff/A0/bicm_top/`` and
``build/handoff/A0/ldpc_part/``. The databases and GDS are taken from the
flow's build folder unless ``TOP_DB``, ``TOP_GDS``, ``PART_DB`` and
``PART_GDS`` name others, which B0 does for its own databases. The files are
built and never committed. ``<level>`` below stands for ``bicm_top`` or
``ldpc_part``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``<level>.gds``
     - layout, the partitions placed in the top's GDS; the ``fakeram``
       macros are empty cells, since the kit has no layout for them
     - copied from the final GDS
   * - ``<level>.lef``
     - abstract: size, signal pins on M5, VDD and VSS pins on M9, and
       obstructions over the whole block on every layer that it uses (M1 to
       M9 at the top, so the chip routes nothing across it)
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of one corner each, with the clock insertion as
       ``min_clock_tree_path`` and ``max_clock_tree_path``
     - ``write_timing_model``, one OpenROAD session per corner
   * - ``<level>.v``
     - gate-level netlist without fill cells and without supply connections
     - ``write_verilog``
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of every routed net
     - OpenRCX with the kit's rules
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of each mode under which the block is closed
     - OpenSTA's ``write_sdc`` after reading ``constraints/<level>_<mode>.sdc``
   * - ``SHA256SUMS``
     - checksums of the files above
     - ``sha256sum``

Each view is written in its own OpenROAD session (``flow/handoff_layout.tcl``
for the layout views and ``flow/handoff_timing.tcl`` for timing and
constraints), because with several corners loaded every timing view gets the
slow clock-to-output. The timing views are written without driving cells on
the ports, since ``write_timing_model`` would count a port's driver into
every arc of that port. The chip's own drivers and loads therefore apply
in full.

The kit has one set of extraction rules, so the three SPEF files of a level
are one extraction and identical. Their timing differs only through the
Liberty of each corner.

The constraint files of the repository source a helper of the sign-off tool
that places each port delay against the register nearest the mean clock
arrival. The delivered SDC has these references resolved, as
``-reference_pin`` options on named register clock pins of the delivered
netlist, and needs no other file. It is written with all three corners
loaded, so that the register chosen is near the mean at every corner.

``scripts/check_handoff.py build/handoff/A0`` checks the set before the
checksums are written. It fails when a file is missing or empty, the GDS has
no GDSII header, the LEF's pins and the netlist's ports differ, a pin of the
top lies on a short edge, a Liberty view lacks a port or its library name,
the worst clock-to-output or the clock insertion does not fall from SS to TT
to FF, the SPEF names another design, or an SDC sources another file, misses
a clock or its period, or names a reference pin that the netlist does not
have. With an FF view written in a session with SS also loaded, it reported
a clock-to-output of 594.4 ps at FF against 594.9 ps at SS and failed.

A0 is not yet signed off, so no A0 set has been delivered. The set built so
far is a trial on run 28's top (commit 9b04149) with run 26's partition
(commit 0d3ebb3), which that top reads, by the command below at commit
f7a13fb, on two threads:

.. code-block:: text

   make handoff THREADS=2 REV=A0-r28 \
     TOP_DB=/var/cache/bicm-build-r28/flow/bicm_top/6_final.odb \
     TOP_GDS=/var/cache/bicm-build-r28/flow/bicm_top/6_final.gds \
     PART_DB=/var/cache/bicm-build-p26/flow/ldpc_part/6_final.odb \
     PART_GDS=/var/cache/bicm-build-p26/flow/ldpc_part/6_final.gds

.. list-table::
   :header-rows: 1

   * - File
     - ``bicm_top``
     - ``ldpc_part``
   * - GDS
     - 482.8 MB
     - 128.7 MB
   * - LEF
     - 65.8 kB
     - 106.5 kB
   * - netlist
     - 16.2 MB
     - 10.3 MB
   * - SPEF, each corner
     - 247.3 MB
     - 123.3 MB
   * - Liberty, SS, TT, FF
     - 309.3, 307.8, 307.4 kB
     - 513.6, 513.0, 512.5 kB
   * - SDC, func and shift
     - 168.5, 168.4 kB
     - 292.9, 293.9 kB
   * - session for LEF, netlist and SPEF
     - 79 s
     - 39 s
   * - sessions for the Liberty views
     - 56, 52, 57 s
     - 36, 34, 36 s
   * - sessions for the SDC
     - 104, 118 s
     - 68, 58 s

The whole target took about 12 minutes, and no session went over 2.6 GB. The
partition's LEF and netlist equal the flow's ``6_final`` files of run 26, and
its SPEF equals the flow's apart from the date. Its Liberty views differ from
the flow's ``6_final_<corner>.lib`` only in the area (25,850.6 against
25,847.8 um²) and in the VDD and VSS pins, which the flow's views carry as
inputs and the netlist-based views leave out. The check passed on the set,
and again with the check of commit ee9850c.

The trial set times the top as run 28 left it. Sign-off's timing checks on
that top read -335.6 ps setup at SS in functional mode, -64.1 ps hold at SS
and -74.4 ps at FF, and -757.2 ps shift hold at SS, and 505 pins over the
320 ps transition limit (runs/28-top-grt-repair.rst). The views carry those
misses as they are.

``scripts/handoff_replay.tcl`` times the top from the delivered files alone,
the top's netlist and SPEF, the partition's LEF and Liberty views and the
delivered SDC, at SS and FF. On the trial set (commit 78aa140, with
``HANDOFF=build/handoff/A0-r28 MODE=func`` and then ``MODE=shift``,
``LIB_DIR`` naming the unpacked kit libraries) it gave the figures of the
flow and of sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func
     - -335.55 ps (``u_tables/_12114_/ENA``), -661.5 ns in all
     - -74.45 ps (``u_input/u_column/fill_match[4]``)
   * - shift
     - +729.05 ps
     - -757.22 ps (``u_bridge_clk/u_req_sync/stage1``)

Clocks
------

``clk`` and ``pclk`` are asynchronous, and the block needs no phase relation
between them. The period of ``pclk`` must not exceed 13 ``clk`` cycles
(11.6 ns), because the bridge's refusal window after a core reset is derived
from that ratio (the APB clock of 10 ns leaves 1.75 cycles of margin).

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Pin
   * - ``clk``
     - 888.889 ps (1.125 GHz), from the chip's core clock
     - 10 ns
     - south edge, at x = 701.9 um
   * - ``pclk``
     - 10 ns, from the APB subsystem
     - 10 ns, from the same tester source as ``clk``
     - south edge, within 2 um of the centre

The block was closed with a setup uncertainty of 27 ps and a hold
uncertainty of 8 ps on both clocks, with each clock pin driven by a
``BUFx4_ASAP7_75t_R``. The chip's jitter and its skew at the block's clock
pins must stay within those figures. The clock insertion inside the block,
from the clock pin to its registers, is in the Liberty views:

.. list-table::
   :header-rows: 1

   * - Clock, trial set (run 28)
     - SS
     - TT
     - FF
   * - ``clk``, least to greatest (rise)
     - 364.7 to 960.4 ps
     - 283.1 to 755.9 ps
     - 236.0 to 640.8 ps
   * - ``pclk``, least to greatest (rise)
     - 113.5 to 131.7 ps
     - 84.9 to 97.2 ps
     - 68.0 to 78.6 ps
   * - ``clk`` pin capacitance
     - 32.1 fF
     - 33.3 fF
     - 35.3 fF

The ``clk`` figures are far over the 550 ps of the clock plan and will move
with the top's clock tree (``top_clock_tree`` on the pending list). The chip
must time the block with the views of the delivered revision.

Port budgets
------------

Port delays count from the mean clock arrival at the block's own registers,
which the delivered SDC names as a reference pin. Timed with the Liberty
views, which hold the block's insertion, the chip's side of each path gets
the budget below. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R``, every output drives 5 fF, and no pin may see a
transition over 320 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - stream inputs (``in_valid``, ``in_llr``, ``in_first``, ``in_chan``,
       ``in_size``, ``in_rate``, ``in_mod``, ``out_ready``)
     - ``clk``
     - input delay at most 400 ps, hold at 0
     - as in functional mode
   * - stream outputs (``in_ready``, ``out_valid``, ``out_data``,
       ``out_first``, ``out_last``, ``out_chan``, ``out_err``)
     - ``clk``
     - output delay 355 ps, hold at 0
     - as in functional mode
   * - APB inputs and outputs (``apb_*``)
     - ``pclk``
     - 5 ns each way, hold at 0
     - as in functional mode
   * - ``apb_irq``
     - ``clk``
     - at most 5 ns plus one ``clk`` period, sampled by the host without a
       clock relation
     - 5 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 113
     - ``clk``
     - 400 ps in, 355 ps out (no data)
     - 5 ns
   * - ``scan_in[114]``, ``scan_out[114]``
     - ``pclk``
     - 5 ns (no data)
     - 5 ns
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 5 ns
   * - ``test_mode``
     - 
     - held at 0
     - held at 1

Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge. Both may be
asserted at any time, without a clock, and must be held for at least four
cycles of their own clock. They are released through two-stage
synchronizers inside the block, so the chip needs no reset sequencing
between the two domains. The release of ``rst_n`` is timed from ``clk``
with the stream's 400 ps, and that of ``presetn`` from ``pclk`` with the
APB's 5 ns. Each also reaches a synchronizer of the other clock, bounded by
one ``pclk`` period for ``rst_n`` and by 5 ns plus one ``clk`` period for
``presetn``.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V typical. Its
supply pins are the top grid's M9 straps, 66 for each rail, vertical,
1.6 um wide on a pitch of 21.6 um and running from y = 2.151 um to
y = 299.979 um. The chip must feed every strap. The top's grid carries M7,
M8 and M9 over the whole die and joins each partition from M7 to the
partition's M6 straps (implementation chapter, power grid). The chip's bumps
of each rail on a 50 um pitch, each fed on the M9 straps under its 16 um pad,
are what the grid was planned for.

The static drop is shared as 2.0% of the supply for the top's grid and 1.0%
inside each partition, 3% in all. Sign-off takes every M9 strap of the top as
fed along its whole length, so the drop from the bumps to the straps belongs
to the chip. Run 27's sign-off read 480.6 mW for the block, of which 75.9 mW
in each partition, and a drop of 2.48% on VDD and 2.41% on VSS in the top's
grid (over its 2%) and 0.37% in the partition. With the M7 straps at 5.4 um,
as ``flow/pdn.tcl`` builds them from commit f67446e, the same routed top read
1.77% and 1.83%. Run 28's top, the trial set above, was built before that
commit and has its M7 straps at 10.8 um.

Pins
----

Every signal pin of the top is on M5, on the north or south edge, and none
is on the short edges. The trial set has 60 on the north edge and 330 on the
south edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and place
   * - ``in_*``, ``in_ready`` among them
     - north, above the channel between ``u_part2`` and ``u_part3``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south, within 2 um of the centre
   * - ``out_*``, ``out_ready`` among them
     - south, 5 to 40 um west of the centre
   * - ``apb_*``
     - south, 5 to 60 um east of the centre
   * - ``scan_in``, ``scan_out`` bits ``16p`` to ``16p+15``
     - south, under the schedule memories of ``u_part<p>``
   * - ``scan_en``, ``test_mode``, scan bits 96 to 114
     - south, 65 to 85 um east of the centre

Firmware
--------

Before the first frame, firmware writes the schedule words of every code slot
it uses through the schedule window (``SCHED_ADDR``, ``SCHED_DATA_LO``,
``SCHED_DATA_HI``), the ``SLOT`` and ``ILV`` registers, the descriptor map, the
iteration limits, and then sets ``CTRL.ENABLE``. The schedule compiler
(``tools/sched_compile.py``) turns a code table into the schedule words and
slot values, and its capacity plan places every DVB-T2 and T2-Lite code in the
six partitions at once, so that no code has to be reloaded at run time. A slot
may be rewritten only while its ``BUSY`` bit is 0.

Test
----

In scan shift ``test_mode`` is 1, ``scan_en`` is 1 and both clocks run at
10 ns. Each partition's 16 chains and the top's 19 (18 in ``clk``, one in
``pclk``) run between ``scan_in`` and ``scan_out`` pins below their logic. Chains hold at most 1,000 flops.
