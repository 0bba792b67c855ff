source flow/common.tcl

# one corner per run, since with several loaded every view would get the
# slow clock-to-output
set corner $::env(CORNER)
if {$corner ni {ss tt ff}} {
  fail "CORNER must be ss, tt or ff"
}
read_db $out/6_final.odb

# the flow unpacks only the slow and fast libraries; the typical ones are
# read packed from the kit
if {$corner eq "tt"} {
  define_corners tt
  foreach vt {R L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner tt [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]] 0]
    }
  }
  read_liberty -corner tt $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner tt $platform/lib/NLDM/fakeram_256x64.lib
} else {
  read_libraries [list $corner]
}

# no driving cells on the ports here, see the SDC
set timing_model 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

write_timing_model -library_name ldpc_part_$corner -cell_name ldpc_part $out/6_final_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/6_final.lef
}
