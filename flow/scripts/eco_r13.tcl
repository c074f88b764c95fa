# Release 1.3's closing rounds on the routed database: flow/scripts/eco.tcl, whose lines are release 1.1's and held
# unchanged by check-release-inputs, with edits of the round's own (ECO_EDITS, a script) made inside its incremental
# session, after its extracted parasitics are read and just before its repair, so that repair, placement, routing,
# antenna repair, fill and the extraction of the round take them as their own. The hook is the round's one call of
# est::set_parasitics_src, which starts the repair; a round without ECO_EDITS is eco.tcl as it stands.
rename ::est::set_parasitics_src ::est::stock_set_parasitics_src
proc ::est::set_parasitics_src {args} {
    if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" && ![info exists ::eco_edits_done]} {
        set ::eco_edits_done 1
        puts "eco edits: $::env(ECO_EDITS)"
        uplevel #0 [list source $::env(ECO_EDITS)]
    }
    uplevel 1 [list ::est::stock_set_parasitics_src {*}$args]
}
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
