Integration notes
=================

Balbriggan-BICM is delivered as a hard macro for the strip between the
demodulator array (north) and the transport subsystem (south). This chapter
lists what chip integration needs beyond the port and register tables of the
interface chapter.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Notes
   * - GDS
     - ``make gds``
     - A0 and B0, with the fakeram macros as black boxes
   * - LEF abstract
     - ``make views``
     - pins on the north and south edges only, obstructions up to M7
   * - Liberty
     - ``make views``
     - one file per corner (SS, TT, FF), each written in a session of its own
   * - netlist, SPEF, SDC
     - ``make views``
     - the final netlist, parasitics per corner, and the SDC of each mode

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous, and the block needs no phase relation
between them. The period of ``pclk`` must not exceed 13 ``clk`` cycles
(11.6 ns), because the bridge's refusal window after a core reset is derived
from that ratio (the APB clock of 10 ns leaves 1.75 cycles of margin). Both
resets may be asserted at any time, without a clock, and must be
held for at least four cycles of their own clock. They are released through
synchronizers inside the block, so the chip needs no reset sequencing between
the two domains.

Power
-----

The block has one supply and one ground, joined to the chip's bumps on M9
straps over the whole block. Bumps of each rail on a 50 um pitch, each fed
under its 16 um pad, are assumed by the static drop budget of 2.0% at the top
level and 1.0% inside each partition.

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
10 ns. Each partition's 16 chains and the top's 16 run between ``scan_in`` and
``scan_out`` pins below their logic. Chains hold at most 1,000 flops.
