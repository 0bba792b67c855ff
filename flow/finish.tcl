source flow/common.tcl

read_db $out/$::env(FINAL_FROM).odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The one-site blockages at the ends of the top's register array rows have
# served placement; they are taken out so that fill closes the rows there,
# since an open site cuts the n-well between an array row and its taps
# (sign-off lvs on run 25: 10 n-wells reach no tap). The wider blockages of
# the channels between partitions stay.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] getDX] <= $site_width} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "placement blockages of one site taken out before fill: $removed"

# fill; the fillers carry no metal above the rails, so the routed wires
# stay clean
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# every site of every row is taken once the cells cover the rows' area,
# less the parts of rows under the remaining placement blockages, where no
# filler goes
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set blocked [$blockage getBBox]
    set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
    set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - double($dx) * $dy}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area < $row_area} {
  fail [format "rows are not filled: %.3f um2 of cells on %.3f um2 of rows" \
    [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]
}

# the database and the def go out before extraction, which drops the
# router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER*} $out/6_final.v

# parasitics; the kit has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}

# the port budgets count from the register nearest the mean clock arrival,
# which is chosen as the SDC is read, so it is read again on the extracted
# wires (run 28's partition read -24.8 ps at an input port register against
# the reference chosen before them, -27.7 ps against the one after)
read_constraints
set_propagated_clock [all_clocks]

report_metrics 6_final
report_paths 6_final
sta::redirect_file_begin $out/6_final_clock.rpt
report_clock_latency
report_clock_skew

# register clock pins alone, as sign-off counts them
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {ss ff} {
  set values [lsort -real [lmap {pin corners} $latencies {expr {1e12 * [dict get $corners $corner]}}]]
  set count [llength $values]
  puts [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f, 1%% to 99%% %.1f to %.1f, skew %.1f" \
    $corner $count [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
sta::redirect_file_end

# hold at every SRAM input at ff
set sram_inputs {}
foreach inst [block_instances] {
  if {$level ne "ldpc_part"} {
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $sram_inputs]} {
  sta::redirect_file_begin $out/6_final_sram_hold.rpt
  report_checks -path_delay min -corner ff -to $sram_inputs -group_path_count [llength $sram_inputs] \
    -endpoint_path_count 1 -format end
  sta::redirect_file_end
}
