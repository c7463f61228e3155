source flow/scripts/common.tcl
source flow/scripts/reports.tcl
load_stage 3_gpl

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_design
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

save_stage 3_dpl
write_reports 3_dpl
