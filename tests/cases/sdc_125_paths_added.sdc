# deliberately wrong input: a grade-only exception that the committed constraints of the grade do not contain yet

# The segment buffer's read register takes DOUT over two cycles.
set_multicycle_path -setup 2 -through [get_pins u_segment_ram/g_512x32.u_macro/A_DOUT*]
# hold stays on the launching edge of the two-cycle read
set_multicycle_path -hold 1 -through [get_pins u_segment_ram/g_512x32.u_macro/A_DOUT*]
