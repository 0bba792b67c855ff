include = "signoff/ldpc_part.limits.toml"
design = "designs/ldpc_part-b0.json"

[files]
synth = "build/flow-b0/ldpc_part/1_synth.v"
odb = "build/flow-b0/ldpc_part/6_final.odb"
gds = "build/flow-b0/ldpc_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_part_shift.sdc"]

# partition port budgets: every port is registered next to its pin on both
# sides, and the top's side of each path is given 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the partition alone, with the top's all-clean reply driven through the specification's flag
# sequences, which frames of real LLRs cannot choose
[[extra_bench]]
top = "part_flags_tb"
files = ["eco/b0/part_flags_tb.sv"]
plusargs = ["+case=tests/cases/b0/part_flags"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and clock-gate test enables tied to scan_en after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test logic of its own: its clock gates take scan_en as test enable and it has no reset bypass, since its reset srst_n is synchronous from the top; the port is kept so that the six partitions' test ports match the plan's port list"

# B0 is a metal-only change on the routed A0 partition: every cell stays where it is and a spare
# flop and spare gates take the stop term, so only wires and vias differ from the A0 database
[frozen]
start = "build/flow/ldpc_part/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "B0 changes metal only (the specification, section on the B0 stepping)"

# no instance of A0 may be added, removed or moved in B0
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
