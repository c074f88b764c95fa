set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set middle_y [expr {$die_y1 / 2.0}]
set middle_x [expr {$die_x1 / 2.0}]

proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# west edge, adc
set_io_pin_constraint -pin_names [get_ports {adc_a_data[*] adc_a_ovr}] -region [span left [expr {$middle_y + 15}] [expr {$die_y1 - 40}]]
set_io_pin_constraint -pin_names [get_ports adc_clock_select] -region [span left [expr {$middle_y - 10}] [expr {$middle_y + 10}]]
set_io_pin_constraint -pin_names [get_ports {adc_b_data[*] adc_b_ovr}] -region [span left 40 [expr {$middle_y - 15}]]

# east edge, apb above the residual
set_io_pin_constraint -pin_names [get_ports {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr presetn}] \
    -region [span right [expr {0.55 * $die_y1}] [expr {$die_y1 - 40}]]
set_io_pin_constraint -pin_names [get_ports {res_data[*] res_valid res_clock_select}] \
    -region [span right [expr {0.15 * $die_y1}] [expr {0.5 * $die_y1}]]

# south edge, clocks in the gap of the south macro row
set_io_pin_constraint -pin_names [get_ports {clk_syn clk_ref pclk scan_clk}] -group -order \
    -region [span bottom [expr {$middle_x - 30}] [expr {$middle_x + 30}]]

# south edge, scan and test beside the macro row
set west_end [expr {[lindex $segment 0] - $halo}]
set east_start [expr {[lindex $window 2] + $halo}]
set_io_pin_constraint -pin_names [get_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] rst_n test_mode scan_en}] \
    -group -order -region [span bottom 40 $west_end]
set_io_pin_constraint -pin_names [get_ports {scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]}] \
    -group -order -region [span bottom $east_start [expr {$die_x1 - 40}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -corner_avoidance 30
