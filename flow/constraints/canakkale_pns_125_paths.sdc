# segment buffer read
set segment_clock [get_pins {u_segment_ram/g_512x32.u_macro/A_CLK}]
set segment_read_register [get_pins {u_segment_ram/rdata[*]$_DFF_P_/D}]

# The loader keeps the segment port idle in the cycle after every read whose word it uses, and the engine takes
# that word from the read register only after the second edge, so DOUT (6.4 ns from the clock at slow) has two core
# periods. The register also samples the moving DOUT on the first edge, and that value is never used.
set_multicycle_path -setup 2 -from $segment_clock -to $segment_read_register
# Hold stays on the read's own edge, where the register still takes the previous word.
set_multicycle_path -hold 1 -from $segment_clock -to $segment_read_register
