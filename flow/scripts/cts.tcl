source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_tree.tcl
load_stage [stage_file 4_place.odb]
set_dont_use [get_lib_cells [lmap cell $::env(RESIZE_DONT_USE) {string cat */ $cell}]]
set block [ord::get_db_block]
set db [ord::get_db]

# branches
# The root drives the architectural gates and the always-on registers and memories, each branch through its own
# tree, and the register file's test mux drives the pclk tree.
set root [clock_root]
set gates [architectural_gates]
set core_net [[$root findITerm X] getNet]
lassign [center $root] root_x root_y
set always_on [clock_buffer core_always_on $::env(CTS_ROOT_BUF) $core_net $root_x [expr {$root_y + [ord::microns_to_dbu 7.56]}]]
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gates && [[$iterm getInst] getName] ne "clkbuf_core_always_on"} {
        $iterm disconnect
        $iterm connect $always_on
    }
}
build_branch always_on [[$block findInst clkbuf_core_always_on] findITerm X]
foreach gate $gates {
    build_branch [string map {u_clock_control/u_gate_ "" /u_cell ""} [$gate getName]] [$gate findITerm GCLK]
}
build_branch apb [[$block findInst u_clock_control/u_test_mux_apb/u_cell] findITerm X]

# trunks
# The clock pins are 760 um south of the mux. The stock builder's latency balancing put a chain of delay buffers
# on the clk_ref trunk (0.75 ns), so each trunk is a plain repeater chain.
foreach port {clk_syn clk_ref pclk scan_clk} {
    build_trunk $port
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max

set branch_cells [concat clkbuf_core_always_on [lmap gate $gates {$gate getName}]]
report_branches "clk_syn" [branch_latencies [clock_sinks $branch_cells] clk_syn]
write_db [stage_file 5_1_cts_tree.odb]
