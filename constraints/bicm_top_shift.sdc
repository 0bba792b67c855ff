# bicm_top, scan shift mode (ps, fF)

set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test mode on; scan_en is timed like any other input
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set clock_ports [get_ports {clk pclk}]
set data_inputs [all_inputs]
foreach port $clock_ports {
  set data_inputs [lsearch -all -inline -not -exact $data_inputs $port]
}
# The hand-off timing views are written without driving cells, since
# write_timing_model counts a port's driver into every arc of that port.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_load 5 [all_outputs]

# The partition's timing views carry no transition limit on their pins, so
# the 320 ps that the standard cell library gives every cell pin is set on
# the whole design: without it, repair left the legs of about 600 um into
# the partitions with one buffer each and slews over 3 ns (run 25).
set_max_transition 320 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan
# The pclk chain's pair, scan_in[114] and scan_out[114], counts from pclk:
# from clk's mean arrival, about 0.7 ns later than pclk's, its output hold
# into the pclk chain's port (then scan_out[112]) read -505 ps at SS in run 27.
set scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_en scan_in[*]}] [get_ports {scan_in[114]}]]
set scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[114]}]]
set_input_delay {*}$core -max 5000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 5000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[114]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[114]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[114]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[114]}]

# functional ports keep their functional budgets
set stream_inputs [get_ports {in_valid in_llr[*] in_first in_chan[*] in_size in_rate[*] in_mod[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_first out_last out_chan[*] out_err}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 355 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between clk and pclk are bounded as in functional mode: the
# functional paths between them go through the bridge's synchronisers in
# shift too, and no chain mixes the clocks (the pclk chain is scan pair 114
# alone), so no shift path crosses. Timed as synchronous, the bridge's pclk
# request into its clk synchroniser read -757.2 ps of hold at SS in run 28.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets, timed from their own clocks with their interface budgets
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 5000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# presetn also reaches the clk reset synchroniser (u_bridge_reset_sync),
# whose first stage samples it asynchronously, as in functional mode: the
# tester holds it steady through shift, and with its input delay counted from
# pclk its hold check against the clk registers read -745 ps at SS in run 27.
# It keeps its setup check and its hold check into the pclk registers.
set_false_path -hold -from [get_ports presetn] -to [get_clocks clk]
