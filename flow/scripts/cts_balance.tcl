source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_tree.tcl
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
load_stage [stage_file $::env(BALANCE_IN)]
set block [ord::get_db_block]
estimate_parasitics -placement
report_worst_slack -max

# branches
# In syn mode each buffer that drives leaf buffers is balanced against the latest one, which leaves the spread
# among its leaves as the skew; a buffer on a macro's far side (clkbuf_*_far, driven by its leaf) is part of its
# leaf's branch, not a branch of its own. In shift mode scan_clk reaches the
# core tree through its gates and the register file and reset synchronizer trees through their own test muxes,
# which get delay on their scan_clk inputs alone, so that their functional clocks stay as they are.
set root [clock_root]
if {$mode eq "shift"} {
    set clock scan_clk
    set reference [$root getName]
    set branches {u_clock_control/u_test_mux_apb/u_cell u_clock_control/u_test_mux_syn/u_cell u_clock_control/u_test_mux_ref/u_cell}
    set sinks [clock_sinks [concat $reference $branches]]
} else {
    set clock clk_syn
    set reference ""
    set branches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(CTS_LEAF_BUF) && [string match clkbuf_* [$inst getName]]
            && ![string match clkbuf_apb_* [$inst getName]] && ![string match *_far [$inst getName]]} {
            set driver [[driver_of [[$inst findITerm A] getNet]] getInst]
            lappend branches [$driver getName]
        }
    }
    set branches [lsort -unique $branches]
    set sinks [clock_sinks $branches]
}
set latencies [branch_latencies $sinks $clock]
report_branches "$clock, $::env(BALANCE_IN)" $latencies
if {$reference eq ""} {
    set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex [dict get $latencies $branch] 0}]]
} else {
    set target [lindex [dict get $latencies $reference] 0]
}

# delay chains
# The delays are the slow corner's for a light load. The first round fills a share of each gap, so that a chain
# never overshoots, and the second round closes what is left.
set delay_cells {
    0.60 sg13g2_dlygate4sd3_1
    0.32 sg13g2_dlygate4sd2_1
    0.24 sg13g2_dlygate4sd1_1
    0.12 sg13g2_buf_2
}
set ::clock_delays [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkdly_*]]
foreach branch $branches {
    set deficit [expr {($target - [lindex [dict get $latencies $branch] 0]) * $::env(BALANCE_SHARE)}]
    set inst [$block findInst $branch]
    set master [[$inst getMaster] getName]
    set input [expr {[string match *slgcp* $master] ? "CLK" : ([string match *mux2* $master] ? "A1" : "A")}]
    set chain {}
    foreach {delay cell} $delay_cells {
        while {$deficit >= $delay - $::env(CTS_BALANCE_STEP) / 2 && $deficit >= $::env(CTS_BALANCE_STEP)} {
            insert_delay $inst $input $cell
            lappend chain $cell
            set deficit [expr {$deficit - $delay}]
        }
    }
    if {[llength $chain]} {
        puts [format "balancing %s: %s ahead of %s" $mode [join $chain " "] $branch]
    }
}
write_db [stage_file $::env(BALANCE_OUT)]
