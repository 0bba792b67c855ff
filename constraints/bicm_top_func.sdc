# bicm_top, functional mode (ps, fF)

set period 888.889
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan is held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# stream ports
set stream_inputs [get_ports {in_valid in_llr[*] in_first in_chan[*] in_size in_rate[*] in_mod[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_first out_last out_chan[*] out_err}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 355 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# scan ports carry no data in this mode and are timed like the stream ports
# of their chain's clock. The scan stage gives out the free pairs in bit
# order with the clk chains first, so the last pair, scan_in[114] and
# scan_out[114], carries the pclk chain (scan_chains.txt) and has the APB
# budgets of pclk: timed from clk, its path into the first register of the
# pclk chain was the first target of the global-route stage's setup repair
# (run 27, then on bit 112).
set clk_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[114]}]]
set clk_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[114]}]]
set_input_delay {*}$core -max 400 $clk_scan_inputs
set_input_delay {*}$core -min 0 $clk_scan_inputs
set_output_delay {*}$core -max 355 $clk_scan_outputs
set_output_delay {*}$core -min 0 $clk_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[114]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[114]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[114]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[114]}]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between clk and pclk go through two-stage synchronizers and a
# four-phase handshake, so they are bounded to one clk period instead of timed.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The interrupt is a clk register that the host samples asynchronously. Its
# bound is the host's 5 ns budget plus one clk period for the path to the pin.
set_max_delay [expr {5000 + $period}] -ignore_clock_latency -from [get_clocks clk] -to [get_ports apb_irq]

# The resets are asserted asynchronously and released through two-stage
# synchronizers. Each is timed from its own clock with the budget of that
# clock's interface (the stream's 400 ps, the APB's 5 ns), and keeps its hold
# check.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 5000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# rst_n also reaches the pclk synchronizer. Its arrival there counts from
# the mean clk arrival at the registers, which -ignore_clock_latency does not
# take off, so the one-period crossing bound above failed by 424 ps once the
# tree was built (run 25). The synchronizer samples it with pclk, so its
# bound is one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]

# presetn also reaches a clk synchronizer, and the crossing bound above would
# leave its 5 ns budget no room. Its bound is that budget plus one clk period.
set_max_delay [expr {5000 + $period}] -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
