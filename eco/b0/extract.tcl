source flow/common.tcl

# the B0 change writes no SPEF, which the partition's views need; the
# final stage's extraction on B0's database
read_db $out/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
