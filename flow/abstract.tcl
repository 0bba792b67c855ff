source flow/common.tcl

# one corner a session: with several loaded, every view would get the slow
# clock-to-output
set corner $::env(CORNER)
read_db $out/6_2_grt.odb
read_libraries [list $corner]

# from the globally routed partition, whose built tree gives the top its real
# insertion; the placed one, with its clock net unbuffered, gave 1.47 ns
set timing_model 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_rc
estimate_parasitics -global_routing

write_timing_model -library_name ldpc_part_$corner -cell_name ldpc_part $out/6_abstract_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/6_abstract.lef
}
