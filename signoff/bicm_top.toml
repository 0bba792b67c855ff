include = "signoff/bicm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/bicm_top/1_synth.v"
odb = "build/flow/bicm_top/6_final.odb"
gds = "build/flow/bicm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bicm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bicm_top_shift.sdc"]

# budgets the locked limits leave open: each handshake signal takes the
# budget of its own direction (an input 400 ps, an output 355 ps) as the
# implementation chapter's port table gives them, each reset gets the budget
# of the interface of its clock, and in shift mode every functional port
# keeps its func budget
[[timing.port]]
name = "in_ready"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_ready"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the routed partition's views, which the top's flow reads; its timing
# views are written one corner per session (make views LEVEL=ldpc_part)
[[macro]]
name = "ldpc_part"
lef = "build/flow/ldpc_part/6_final.lef"
gds = "build/flow/ldpc_part/6_final.gds"
lib = { slow = "build/flow/ldpc_part/6_final_ss.lib", typical = "build/flow/ldpc_part/6_final_tt.lib", fast = "build/flow/ldpc_part/6_final_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and clock-gate test enables tied to scan_en after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words at word addresses, so the byte address bits are not decoded (interface specification, APB register map); the bridge takes its request in the APB setup phase, on psel, and ends the transfer with pready, so the access phase's penable carries nothing that the bridge does not already know"
