source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow syn ref shift}} {
    error "unknown mode $mode"
}

# clocks
create_clock -name clk_syn -period 8.000 [get_ports clk_syn]
create_clock -name clk_ref -period 10.0 [get_ports clk_ref]
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
} else {
    create_clock -name pclk -period 20.0 [get_ports pclk]
}

if {$mode eq "shift"} {
    set_clock_uncertainty -setup 1.20 [all_clocks]
} else {
    set_clock_uncertainty -setup 0.24 [get_clocks clk_syn]
    set_clock_uncertainty -setup 0.30 [get_clocks clk_ref]
    set_clock_uncertainty -setup 0.60 [get_clocks pclk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode selection
set syn_enable_pin [get_pins u_clock_control/u_clock_mux/u_syn_and/B]
set ref_enable_pin [get_pins u_clock_control/u_clock_mux/u_ref_and/B]
switch $mode {
    flow -
    syn {
        # the glitch-free mux passes clk_syn
        set_case_analysis 1 $syn_enable_pin
        # the glitch-free mux blocks clk_ref
        set_case_analysis 0 $ref_enable_pin
        # check_setup traces clocks past constants, so clk_ref is also stopped at its gate
        set_disable_timing -from A -to X [get_cells u_clock_control/u_clock_mux/u_ref_and]
    }
    ref {
        # the glitch-free mux passes clk_ref
        set_case_analysis 1 $ref_enable_pin
        # the glitch-free mux blocks clk_syn
        set_case_analysis 0 $syn_enable_pin
        # check_setup traces clocks past constants, so clk_syn is also stopped at its gate
        set_disable_timing -from A -to X [get_cells u_clock_control/u_clock_mux/u_syn_and]
    }
}
switch $mode {
    flow {
        # functional clocks through the test muxes
        set_case_analysis 0 [get_ports test_mode]
        # the tester holds scan_clk low in functional operation
        set_case_analysis 0 [get_ports scan_clk]
    }
    syn -
    ref {
        # functional clocks through the test muxes
        set_case_analysis 0 [get_ports test_mode]
        # scan flops and clock gates in functional mode
        set_case_analysis 0 [get_ports scan_en]
        # the tester holds scan_clk low in functional operation
        set_case_analysis 0 [get_ports scan_clk]
    }
    shift {
        # scan_clk through the test muxes to every tree
        set_case_analysis 1 [get_ports test_mode]
        # scan flops shift and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
        # pclk is stopped during shift
        set_case_analysis 0 [get_ports pclk]
        # check_setup traces clocks past constants, so the functional clocks also stop at the test muxes
        set_disable_timing -from A0 -to X [get_cells {u_clock_control/u_test_mux_core/u_cell u_clock_control/u_test_mux_syn/u_cell u_clock_control/u_test_mux_ref/u_cell}]
    }
}

# ports and derates
# The hand-off timing models leave the driver and the load to the chip, so their session skips both.
if {![info exists ::views_bare_ports] || !$::views_bare_ports} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

switch $mode {
    flow -
    syn {
        set core_clock clk_syn
        set adc_delay 3.9
        set residual_delay 3.5
    }
    ref {
        set core_clock clk_ref
        set adc_delay 4.5
        set residual_delay 4.0
    }
    shift {
        set core_clock scan_clk
        set adc_delay 20.0
        set residual_delay 20.0
    }
}
set core_half_period [expr {0.5 * [get_property [get_clocks $core_clock] period]}]
set core_outside [at_mean_arrival $core_clock]

# west edge, adc
set adc_inputs [get_ports {adc_a_data[*] adc_a_ovr adc_b_data[*] adc_b_ovr}]
set_input_delay {*}$core_outside -max $adc_delay $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs
set_output_delay {*}$core_outside -max $core_half_period [get_ports adc_clock_select]
set_output_delay {*}$core_outside -min 0.0 [get_ports adc_clock_select]

# east edge, residual
set residual_outputs [get_ports {res_data[*] res_valid res_clock_select}]
set_output_delay {*}$core_outside -max $residual_delay $residual_outputs
set_output_delay {*}$core_outside -min 0.0 $residual_outputs

# east edge, apb
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
if {$mode eq "shift"} {
    set apb_clock scan_clk
    set apb_delay 20.0
} else {
    set apb_clock pclk
    set apb_delay 10.0
}
set apb_outside [at_mean_arrival $apb_clock]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# south edge, scan
# The flow leaves scan_en free, so that the shift paths into the scan inputs get hold repair on the same trees.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max $core_half_period [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    # scan_en is held low in syn and ref and has the shift budget in shift, so the flow times it for hold alone
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core_outside -max $core_half_period [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $core_half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# resets
# rst_n and presetn are asynchronous and reach only the reset synchronizers (in shift every register, through the
# test bypass). Their release is bounded by two core periods and their hold is not checked. The external delay
# counts from the registers' mean clock arrival while the bound ignores latency, so one period would leave the
# wire from the pin less than the tree's insertion delay.
set_input_delay {*}$core_outside -max $core_half_period [get_ports {rst_n presetn}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n presetn}]
# bound on the asynchronous resets, as above
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] [expr {4.0 * $core_half_period}]
# the asynchronous resets are not held, as above
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
proc faster_period {first second} {
    return [expr {min([get_property [get_clocks $first] period], [get_property [get_clocks $second] period])}]
}
if {$mode eq "shift"} {
    set control_clock scan_clk
} else {
    set control_clock pclk
}

# Register fields and strobes reach the core through a request and acknowledge handshake whose data is held
# while the request crosses, and status and counts return through two-flop synchronizers or the snapshot
# handshake. Only the delay between bits matters, so each path is bounded by the faster period, without hold.
set_max_delay -ignore_clock_latency -from [get_clocks $control_clock] -to [get_clocks clk_syn] [faster_period $control_clock clk_syn]
# the same handshake when the core runs on clk_ref, and the select into the clk_ref side of the mux
set_max_delay -ignore_clock_latency -from [get_clocks $control_clock] -to [get_clocks clk_ref] [faster_period $control_clock clk_ref]
# acknowledges, status and counts back from a core on clk_syn
set_max_delay -ignore_clock_latency -from [get_clocks clk_syn] -to [get_clocks $control_clock] [faster_period clk_syn $control_clock]
# acknowledges, status and counts back from a core on clk_ref
set_max_delay -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks $control_clock] [faster_period clk_ref $control_clock]
# a synchronizer's first stage may capture either value, so hold is not checked into the core
set_false_path -hold -from [get_clocks $control_clock] -to [get_clocks {clk_syn clk_ref}]
# a synchronizer's first stage may capture either value, so hold is not checked out of the core
set_false_path -hold -from [get_clocks {clk_syn clk_ref}] -to [get_clocks $control_clock]

# The two sides of the glitch-free mux read each other's enable flops through two-flop synchronizers on the
# falling edge of their own source, and the core reads syn_enable through a synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk_syn] -to [get_clocks clk_ref] [faster_period clk_syn clk_ref]
# the clk_ref side's enable into the clk_syn side, through its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_syn] [faster_period clk_syn clk_ref]
# the clk_ref side's first stage may capture either value, so hold is not checked
set_false_path -hold -from [get_clocks clk_syn] -to [get_clocks clk_ref]
# the clk_syn side's first stage may capture either value, so hold is not checked
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_syn]
