source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_libraries
read_db $::env(PICTURE_ODB)

# instance boxes by unit, the ECO's added cells apart
set added [dict create]
set list [open $::env(PICTURE_ADDED)]
foreach line [split [read $list] \n] {
    if {[llength $line] > 0} {
        dict set added [lindex $line 0] 1
    }
}
close $list
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set found 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $added [$inst getName]]} {
        set unit added
        incr found
    } elseif {[[$inst getMaster] isBlock]} {
        set unit memory
    } elseif {[llength [split [$inst getName] /]] == 1} {
        set unit flow
    } else {
        set unit [lindex [split [$inst getName] /] 0]
    }
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
if {$found != [dict size $added]} {
    error "picture: [dict size $added] added cells listed, $found found in the database"
}
