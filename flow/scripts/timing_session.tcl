# A finished layout timed in one mode at the slow corner, with any SDC and a given extraction, for endpoints
# below a slack threshold; timing_classes.py sorts the list by unit and path class.
foreach lib [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$::env(ADDITIONAL_SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(SESSION_ODB)

# sign-off writes its SPEF with another hierarchy divider
set spef $::env(SESSION_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

puts "mode $::env(SIGNOFF_MODE) period [get_property [get_clocks clk_syn] period] ns"
report_wns
report_tns
report_worst_slack -min

set out [open $::env(SESSION_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(SESSION_SLACK)] {
    puts $out [join [list [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property [get_property $path endpoint_clock] full_name]] \t]
    incr count
}
close $out
puts "endpoints below $::env(SESSION_SLACK) ns: $count"
