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

The partition routed in run 54: ten 256x128 SRAMs along the north edge in
mirrored pairs around their pin channels, the schedule SRAMs in the
south-west corner, the hard-decision SRAM in the south-east corner, and the
lanes between them. The picture is the flow's `6_final.png` reduced with
ImageMagick (`convert -resize 480x -colors 64`); the larger one is
`runs/images/54-part-route.png`, and run 50's is
`runs/images/50-part-route.png`.

## Status

The design is **not signed off**. The RTL now holds the repairs of issue
24: a delta queue of four W2 edges, so that the 16200-bit codes of rates
4/5 and 5/6 (three W2 entries in a block row) decode (20b1143); a schedule
write that, once reported done, lands in the memory whatever core reset
follows (7945161); and `FRAME_OUT`, `BCH_FAIL` and their counters taken from
the last byte's transfer at the pins (e6409ef). Every code of EN 302 755 is
typed into the model, and the bench decodes a frame of each. The bench,
coverage and mutant figures below are those of that RTL, and so is the
partition's layout of run 54 and the top's layout of run 57.

The partition with this RTL and the plan's cap on its core height (837
rows, 225.558 by 230.310 um, 51,948 um2) was built from the floorplan to
its views in run 54, from 62a17fa's files. Its full sign-off gives
**SIGNOFF PASS** (28 checks): setup +3.2 ps at SS, hold +3.6 ps at FF,
76.2 mW, IR drop 0.24%, with the bench, coverage and mutant checks passing
(`runs/54-partition-die-cap.rst`,
verdict lines `runs/excerpts/54-partition-signoff.txt`). Run 50, on 840
rows, had failed only the die area goal (52,131 um2).

The top is open. Run 57 (0152b31's files, on run 54's final partition
views, `runs/57-top-relay-gates.rst`) is the first top routed with this
RTL: detailed route with no violation after seven iterations, and -40.5 ps
of setup (TNS -1.12 ns) and -20.1 ps of hold extracted in the flow's
report, against -107.0 ps and -49.7 ps for run 49, the last routed top.
Two changes got it there. The top's clock nets keep to M6 and M7
(935fa9c), since the global-route stage's fresh route had moved trunk hops
to M4 and left the spine's west half 74.8 ps later than its east half
(`runs/55-top-spine-halves.rst`). And each of the relay's six copies has an
OR gate of its own from the floorplan on (3653b7e): synthesis leaves one
gate per bit for all six, and in run 56 a leg of about 850 um ran through
it to a copy 124 um from its half (`runs/56-top-final-views.rst`). Global
route's setup repair ends at -22.7 ps with 29 failing endpoints (run 56,
without the gates: -156.0 ps and 944). Run 58 pads the spine in two steps
(6a72a0d) and narrows it from 64.6 to 28.7 ps after the retune, with hold
at -9.9 ps at global route, but ends that stage at -71.3 ps on the relay's
legs from one west-half bit; it is not routed
(`runs/58-top-spine-share.rst`). The full sign-off of run 57
(`signoff run signoff/bicm_top.toml -j 12 --record`, verdict lines in
`runs/excerpts/57-top-signoff.txt`) had, when this was written, passed
lock, design, size, bench (16 runs), structure, equiv, coverage, gatesim,
rtl, grid, mutants, lvs, macros, placement, parasitics and corners; slack
is open (setup -40.5 ps at SS in func, 101 of 37,233 endpoints, 1.10 ns in
all; hold -15.2 ps at SS from `scan_in[16]` into `u_part1`; shift mode
setup -401.7 ps and hold -66.6 ps on `scan_en`), electrical is open (24 pins
over 320 ps at SS, run 35: 263), drc failed only on its pending row, since
the sampled windows (875 of 4,371) now pass, and that row is taken out;
crossings failed on a stale entry for `prdata`, which is taken out and
passes in a run of its own (`--only crossings`). Its clocks, routing, power,
ir, levels and goals checks were still running, so the top has no verdict
yet. The ECO stage (`runs/53-top-eco-trial.rst`) is not yet in the top's
flow. The top has not been signed off.

