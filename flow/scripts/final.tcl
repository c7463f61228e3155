source flow/scripts/common.tcl
source flow/scripts/reports.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 5_eco2

# FILL
# Fill cells alone, since decap cells break Metal1 spacing beside some cells.
filler_placement $fill_cells
global_connect

# RESULTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
write_corner_spefs $build/6_final.spef
foreach corner [dict keys $capacitance_scale] {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# REPORTS
write_reports 6_final
report_clock_skew > $build/reports/6_final.skew.txt
check_antennas -report_file $build/reports/6_final.antenna.rpt
