# Balbriggan-BICM

Balbriggan-BICM is the shared DVB-T2/T2-Lite BICM decoder of an eight-channel
terrestrial demodulator. It takes demapped 6-bit LLRs on a valid/ready link,
undoes the cell-word demultiplexer and the column-twist bit interleaver,
decodes the LDPC code with a layered offset min-sum decoder of 90 lanes in six
hardened partitions (`ldpc_part`), corrects the BCH code, and sends the
baseband frames as bytes. It is built in ASAP7 at 1.125 GHz (888.889 ps) at
the slow corner. The specification is in `doc/`, starting at
`doc/specification.rst`; the ports and registers are in `doc/interface.rst`.

![routed ldpc_part](runs/images/ldpc_part_route_small.png)

The partition routed in run 14: ten 256x128 SRAMs along the north edge in
mirrored pairs around their pin channels, the schedule SRAMs in the
south-west corner, the hard-decision SRAM in the south-east corner, and the
lanes between them. The route still has violations, most of them in the
middle of the lane band where the cells are densest. The picture is
`runs/images/14-part-route.png` reduced with ImageMagick
(`convert -resize 480x -colors 64`).

## Status

The design is **not signed off**. RTL freeze is declared at commit d96dc90
(see below). The partition has been taken through every stage of the flow to
GDS with its router's violations left in, and through a full `signoff run`
(FAIL); the top has been placed and given a clock tree, and its global route
was stopped with overflow left. Timing is not closed at either level. Open items are listed in
`signoff/pending`, and the run records are in `runs/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| frame cycles, rate 2/3, 64800 bits, 25 iterations | 110,000 | 80,853 | af39884, `signoff --only lock,design,bench,goals` (build/signoff/bench-top) |
| frame interval, back-to-back frames | 110,000 | 72,152 | af39884, same run |
| load of a 64800-bit frame, 16/64/256-QAM | 16,000 cycles | 8,689 / 15,820 / 8,702 | af39884, same run |
| load of a 64800-bit QPSK frame | 16,000 cycles | 36,366 (miss, DR11) | df279ac, input unit bench |
| frame cycles against the model's figure | model 74,560 | 80,853 (miss) | 975fe7d, bench `workload` |
| `ldpc_part` setup at SS, placed (ideal clock) | 0 ps | +4.6 ps | c32ccff, run 14 |
| `ldpc_part` setup at SS, global route | 0 ps | -200.9 ps (miss) | c32ccff, run 14 |
| `bicm_top` setup at SS, placed (ideal clock) | goal -45 ps | -114.7 ps (miss) with the views of the routed-globally partition | af39884, run 15 |
| `ldpc_part` clock insertion, skew at SS | 550 ps, 30 ps | 388.6 ps, 91.2 ps (skew miss) | c32ccff, run 14 |
| `bicm_top` clock insertion, skew at SS | 550 ps, 30 ps | 1,113.7 ps, 290.7 ps (misses) | af39884, run 15 |
| `ldpc_part` detailed route | no violation | 24,586 after iteration 0 (miss) | c32ccff, run 14 |
| `ldpc_part` cells after synthesis | 69,000 (46,000 planned) | 45,668 | 6990376, partition synthesis |
| `bicm_top` logic cells after synthesis | 54,000 (36,000 planned) | 51,867 | bde07aa, top synthesis |
| partition utilization | 53% | 55.4% placed, 58.3% routed (miss, floorplan check) | c32ccff, run 14 |
| SLVT share | 32% | 8.7% (partition, global route) | c32ccff, run 14 |
| spare cells per level, distance | 2%, 40 um | 2.84%, worst cell 25.3 um from a group (routed partition) | c32ccff, run 14, `scripts/check_spares.py` |
| scan chains | 1,000 flops | 799 to 800 (routed partition, 16 chains, all 16 shift in `tests/scan`); top 16 `clk` chains and one `pclk` chain planned | c32ccff, run 14 |
| B0 change sites, setup slack at SS | 100 ps | 244.9 ps (routed partition); 414.3 ps at the top's limit event (placed), status strobe not timed (miss) | c32ccff run 14 and af39884 run 15, `flow/eco_slack.tcl` |
| line and branch coverage | 90% | 99.2% and 98.5% | af39884, `signoff --only coverage,mutants` (build/signoff/mut-top) |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | af39884, same run |
| mutants, partition | 26 of 30, 14 of 20 | 25 of 30 (miss), 17 of 20 | 975fe7d, `signoff --only mutants` |
| `ldpc_part` full `signoff run` | SIGNOFF PASS | FAIL: 17 checks pass; gatesim, rtl, structure, routing, drc, lvs, slack, clocks, electrical and record fail, mutants open | c32ccff flow on RTL d96dc90, run 14 (build/signoff/ldpc_part) |
| `ldpc_part` setup, hold with extracted parasitics | 0 ps | -217.9 ps at SS, -30.5 ps hold in shift (misses) | run 14, `signoff` slack |
| `ldpc_part` power, static IR drop | 1% a rail | 77.2 mW; 0.24% VDD, 0.32% VSS | run 14, `signoff` power and ir |
| `bicm_top` routing, GDS, full `signoff run` | | not reached: global route stopped with overflow left | af39884, run 15 |
| flat timing, IR sum of both levels | 3% a rail | not run: the top is not routed | |

## RTL freeze

The RTL is frozen at commit d96dc90: `rtl/` has not changed since, and the
routed partition and the top of runs 14 and 15 are built from it. From here on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit message. The runs have already given two such reasons for the
next netlist: the partition's SRAM input paths (run 14, -200.9 ps at global
route) and the top's shifter select path (run 15, -114.7 ps at placement).
At freeze the bench passes, coverage is over 90%, the top's mutant score
meets its bars and the partition's misses its bar by one (listed in
`signoff/pending`), and every review item from DR1 to DR18 has its test or
run in `doc/design_review.rst`, with DR11 (QPSK load) and DR16 (the routed
trial of the B0 changes) listed as misses. The full sign-off of the routed
partition found two more questions for the RTL that are still open: a
divergence of the partitions in a gate-level run from a random start, and the
register pairing of the `rtl` check.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy, ImageMagick, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the model checks, the four-state check, `signoff run --only
lock,design,bench,goals,coverage,mutants` on the top and `--only
lock,design,bench,mutants` on the partition, the flow through global
placement of `ldpc_part` with the floorplan check, and `signoff run --early`
on both levels. It took 45 minutes on 15 cores at the last landing.

Other commands:

| Command | Result |
|---|---|
| `make synth LEVEL=ldpc_part` | synthesized netlist and cell count in `build/flow/ldpc_part/` |
| `make place LEVEL=ldpc_part` | placed partition |
| `make place LEVEL=bicm_top` | placed top, with the partition's views |
| `make check LEVEL=ldpc_part` | floorplan check of the placed level |
| `make cts`, `grt`, `route`, `final`, `gds` (with `LEVEL`) | back-end stages, each from the last one's checkpoint |
| `make views LEVEL=ldpc_part` | routed partition views for the top, one corner per session |
| `make place LEVEL=bicm_top PART_VIEW=6_abstract` | the top with views of the globally routed partition, before the partition is routed |
| `DRT_END_ITER=N make route` | detailed route stopped after iteration N (default 64) |
| `make signoff` | both levels to GDS, then `scripts/signoff.sh`: `signoff run` on each level and the project's own checks |
| `python3 -m model cycles` | the model's load and frame cycle table |
| `python3 tools/gen_cases.py` | the test cases in `tests/cases/`, regenerated |
| `bash tb/unit/part/run.sh` | six-partition unit bench against the model |

`build/` holds every result and is not committed.