B0's partition change (the stop rule) was made again on run 54's
partition. It routed clean in two rounds with 6 spare cells, and its 13
layers below M1 equal A0's. Its full sign-off gives **SIGNOFF PASS**
(`ldpc_part-b0`, 29 checks, setup +3.21 ps and hold +3.60 ps; verdict lines
`runs/excerpts/54-b0-signoff.txt`). The change sites keep 91.9 ps of setup
at SS against the 100 ps reserve, a miss of the project's own check.
B0's earlier sign-off was run 43 on run 39's partition (**SIGNOFF PASS**;
`runs/43-b0-partition.rst`). `make signoff` builds and signs off
B0 at both levels after A0, and CI runs the B0 bench on the patched
sources. Open items are listed in `signoff/pending`, and the run records
are in `runs/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| frame cycles, rate 2/3, 64800 bits, 25 iterations | 110,000 | 82,533 with four W2 edges in the delta queue (82,933 with two) | 5cee4b2, CI run of `.ci/run` on a clean checkout (`signoff run signoff/bicm_top.toml --only lock,design,bench,coverage,mutants`); 10612e1 before |
| frame interval, back-to-back frames | 110,000 | 73,832 (74,232 with two W2 edges) | 5cee4b2, same run |
| load of a 64800-bit frame, 16/64/256-QAM | 16,000 cycles | 8,689 / 15,820 / 8,702 | 5cee4b2, same run |
| frame cycles, rate 2/3, 64800 bits, 25 iterations, QPSK | 110,000 | 100,754 (101,154 with two W2 edges) | 5cee4b2, bench `qpsk`, same run |
| load of a 64800-bit QPSK frame | 16,000 cycles | 26,923 at rate 2/3 (miss, DR11); 36,366 at rate 1/2 | f78098c, bench `qpsk`; df279ac, input unit bench |
| frame cycles and interval against the cycle model | within 1% | 82,533 against 82,495, 73,832 against 73,832, QPSK 100,754 against 100,523 | 5cee4b2, benches `workload` and `qpsk`, same run |
| `ldpc_part` setup at SS, placed (ideal clock) | goal -45 ps | +9.9 ps | 0d3ebb3, run 26 (run 23 the same) |
| `ldpc_part` setup at SS, clock tree / global route | 0 ps | run 47 (RTL of issue 24): -22.4 ps after the tree, -8.2 ps (TNS -20.6 ps) and hold +10.0 ps at global route; run 29 (`srst_n` registered): -15.4 ps / -21.8 ps, TNS -835.4 ps (miss); run 28: -41.9 / -33.4 ps; with HB1 and HB2 hold cells moved onto their loads, on run 29's placement: -1.5 ps at global route (TNS -2.6 ps), hold +6.5 ps | b0ac435 files, run 47 (`runs/47-partition-issue-24.rst`); b86eb05, run 29; b98cd26 at global route on run 29's placement (record `runs/29-top-channel-leaf-split.rst`) |
| `bicm_top` setup at SS, placed (ideal clock) | goal -45 ps | +12.8 ps, hold +0.2 ps (run 27: +11.7 ps; run 25: +10.3 ps) | 9b04149, run 28 |
| `bicm_top` setup at SS after global route / extracted | 0 ps | run 57 (a relay gate for each copy, on run 54's final views): global route's setup repair from -138.9 ps (1,169 endpoints) to -22.7 ps (29), the stage -32.7 ps and hold -17.9 ps; routed with 0 violations, -40.5 ps (TNS -1.12 ns) and hold -20.1 ps extracted (flow report), sign-off slack: setup -40.5 ps at SS in func (101 endpoints), hold -15.2 ps at SS (port path), shift setup -401.7 ps and hold -66.6 ps on `scan_en` (open); run 58 (spine padded in two steps): spine 28.7 ps after the retune (run 57: 64.6 ps), -71.3 ps and hold -9.9 ps at the end of global route, not routed; run 56 (shared relay gates): -156.0 ps after the setup repair (944 endpoints); run 55 (clock nets on M6 and M7, by hand on run 52's tree, global route before the slew repair): 855 failing endpoints (run 52: 2,006; run 49: 965), worst -193.4 ps at the relay's copies before their legs are buffered, spine halves 7.8 ps apart at SS (run 52: 74.8 ps); the global step's setup repair then from -169.6 ps (838 endpoints) to -89.6 ps (35 endpoints, worst the relay copies; run 52: -103.2 ps and 1,536); run 52 (relay halves, copies and control capture registers as register arrays): -54.6 ps after the tree, global route's setup repair from -179.3 ps (2,267 endpoints) to -103.2 ps (1,536; worst `u_bch/u_chien/root[1]`), stopped in its hold repair; run 51 (halves only): -119.1 ps (609 endpoints) after that repair, worst the relay copies; run 49 (partition chains of equal length, on run 47's globally routed views, RTL of issue 24): -55.2 ps (TNS -1.3 ns) and hold -12.1 ps at the end of global route, routed with 0 violations, -107.0 ps (TNS -3.6 ns) and -49.7 ps hold extracted (flow report; worst `u_part5/sch_out_entry` into `u_relay/first_entry`), not signed off; run 45 (clock balanced again on global route's estimates, 2-opt scan order, 19 chains, on run 44's globally routed partition views): -81.8 ps (TNS -1.0 ns) and hold -36.7 ps at the end of global route, 3,849 delay cells; run 41 (leg banks halfway along the legs, register copies, on run 39's globally routed partition views): -243.8 ps (TNS -88.7 ns) and hold -31.0 ps at the end of global route, no leg among the 50 worst endpoints; run 42 (with the BCH merge) +9.7 ps placed, global route not finished; run 38 (clock-gate copies ahead of the spine, gates kept from repair, wire estimates fitted to the top's extraction): -378.2 ps and hold -0.2 ps at the end of global route, routed with 0 violations, -432.8 ps setup (TNS -185.7 ns) and -9.6 ps hold extracted (flow report), not signed off; run 35: -235.0 ps at global route on the kit's estimates, -469.4 ps and -74.8 ps extracted | 0152b31 files, run 57, THREADS=7 and 8 (`runs/57-top-relay-gates.rst`, sign-off lines `runs/excerpts/57-top-signoff.txt`); 6a72a0d, run 58, THREADS=8 (`runs/58-top-spine-share.rst`); 23077c9, run 56 (`runs/56-top-final-views.rst`); 935fa9c flow, run 55, THREADS=3 (`runs/55-top-spine-halves.rst`); 8b55e83, run 52, THREADS=7 (`runs/52-top-relay-legs.rst`); 44712a5, run 51 (`runs/51-top-relay-halves.rst`); f73e816, run 49, THREADS=6 (`runs/49-top-equal-chains.rst`); 34d908a, run 45, THREADS=6 (`runs/45-top-clock-retune.rst`); 2ab9c8e flow and RTL, runs 41 and 42 (`runs/41-top-leg-banks.rst`); 6b6438d flow (branch r38), run 38 on run 31's partition views; 18dbb94, run 35 |
| `ldpc_part` clock insertion, skew at SS | 550 ps, 30 ps | 382.8 ps, 64.9 ps routed (skew miss) | a1187a2, run 23 |
| `bicm_top` clock after the tree, SS (registers) | 550 ps, 30 ps | run 34 (spine): 761.2 to 1,000.1 ps, mean 797.4 ps, 1% to 99% 778.0 to 826.4 ps (48.4 ps), FF 1% to 99% 492.1 to 520.6 ps (28.5 ps); 82 registers above 835 ps (one gate's five-stage tree, the channel's spare flops); insertion miss, spread near the target; run 29 (stock tree, leaf split, retap): 1% to 99% 83.2 ps at SS, 59.6 ps at FF | 9c1f31a, run 34; b98cd26 flow, run 29 |
| `bicm_top` clock insertion, skew at SS | 550 ps, 30 ps | run 35 routed (spine): 802.0 to 1,109.5 ps, mean 885.0 ps, 1% to 99% 812.7 to 926.7 ps (114.0 ps), FF 1% to 99% 75.9 ps; sign-off: port-register skew passes, 23 of 15,500 clock pins over 60 ps at TT (203.8 ps); run 28 routed: 1,017.1 ps, 256.6 ps (1% to 99% 194.0 ps), port skew 159.4 ps (misses) | 18dbb94 flow, run 35, `signoff --only slack,clocks,electrical` (build/signoff/r35-part); 9b04149, run 28 |
| SRAM clock lead at FF (DR9) | 45 ps | -14.6 to +63.6 ps after the tree (miss for 11 of 13); hold met at every SRAM input | a1187a2, run 23 |
| hold cells after the tree | | 216 (run 17: 2,620, run 14: 6,428) | a1187a2, run 23 |
| `ldpc_part` detailed route | no violation | run 54 (837 rows): route 22,519, 2,753, 1,608, 42, 4, 0 violations (5,587 s at 12 threads, 32.8 GB), ECO route 22,301, 2,640, 1,589, 20, 3, 3, 0 (6,016 s with the repair, 32.7 GB), sign-off routing and drc pass; run 50 ECO route (RTL of issue 24): 22,441, 2,733, 1,802, 32, 9, 1, 1, 0 violations (9,207 s with the repair, 31.0 GB), sign-off routing and drc pass; run 44 ECO route: 21,745, 2,448, 1,650, 30, 7, 7, 5, 0 violations (7,252 s, 31.2 GB), sign-off routing and drc pass; run 37 ECO route from guides: 20,579, 2,449, 1,493, 36, 0 violations (77 min, 29.9 GB); sign-off routing and drc pass; run 32's held route left 26 corner spacing markers | 62a17fa files, run 54 (`runs/54-partition-die-cap.rst`); 8fae617, run 50 (`runs/50-partition-eco-final.rst`); bc94645, run 44; 89ebf3f, run 37 |
| `ldpc_part` cells after synthesis | 69,000 (46,000 planned) | 49,302 (sign-off's count, run 44); run 23: 44,651 logic cells, 48,672 in all | bc94645, run 44 sign-off; a1187a2, run 23, `signoff` size |
| `bicm_top` cells after synthesis | 54,000 (36,000 planned) | 52,623 cells, buffers and ties aside (56,904 in all), with the leg banks and copies; 54,118 before the inverted leg banks (miss); partitions left out | 2ab9c8e, run 42, `signoff --only size` |
| partition utilization | 53% | 53.2% routed; `scripts/check_floorplan.py` PASS on both routed levels (top 76.8%) | run 26 database, run 27 own checks (`scripts/signoff.sh --own`) |
| SLVT share | 32% | partition 4.2%, top 6.2% (routed) | run 27 own checks |
| spare cells per level | 2%, 40 um | partition 2.25% of 57,756 cells, worst cell 31.0 um from a spare; top 3.62% of 75,338, worst 29.5 um; `scripts/check_spares.py` PASS | run 27 own checks |
| scan chains | 1,000 flops | partition 16 chains of 862 to 863; top 16 `clk` chains of up to 950 and one `pclk` chain of 122; all 16 partition chains and all 113 chains of the routed top with six routed partitions shift in `tests/scan/run.py`; runs 41 and 42 placed 16 `clk` chains of up to 1,071 (miss, DR22); with 19 scan port pairs (f5389c8) run 45's placed top stitches 18 `clk` chains of up to 952 flops and the `pclk` chain of 122 (`scripts/check_floorplan.py` scan line; its thread setting check fails, since run 45 ran at 6 threads) | run 27 own checks; runs 41 and 42; run 45 (r44 branch, 2d0c44a), 5_place |
| B0 change sites, setup slack at SS | 100 ps | run 54's partition, routed B0: worst 91.9 ps at `u_frame_ctl/_003_` into `u_load`'s clock gate (miss; 122.4 ps in A0), worst hold 24.3 ps at FF (`make b0-slack`); run 50's partition, routed B0: worst 83.2 ps at `u_frame_ctl/_003_` into the `ctl_busy` port (miss), stop term nets 122.6 to 165.8 ps, worst hold 24.0 ps at FF (`make b0-slack`); top limit event 227.7 ps, status strobe (4 nets) 171.8 ps; partition stop term 175.9 ps (routed, flow SPEF). B0 routed on run 28: partition stop term 149.3 ps; top status flop -99.5 ps setup and -13.1 ps hold, read entry -350.3 ps, with A0's status strobes at -61.8 ps (miss, DR16) | 62a17fa, run 54 (`make b0-slack` on its B0); c2c39ee, run 50 (`make b0-slack` on its B0); run 27 own checks, `flow/eco_slack.tcl`; `make b0`, `b0-slack` at 52c0298 on run 28 (`runs/28-b0-change-trial.rst`) |
| B0 partition on A0's final database: full `signoff run`, spares, base layers | SIGNOFF PASS; 30 spare gates; layers below M1 equal | run 54's partition (die cap): **SIGNOFF PASS** `ldpc_part-b0`, 29 checks, setup +3.21 ps, hold +3.60 ps; 6 spare cells, 13 nets; routed in two rounds; 13 base layers equal; run 50's partition (RTL of issue 24): **SIGNOFF FAIL** `ldpc_part-b0` on `goals` alone (die 52,131 um2 against 52,000, as A0), 28 checks pass, setup +3.1 ps, hold +2.3 ps; 6 spare cells, 13 nets; routed in three rounds after 67f8bc3; 13 base layers equal; run 43 on run 39's final partition (RTL before the leg registers): **SIGNOFF PASS** `ldpc_part-b0`, 29 checks, setup +3.9 ps, hold +1.2 ps; 6 spare cells, 13 nets, no instance added, removed or moved (`eco/b0/check_instances.py`); route in two rounds, 0 corner markers; stop term 175.0 ps in A0 and 148.7 ps in B0 at SS, early-stop enable 162.5 and 87.4 ps; 13 base layers equal (`make base-layers`) | 62a17fa, run 54, `make b0-final b0-views`, `signoff run signoff/ldpc_part-b0.toml -j 6 --record`, `make b0-count`, `make base-layers` (`runs/54-partition-die-cap.rst`); 67f8bc3 scripts, c2c39ee, run 50, `make b0-final b0-views`, `signoff run signoff/ldpc_part-b0.toml -j 4 --record`, `make b0-count`, `make base-layers` (`runs/50-partition-eco-final.rst`); 5028bdb scripts, run 43, `make b0-final`, `b0-slack`, `signoff run signoff/ldpc_part-b0.toml -j 3` (`runs/43-b0-partition.rst`) |
| B0 bench on the B0 sources: runs, coverage, mutants | 90%; 26 of 30, 14 of 20 | top: 12 runs pass (with `qpsk`, and `limit_bit` after `check_rows`), figures as A0's; partition: coverage 99.8% and 99.6%; B0 mutants not rerun since cd3fa02 (top 30 of 30 and 18 of 20, partition 27 of 30 and 17 of 20) | 5cee4b2 CI run (`--only lock,design,bench` on `bicm_top-b0`, `--only lock,design,coverage` on `ldpc_part-b0`); cd3fa02 for the mutants |
| line and branch coverage | 90% | top 99.2% and 98.5%; partition 99.8% and 99.6% | 5cee4b2 CI run (top, 2,751 of 2,773 lines, 1,253 of 1,272 branches); c2c39ee, run 50 sign-off (partition, 996 of 998 lines, 470 of 472 branches) |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 with this bench (survivor `part_load.sv:192`, judged equivalent below); 30 of 30, 18 of 20 on 5cee4b2, survivors `frame_sched.sv:317` and `part_load.sv:192`. The first (the load condition of `bch_slot` inverted) now fails `handoff+last_byte`, which holds a frame's third-last byte at the pins while the next frame, of another slot, waits for the BCH decoder, and then reads both slots in `BUSY`. The second (`read_hit[1]` stuck at 0 in `write_hit` of partition 0) is equivalent: the extra write puts the merge stage's word into the row being read, the macro still returns the old word in that cycle, and the read's own merge rewrites the whole row before any other read of it. | 6755492 CI run on a clean checkout (`.ci/run`); 5cee4b2 CI run; each mutant applied by hand to a copy of the RTL (assertions off) and run with the bench of this commit |
| mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 in run 50's sign-off with this bench (survivors `part_post_mem.sv:196`, `part_frame_ctl.sv:71`, `:63`, `part_load.sv:192` and `:121`); 27 of 30, 17 of 20 on 5cee4b2, survivors in `part_edge_gen.sv:130`, `part_post_mem.sv:196`, `part_frame_ctl.sv:63` and `:71`, `part_load.sv:121` and `:192`. `part_edge_gen.sv:130` (`phase[1]` stuck at 0 in `step_iter`, so the second parity edge waits for an entry) makes the decode of the second `workload` frame one cycle longer (`FRAME_INTERVAL` 73,833), which that run now catches by holding the interval to the cycle model exactly. The other five are equivalent. `part_post_mem.sv:196` (`!cmd_own[4]` stuck at 1 in `load_free`) frees macro 4 only in the cycle after `frame_run` falls, and a load write waiting there would have had to be sent while `ctl_busy` was still 1, which the partition's boundary rules forbid. `part_frame_ctl.sv:63` (`decode_run` stuck at 1) changes nothing because RUN ends only with the generator and its FIFO empty and the sequencer idle, and a head edge cannot be left waiting then, since the earlier edges of its sub-layer keep their edge-buffer entries until it has issued. `part_frame_ctl.sv:71` (reset value of `iters` 4 instead of 0) is not seen because `ctl_iters` is defined only with `ctl_done`, which always follows its load in REPLY_WAIT, and the top samples it only then. `part_load.sv:121` (`bank_clash` for any macro of the bank) holds a dispatch only when load writes of the two halves reach a partition in successive cycles, and the top starts a frame's lookup only after the previous frame's last write (at least 39 cycles apart in every run). `part_load.sv:192` (`!read_hit[4]` stuck at 1) is equivalent for the reason given for the top. | c2c39ee, run 50 sign-off; 5cee4b2 CI run; each mutant applied by hand to a copy of the RTL (assertions off, in all six partitions as the sign-off places it) and run with the bench of this commit |
| `ldpc_part` full `signoff run` | SIGNOFF PASS | run 54 (RTL of issue 24, core height capped at the area goal, 837 rows, die 51,948 um2, built by `make` from the floorplan): **SIGNOFF PASS**, 28 checks, setup +3.21 ps, hold +3.60 ps, 76.17 mW, IR 0.24%; its first run failed `goals` only on the stale pending row; run 50 (RTL of issue 24, run 47's route, swaps of 8f77e57): **SIGNOFF FAIL** on `goals` alone, die 52,131 um2 against 52,000 (listed in `signoff/pending`; the plan's cap of 6755492 is not yet built); 27 checks pass, setup +3.14 ps, hold +2.35 ps, 76.44 mW, IR 0.24%, mutants 28 of 30 and 17 of 20, coverage 99.8% and 99.6%; before the hold swap the same run failed slack at FF by 0.46 ps on one scan hop; run 44 (main's RTL with the leg registers' sequencer, built by `make` in an empty build, swap stage of 3d4040a): **SIGNOFF PASS**, 28 checks, setup +5.04 ps, hold +0.24 ps, 76.08 mW, IR 0.24%, die 51,522 um2; N/A: frozen, antenna, rebuilt, levels, faults, record (figures written by `--record`); run 39 (rebuilt by `make` from a clean build of 29cbe53's files, with the GDS fix of 96211b3): **SIGNOFF PASS**, 29 checks, setup +3.9 ps, hold +1.2 ps, 75.9 mW, IR 0.24%, every figure as in run 37; run 37: **SIGNOFF PASS**, 29 checks pass (among them slack, clocks, routing, drc, electrical, ir 0.24%, power 75.9 mW, equiv, gatesim, lvs, mutants, coverage); N/A: frozen, antenna, rebuilt, levels, faults; record written by the run before it (`--record`) | 62a17fa files, run 54, `signoff run signoff/ldpc_part.toml -j 8 --record` (`runs/54-partition-die-cap.rst`, verdict lines `runs/excerpts/54-partition-signoff.txt`); c2c39ee, run 50, `signoff run signoff/ldpc_part.toml -j 8 --record` (`runs/50-partition-eco-final.rst`, verdict lines `runs/excerpts/50-partition-signoff.txt`); 3d4040a, run 44, `signoff run signoff/ldpc_part.toml -j 8 --record` (`runs/44-partition-leg-rebuild.rst`, verdict lines `runs/excerpts/44-partition-signoff.txt`); 96211b3, run 39, `signoff run signoff/ldpc_part.toml -j 8` (`runs/39-partition-clean-make.rst`); cc30682, `signoff run signoff/ldpc_part.toml -j 8` (record `runs/37-partition-open-eco.rst`); run 32 failed routing and drc on 26 corner spacing markers of the held route |
| `ldpc_part` setup, hold with extracted parasitics | 0 ps | run 54 sign-off: setup +3.21 ps at SS, hold +3.60 ps at FF (flow: +3.2 ps and +3.6 ps after 26 SLVT swaps); run 50 sign-off: setup +3.14 ps at SS, hold +2.35 ps at FF (flow: -0.46 ps before the driver above the launching leaf was slowed); run 44 sign-off: setup +5.04 ps at SS, hold +0.24 ps at FF (flow: -0.08 ps before the leaf driver's swap); run 37 sign-off: setup +3.9 ps at SS, hold +1.2 ps at FF, clock pins at most 49.9 ps at TT (flow, extracted); run 31: -22.0 ps setup, 78.8 ps clock pins; run 32: -2.1 ps, 63.14 ps | 62a17fa, run 54; c2c39ee, run 50; 3d4040a, run 44; cc30682, run 37 (ECO routed from guides with every net regular, then 4 SLVT swaps) |
| `ldpc_part` power, static IR drop | 1% a rail | run 54 sign-off: 76.17 mW, IR drop 0.24% (VDD) and 0.23% (VSS); 75.9 mW; 0.37% | 62a17fa, run 54; run 26 database, run 27 sign-off |
| `bicm_top` routing, GDS, full `signoff run` | SIGNOFF PASS | run 57: detailed route 0 violations after 7 iterations, GDS streamed; full run (`-j 12 --record`) unfinished at the stop: 16 checks pass (among them bench, coverage, mutants, equiv, rtl, gatesim, lvs, grid, placement, parasitics, corners), slack and electrical open, drc failed only on its stale pending row (now removed), crossings on a stale entry (now removed; `--only crossings` then passes 10 of 10); clocks, routing, power, ir, levels, goals not yet read. Run 27: detailed route 0 violations after 7 iterations; GDS streamed. Full run: SIGNOFF OPEN, 23 checks pass (among them bench, coverage, mutants 29 of 30 and 18 of 20, rtl, equiv, gatesim, crossings 11 of 11, lvs, routing, grid, parasitics, corners, macros, power 480.6 mW, sdc, constrained, exceptions, placement, goals); open: slack (-542.2 ps setup, -472.8 ps hold at SS; shift hold -745.0 ps and output hold -505.1 ps), clocks (leaf slew 224.6 ps against 60 ps, port skew 62.2 ps against 44.4 ps), electrical (884 pins over 320 ps at SS), ir (2.48% and 2.41% against 2%), drc (2 M4.W.3 markers from the partition's SRAM clock rule) and levels | 0152b31 files, run 57 (`runs/excerpts/57-top-signoff.txt`); 2cfeba0, run 27 databases; sign-off at 5143644, `signoff run signoff/bicm_top.toml -j 10 --record` |
| `bicm_top` static IR drop | 2% a rail | run 27: VDD 2.48%, VSS 2.41% (miss); with M7 straps at 5.4 um rebuilt on run 27's routed top: 1.77% and 1.83% (`signoff --only ir,power`; the unchanged rebuild gives run 27's figures exactly), not yet in a routed run | f67446e, trial on run 27's database |
| flat timing, IR sum of both levels | 0 ps; 3% a rail | flat: setup -1,313.0 ps at SS in func, -1,396.7 ps in shift; hold -95.8 ps at SS in func, -745.0 ps in shift; clk insertion 1,034.4 ps and skew 423.3 ps over both levels (misses); IR sum PASS: VDD 0.367% + 2.479% = 2.845%, VSS 0.340% + 2.405% = 2.746% (the top's own 2.48% and 2.41% over its 2%, miss) | run 27 own checks (flat); `scripts/ir_sum.py` on run 27's two sign-off reports (IR sum) |

## RTL freeze

RTL freeze was declared at commit d96dc90. Since then every RTL change has
named its reason in its commit message:

| Commit | Change | Reason |
|---|---|---|
| 3394e55 | the partition splits the shift into `sh_out_group` and `sh_out_wrap` | run 15, the top's shifter select path at -114.7 ps |
| f87353c | command register in front of the posterior SRAMs, decoding side | run 14, SRAM write data paths at -200.9 ps after global route |
| 4b70ae9 | an empty sequencer head takes no part in the hazard check; assertions wait for the first reset | sign-off gatesim of run 14: one partition out of lockstep from a random start (seed 2), assertions at 0 ns (seed 3) |
| 1573e21 | load command register in front of the posterior SRAMs | run 17, load paths into the SRAM write data at -148.1 ps after the tree |
| 8786630 | one command register copy per posterior macro, loaded only while its half decodes | run 21, `u_post_mem/cmd_own` through a 120-load tree to `u_post4` at -98.5 ps (extracted) |
| 763949f | the hand-off cycle counter counts on `srst_n` in place of a constant 1 | run 27, the constant reached the enable of a clock gate, which then passed no clock edge in timing (CTS-0179, 23 delay buffers ahead of the gate); sign-off hold -472.8 ps at SS into `u_since_handoff/segment[0][0]/SI` |
| c145459 | register-table writes land one cycle after their command, from registered one-hot word selects and registered write data | run 28, the tables' clock-gate enables decoded from `u_bridge_clk/cmd_addr` at -335.5 ps setup at SS after routing |
| b86eb05 | the partition registers `srst_n` at its pin | run 28's partition sign-off, `srst_n` into a schedule-stream clock gate's enable at -32.5 ps at SS |
| 50392f8 | the BCH decoder's last byte index register held once per partition (`select_copy`), each copy driving the select flops at its own partition's pins | routed tops of runs 35 and 38, the single register into the 45 `byte_select` flops at -469 ps |
| dd58a63 | the schedule relay's second register held once per partition (`valid_copy`, `entry_copy`) | routed tops of runs 35 and 38, into `u_part5/sch_in_entry[7]` at -235 ps |
| 01700cb | one copy of the synchronized core reset for each partition pin and top unit (`reset_copy`), one cycle more of reset for all | routed tops of runs 35 and 38, `srst_n` into the top units and partition pins at -156 to -252 ps |
| 14631f5 | the BCH decoder merges the six partition slices in two register stages (`merge_west`, `merge_east`, then `selected_data`), one cycle more in each read pass | the top of bec238c, `u_bch/slice[0][0]` to `u_bch/selected_data[7]` at -26.8 ps placed and -94.7 ps after the clock tree |
| 20b1143 | the partition's delta queue holds four W2 edges, and a delta pass waits for no W2 edge whose own delta pass has yet to issue | a block row with three W2 entries (EN 302 755 annex B, 16200 bits at rates 4/5 and 5/6) hung the decoder (bench run `w2_rows`) |
| 7945161 | no core reset on a schedule write from the register file's report to the memory (`sched_we_q`, the side select registers, `cfg_sched_we_q`, `cfg_pending`) | a core reset after the report cut the write off, which ended without error (bench run `reset_core+reset_sched`) |
| e6409ef | `FRAME_OUT`, `BCH_FAIL` and their counters from the last byte's transfer at the pins | they were set two registers before the pins, while the last byte could still be held (bench run `handoff+last_byte`) |
| 44712a5 | the schedule relay's first register held in a west and an east half (partitions 0 to 2 and 3 to 5), each under the middle partition of its three; the second stage loads the OR of the halves, so the relay keeps its two registers | run 49 extracted, `u_part5/sch_out_entry` over about 690 um into the single `first_entry` at the band's centre at -107.0 ps |

The bench passes on each of them with the figures in the table above.
Coverage and the mutant bars were met on 07f3641 (26 of 30 and 17 of 20 at
the partition). The draw changes with the RTL. On a1187a2 the partition's
full draw caught 25 of 30, and 26 of 30 with the `check_rows` run of dc4ad1e. Every review item from DR1 to DR21 has its test or run in
`doc/design_review.rst`, with DR11 (QPSK load) and DR16 (B0's timing on
run 28's top) listed as misses and the timing of DR19 to DR21 not yet run.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy, ImageMagick, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the model checks, the four-state check, the hand-off check's own test, the spare map and
base-layer comparison on their small cases, the scan checks and the shift simulation on small stitched tops, `signoff run --only
lock,design,bench,coverage,mutants` on the top (goals need the layout, so the whole run judges them) and `--only
lock,design,bench,mutants` on the partition, the B0 benches on the sources
that `make b0-rtl` patches (`--only lock,design,bench` on the top and
`--only lock,design,coverage` on the partition, since the partition's flag
bench runs only under coverage), the flow through global
placement of `ldpc_part` with the floorplan check, and `signoff run --early`
on both levels. A local run of `.ci/run` on a clean checkout of commit 9fd6a0e, with an empty HOME, passed its 11 steps in about 30 minutes beside a partition sign-off and a top global route.
The B0 steps came later. On 2 jobs the B0 top's bench took 62 s and the
partition's coverage 89 s, and CI runs them on 6. The B0 bench has every run
of A0's, with `limit_bit` run after `check_rows` in one run, since sign-off
allows 12.

Other commands:

| Command | Result |
|---|---|
| `make synth LEVEL=ldpc_part` | synthesized netlist and cell count in `build/flow/ldpc_part/` |
| `make place LEVEL=ldpc_part` | placed partition |
| `make place LEVEL=bicm_top` | placed top, with the partition's views |
| `make check LEVEL=ldpc_part` | floorplan check of the placed level |
| `make spare-map LEVEL=ldpc_part [B0_DEF=...]` | spare cell map of the routed level, with the spares that B0 uses, in `build/flow/ldpc_part/spare_map.*` |
| `make base-layers LEVEL=ldpc_part B0_GDS=...` | layers below M1 of the level's GDS against B0's |
| `make cts`, `grt`, `route`, `final`, `gds` (with `LEVEL`) | back-end stages, each from the last one's checkpoint |
| `make views LEVEL=ldpc_part` | routed partition views for the top, one corner per session |
| `make place LEVEL=bicm_top PART_VIEW=6_abstract` | the top with views of the globally routed partition, before the partition is routed |
| `DRT_END_ITER=N make route` | detailed route stopped after iteration N (default 64) |
| `make eco` (with `LEVEL`) | repair of the routed database against its extracted wires (clock leaf slew at TT, slew, setup, hold); the changed nets are routed again among regular nets in a session of their own (`6_4_eco_route<n>.log`, started again on a pin without an access point), then threshold-voltage swaps mend setup and clock leaf slew without a wire change (`6_4_eco_swap.log`); the partition's `final` starts from it, the top's from `route`; `FINAL_FROM=6_3_route` gives the partition's `final` from `route` |
| `make drc-full LEVEL=ldpc_part` | the flow's KLayout DRC deck on the whole of the level's GDS (sign-off's drc reads a sample of its windows); fails on any marker |
| `make handoff REV=A0` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) from the final databases in `build/handoff/A0/`, checked by `scripts/check_handoff.py`; `TOP_DB`, `TOP_GDS`, `PART_DB` and `PART_GDS` name other databases |
| `make signoff` | prints its wall time and the sign-off script's peak memory for A0 and for B0 (each stage's are in `times.txt`); both levels to GDS, then `scripts/signoff.sh`: `signoff run` on each level and the project's own checks; then B0 on the A0 databases just built (`make b0-rtl`, `b0-final` and `b0-views` on the partition, `b0-final` on the top) and `scripts/signoff.sh --b0`: `signoff run` on both B0 configurations, `b0-count` and `base-layers` on each level. B0 is built whatever A0's verdict, and the target fails if any part fails |
| `make b0-rtl` | the B0 sources in `build/b0/`: `rtl/` and `tb/` with the patches of `eco/b0/` applied, read by `design-b0.json` and `designs/ldpc_part-b0.json` |
| `make b0 LEVEL=...` | the level's B0 change (`eco/b0/stop_rule.tcl` or `status_bit.tcl`) on `build/flow/$(LEVEL)/6_final.odb`, written to `build/flow-b0/$(LEVEL)/`; the top's GDS holds the B0 partition's; `B0_STOP=global` ends it after the incremental global route |
| `make b0-views LEVEL=ldpc_part` | the B0 partition extracted (`eco/b0/extract.tcl`) and its routed views in `build/flow-b0/ldpc_part/`, which the top's B0 GDS and `signoff/bicm_top-b0.toml` read |
| `make b0-slack LEVEL=...` | setup at SS and hold at FF through every changed net, on A0 and on B0 |
| `make b0-count LEVEL=...` | the spares that B0 uses against the limit of 30 (`eco/b0/count_spares.py`) |
| `bash eco/b0/smoke.sh` | the stop-rule and register benches on A0 and B0, each passing on its own revision only |
| `python3 tools/gen_cases.py --stop-rule B0` | the B0 cases in `tests/cases/b0/`, the A0 frames judged by the model under the B0 rule, and the B0-only cases `limit_bit` and `part_flags` |
| `signoff run signoff/bicm_top-b0.toml --only lock,design,bench,coverage,mutants` | the B0 bench with coverage and mutants on the B0 sources (after `make b0-rtl`); `signoff/ldpc_part-b0.toml` likewise, with the partition's flag bench |
| `bash eco/b0/bench_faults.sh` | the B0 benches on A0 and on B0 copies with one fault each, every one of which must fail |
| `python3 -m model cycles` | the model's load and frame cycle table |
| `python3 tools/gen_cases.py` | the test cases in `tests/cases/`, regenerated |
| `bash tb/unit/part/run.sh` | six-partition unit bench against the model |
| `bash tb/unit/part/reset_watch.sh` | the reset runs of the top bench with every partition's outputs watched during reset |

`build/` holds every result and is not committed.
