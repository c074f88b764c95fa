# The grade's ECO round: flow/scripts/eco.tcl, whose lines are release 1.1's and held unchanged by
# check-release-inputs, with extra options for its setup repair from ECO_SETUP_ARGS (flow/eco_125.mk).
#
# Run 020's first round buffered the butterfly product's sign bit on placement estimates (-0.164 ns routed before
# the round, -0.509 ns after it): new nets cost more once routed than repair had counted. A round given
# -skip_buffering -skip_gate_cloning -skip_buffer_removal repairs setup by cell size and pin swap only, so that
# setup repair adds or removes no net; repair_design and hold repair are not changed.
rename repair_timing stock_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args && [info exists ::env(ECO_SETUP_ARGS)] && $::env(ECO_SETUP_ARGS) ne ""} {
        lappend args {*}$::env(ECO_SETUP_ARGS)
        puts "eco setup repair with $::env(ECO_SETUP_ARGS)"
    }
    uplevel 1 [list stock_repair_timing {*}$args]
}
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
