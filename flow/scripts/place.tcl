source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage [stage_file 3_pdn.odb]
set_dont_use [get_lib_cells [lmap cell $::env(RESIZE_DONT_USE) {string cat */ $cell}]]

# tie cells
repair_tie_fanout -separation 5 -max_fanout 8 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 -max_fanout 8 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# global placement
# Timing-driven placement stays off with scan on this kit.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven

source $::env(PROJECT_ROOT)/flow/scripts/clock_place.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
global_connect

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# setup repair before the tree
# CI places without it, since it only needs the placed database for the structural checks.
if {$::env(PLACE_REPAIR)} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp -repair_tns $::env(PLACE_REPAIR_TNS)

    # rebuffer chains
    # Setup repair can string dozens of buffers along a side branch and then fail on it. Buffers fed by another such
    # buffer are taken out again (never with an empty list, which would strip every buffer) and the paths are
    # repaired once more by sizing alone.
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *rebuffer* [$inst getName]]} {
            set driver_net [[$inst findITerm A] getNet]
            foreach iterm [$driver_net getITerms] {
                if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
                    lappend chained [$inst getName]
                }
            }
        }
    }
    puts "rebuffer chains: [llength $chained] buffers removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        estimate_parasitics -placement
        repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
        estimate_parasitics -placement
        repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns $::env(PLACE_REPAIR_TNS)
    }
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db [stage_file 4_place.odb]
