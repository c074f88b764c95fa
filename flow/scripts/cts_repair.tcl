source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage [stage_file 5_2_cts_balanced.odb]
set_dont_use [get_lib_cells [lmap cell $::env(RESIZE_DONT_USE) {string cat */ $cell}]]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair after the tree
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $::env(PLACE_REPAIR_TNS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
write_db [stage_file 5_cts.odb]
