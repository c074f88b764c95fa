source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
set corner $::env(SWITCH_CORNER)
load_stage $::env(SWITCH_ODB)
if {$::env(SWITCH_SPEF) ne ""} {
    read_spef $::env(SWITCH_SPEF)
} else {
    estimate_parasitics -placement
}

# arrivals at the mux output
set probe u_clock_control/u_test_mux_core/u_cell/X
sta::redirect_string_begin
sta::report_arrival -scene $corner -digits 4 [get_pins $probe]
foreach line [split [sta::redirect_string_end] \n] {
    if {[string trim $line] ne ""} {
        puts "arrival $corner $mode $probe $line"
    }
}

# The mode holds one side of the mux constant and disables its gate, which hides the gate's clock gating check and
# leaves the other side's arcs at zero in the SDF. Both sides are released, so that the check of this mode's gate
# is reported and the simulation sees the delays of either source.
foreach gate {u_syn_and u_ref_and} {
    unset_case_analysis [get_pins u_clock_control/u_clock_mux/$gate/B]
    unset_disable_timing -from A -to X [get_cells u_clock_control/u_clock_mux/$gate]
}

# clock gating check of this mode's gate
set enable [get_pins u_clock_control/u_clock_mux/u_${mode}_and/B]
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -to $enable]
    if {[llength $paths] == 0} {
        puts "gating $corner $mode $delay none"
    } else {
        puts [format "gating %s %s %s %.3f" $corner $mode $delay [get_property [lindex $paths 0] slack]]
    }
}

if {$::env(SWITCH_SDF) ne ""} {
    write_sdf -scene $corner -divider / -digits 4 -no_timestamp $::env(SWITCH_SDF)
    puts "sdf $corner $::env(SWITCH_SDF)"
}
