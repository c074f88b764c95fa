source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
set mode $::env(SIGNOFF_MODE)
load_stage $::env(STAGE_ODB)
estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/[file rootname [file tail $::env(STAGE_ODB)]]_$mode

# setup at the slow corner, hold at the fast corner
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
set hold_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt

# failing endpoints by unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $endpoint /] 0]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set summary [open $report.units.rpt w]
puts $summary [format "%-28s %9s %9s %11s" unit endpoints wns_ns tns_ns]
foreach {unit figures} [lsort -real -stride 2 -index {1 1} $units] {
    lassign $figures count worst total
    puts $summary [format "%-28s %9d %9.3f %11.3f" $unit $count $worst $total]
}
close $summary

set check [open $report.check_setup.rpt]
set setup_warnings [llength [lsearch -all -inline -not [split [string trim [read $check]] \n] {}]]
close $check
puts [format "mode %s: setup wns %.3f ns tns %.1f ns (slow), hold wns %.3f ns tns %.1f ns (fast), %d lines from check_setup" \
    $mode $setup_wns $setup_tns $hold_wns $hold_tns $setup_warnings]
if {$setup_warnings > 0} {
    puts "FAIL mode $mode: check_setup reports [file tail $report.check_setup.rpt]"
    exit 1
}
