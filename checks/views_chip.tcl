set corner $::env(VIEWS_CORNER)

# a chip around the block, which reads the pair as set_min_library pairs a library
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
read_liberty -max $::env(VIEWS_MAX_LIB)
read_liberty -min $::env(VIEWS_MIN_LIB)
read_verilog $::env(PROJECT_ROOT)/tests/cases/views_chip.v
link_design views_chip

create_clock -name clk -period 10 [get_ports clk]
create_clock -name pclk -period 10 [get_ports pclk]
set_input_delay 0 -clock pclk [get_ports write_data_in]

# Propagated, as after the chip's clock tree. With ideal clocks the timer takes the models' clock tree path out of
# their clock to output.
set_propagated_clock [all_clocks]

report_checks -through [get_pins u_block/res_valid] -path_delay min_max -digits 4
report_checks -through [get_pins u_block/pwdata[0]] -path_delay min_max -digits 4

set figures [open $::env(VIEWS_CHIP) w]
proc arrivals {figures label} {
    report_checks -path_delay min_max -format end -digits 4
    foreach name {res_valid res_data[15] prdata[9] pready} {
        set vertex [lindex [[get_pins u_block/$name] vertices] 0]
        foreach transition {rise fall} {
            foreach side {max min} {
                set worst ""
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set time [$path arrival]
                    if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
                        set worst $time
                    }
                }
                $paths finish
                if {$worst eq ""} {
                    puts $figures "$label $name $transition $side none"
                } else {
                    puts $figures [format "%s %s %s %s %.5f" $label $name $transition $side [expr {1e9 * $worst}]]
                }
            }
        }
    }
}
arrivals $figures chip

# The chip's own derate, with the block's instance taken out because its models carry the block's derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 1.0 [get_cells u_block]
set_timing_derate -late 1.0 [get_cells u_block]
arrivals $figures derated

# the same derate over the block too
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
arrivals $figures twice
close $figures
puts "chip figures written to $::env(VIEWS_CHIP)"
