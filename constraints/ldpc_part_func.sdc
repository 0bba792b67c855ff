# ldpc_part, functional mode (ps, fF)

set period 888.889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan is held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The partition's timing views are written without driving cells, since
# write_timing_model counts a port's driver into every arc of that port and
# the top then reads hold from the view as better than flat timing.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port budgets: every port is registered next to its pin on both sides, and
# the top's side of each path gets 60% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set timed_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports test_mode]]
set timed_inputs [lsearch -all -inline -not -exact $timed_inputs [get_ports scan_en]]
set_input_delay {*}$outside -max $budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
