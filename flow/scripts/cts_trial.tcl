source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage [stage_file 4_place.odb]
set_dont_use [get_lib_cells [lmap cell $::env(RESIZE_DONT_USE) {string cat */ $cell}]]

# clock tree
# Clusters of eight keep every clock net within the kit's fanout limit of 8.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels
set ::clock_tree_built 1
source $::env(SDC_FILE)

# legalization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db [stage_file 5_cts_trial.odb]
