source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage [stage_file 5_1_grt.odb]

# detailed routing
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 -output_drc $::env(FLOW_DIR)/reports/5_route_drc.rpt
check_antennas -report_file $::env(FLOW_DIR)/reports/5_route_antennas.rpt
global_connect
write_db [stage_file 5_2_route.odb]
