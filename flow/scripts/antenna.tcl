source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage [stage_file 5_2_route.odb]

# antennas after detailed routing
# Fill stands in every free site by now, so each round takes it out for the diodes, puts it back and routes again.
set route_args [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
    -output_drc $::env(FLOW_DIR)/reports/5_antenna_drc.rpt]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_DIR)/reports/5_antenna.rpt
global_connect
write_db [stage_file 5_3_antenna.odb]
