source flow/common.tcl

set step $::env(ROUTE_STEP)
if {$step eq "retune" || ($step eq "global" && $level ne "bicm_top")} {
  read_db $out/6_1_cts.odb
} elseif {$step eq "global"} {
  read_db $out/6_2_retune.odb
} elseif {$step eq "detail"} {
  read_db $out/6_2_grt.odb
} else {
  fail "ROUTE_STEP must be retune, global or detail"
}
read_libraries
set ::clock_tree_built 1
read_constraints
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
set_rc
set_layers
set_dont_use_cells
set_padding
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Slew and capacitance repair with test_mode free: repair_design leaves a net
# alone while case analysis holds it constant, so test_mode reached the six
# partitions from its port with one driver and a slew of 4.0 ns after global
# route (run 27). The flow reads the functional SDC, which holds it at 0;
# sign-off holds it by case analysis in each mode.
proc repair_design_free {args} {
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode]} {
    unset_case_analysis $test_mode
  }
  repair_design {*}$args
  if {[llength $test_mode]} {
    set_case_analysis 0 $test_mode
  }
}

# ASAP7 has no antenna rules and no diode cell, so the check passes on every
# net; it stays here so that a kit with rules fails at this step
proc check_antenna_rules {} {
  set violations [check_antennas]
  if {$violations} {
    fail "$violations nets break the antenna rules"
  }
}

if {$step in {retune global}} {
  # layer capacity kept back for the detailed router: most on M2 and M3,
  # where pin access and the M2 rails crowd it (run 12 left 16,000 of its
  # 25,000 violations there with 0.25 and 0.10)
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M5 0.15
  if {$level eq "ldpc_part"} {
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M6 0.15
  } else {
    # the top's overflow was horizontal only, at the band's centre (run 15)
    set_global_routing_layer_adjustment M4 0.15
    set_global_routing_layer_adjustment M6 0.10
    set_global_routing_layer_adjustment M7 0.15
  }

  # global route; it stops with an error while any overflow is left
  # Layer assignment by resistance at the top: the legs into the far
  # partitions, about 600 um, lost 340 ps of setup between the placement and
  # the global-route estimates in run 29.
  # No resistance-aware layer assignment: with the leg banks in the band it
  # stopped the top's first repair with GRT-0183 (heap underflow in the 3D
  # maze route of u_shift/_0239_, run 41), and the banks halve the legs that
  # it was meant for.
  set layer_options {}
  global_route -congestion_iterations 50 -congestion_report_file $out/6_2_congestion.rpt -verbose {*}$layer_options

  # repair against the routed estimates
  # the margins cover the detailed route's detours over the global route's
  # estimates: run 21 left 125 pins over the 320 ps slew limit after
  # extraction with no margin
  estimate_parasitics -global_routing

  # The port budgets count from the register nearest the mean clock arrival,
  # chosen as the SDC is read, so it is read again once the routed estimates
  # are in. Read before them, it took a register 5.7 ps early at SS (run 29),
  # and the input paths showed 6.5 ps more setup slack than against the mean.
  # The first reading stays, since global route finds the clock nets through
  # the SDC (none without it, and the tree then routed on the signal layers).
  read_constraints
  source flow/scan_enable.tcl
  set_propagated_clock [all_clocks]

  # The top's clock is balanced again on these estimates in a session of
  # its own (flow/trunk_retune.tcl). Its pads, added through odb, stayed
  # among the estimator's invalid parasitics, and the repair below stopped
  # on EST-0104 three times in run 45 when they were added in this session.
  if {$step eq "retune"} {
    source flow/trunk_retune.tcl
    write_db $out/6_2_retune.odb
    exit
  }

  # Repeaters at most 150 um apart at the top. The slew repair alone left the
  # legs into the far partitions on single drivers of up to 118 fF (run 34's
  # tree), and the setup repair did not rebuffer them. On that tree with
  # placement estimates this pitch took the worst leg from -150.9 to -28.8 ps
  # and TNS from -10.4 to -7.7 ns for 1,822 buffers; an 80 um pitch put
  # 8,957 buffers on the BCH's spread logic as well and lost 150 ps there.
  set wire_options {}
  if {$level eq "bicm_top"} {
    set wire_options {-max_wire_length 150}
  }
  repair_design_free -slew_margin 20 -cap_margin 10 {*}$wire_options
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/6_2_congestion_repair.rpt

  # The setup repair keeps the slew repair's buffers: in run 27 it took out
  # 363 of the 2,383 that the slew repair had put on the top's legs into the
  # partitions, and its worst slack went from -476.9 to -808.8 ps. A second
  # slew repair then catches what its resizing left over the limits.
  estimate_parasitics -global_routing
  repair_setup -setup_margin 0 -repair_tns 20 -max_passes 5 -skip_buffer_removal
  repair_design_free -slew_margin 20 -cap_margin 10 {*}$wire_options
  repair_hold_at_loads 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/6_2_congestion_repair.rpt
  check_placement -verbose

  # antennas
  check_antenna_rules

  estimate_parasitics -global_routing
  report_metrics 6_2_grt
  report_paths 6_2_grt
  write_db $out/6_2_grt.odb
} else {
  # detailed route, on the layers that set_layers gave; the violation map is
  # written after every iteration, so that a route stopped early still shows
  # where it is crowded
  set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
  detailed_route \
    -output_drc $out/6_3_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $end_iteration \
    -verbose 1
  check_antenna_rules
  write_db $out/6_3_route.odb

  # violations left are counted and go on to fill and GDS, where sign-off's
  # deck judges them
  if {![file exists $out/6_3_route_drc.rpt]} {
    fail "the router wrote no violation report"
  }
  set channel [open $out/6_3_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations: $markers"
  set channel [open $out/6_3_route_violations.txt w]
  puts $channel $markers
  close $channel
}
