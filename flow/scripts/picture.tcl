source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_libraries
read_db $::env(PICTURE_ODB)

# instance boxes by unit
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set unit memory
    } else {
        set unit [lindex [split [$inst getName] /] 0]
        if {[llength [split [$inst getName] /]] == 1} {
            set unit flow
        }
    }
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
