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

# the requirements give the frame figure for rate 2/3 at 64800 bits and name no modulation,
# so the QPSK frame, whose parity part loads one LLR per write, is held to it as well
[[goal]]
figure = "qpsk_frame_cycles_at_15_lanes"
value = "bench_frame_cycles_qpsk * bench_lanes / 15"
max = 110000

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


# Clock domain crossings of the APB bridge (top-level design, register
# bridge) and of the resets; they are the same in both modes.
# scan_out[114], the pclk chain's output, is timed against pclk in both
# modes' SDC, so whichever pclk register the scan order puts last drives it
# synchronously and it has no entry here. The entry for prdata, the last
# register of an earlier order, matched no crossing on run 57, whose order
# ends the chain at u_bridge_pclk.req_addr[1].
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.u_bridge_clk.ack", "u_regbank.u_bridge_pclk.req"]
reason = "the bridge's four-phase handshake: the pclk half's request level and the clk half's acknowledge level each enter a two-stage synchroniser (sync_2ff) of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regbank.u_core_reset_sync.stage1"]
reason = "rst_n is asserted asynchronously and released through a two-stage reset synchroniser in the pclk domain, so that the pclk half of the bridge sees the core in reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_regbank.u_bridge_reset_sync.srst_n", "u_regbank.u_bridge_reset_sync.stage1"]
reason = "presetn is asserted asynchronously and released through a two-stage reset synchroniser in the clk domain, which resets the clk half of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.u_bridge_pclk.req_addr", "u_regbank.u_bridge_pclk.req_wdata", "u_regbank.u_bridge_pclk.req_write"]
to = ["u_regbank.u_bridge_clk.cmd_addr", "u_regbank.u_bridge_clk.cmd_wdata", "u_regbank.u_bridge_clk.cmd_write"]
reason = "held data: the pclk half loads the request word before it raises req and keeps it until the acknowledge returns; the clk half loads it only once its request synchroniser is set"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.u_bridge_clk.ack_rdata", "u_regbank.u_bridge_clk.ack_err"]
to = ["u_regbank.u_bridge_pclk.result_data", "u_regbank.u_bridge_pclk.result_err"]
reason = "held data: the clk half sets the read data and error before it raises ack and keeps them until req falls; the pclk half loads them only in its request state once its acknowledge synchroniser is set"

[[crossing]]
scheme = "other"
from = ["u_regbank.u_reg_file.irq"]
to = ["apb_irq"]
reason = "the interrupt is a level that stays set until a register write clears it, and the host samples it asynchronously (interface specification, interrupt status and enable); the SDC bounds its path to the host's 5 ns plus one clk period"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words at word addresses, so the byte address bits are not decoded (interface specification, APB register map); the bridge takes its request in the APB setup phase, on psel, and ends the transfer with pready, so the access phase's penable carries nothing that the bridge does not already know"
