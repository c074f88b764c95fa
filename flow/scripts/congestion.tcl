source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage [stage_file 4_place.odb]

# trial global route
# Metal2 and Metal3 are derated most because pin access and the memories' pin rows crowd them first.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_DIR)/reports/4_congestion.rpt
write_guides $::env(FLOW_DIR)/4_place.guide
