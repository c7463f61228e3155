source flow/scripts/common.tcl
read_libraries
read_db $build/$::env(EXTRACT_STAGE).odb
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_STAGE).spef
write_corner_spefs $build/$::env(EXTRACT_STAGE).spef
