# Each architectural gate stands beside the root, offset towards the registers that it clocks.
proc overlaps_placed {inst others} {
    set box [$inst getBBox]
    foreach other $others {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

lassign [center [clock_root]] root_x root_y
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        lappend placed $inst
    }
}
foreach inst [architectural_gates] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set dx [expr {$sum_x / max($count, 1) - $root_x}]
    set dy [expr {$sum_y / max($count, 1) - $root_y}]
    set length [expr {max(1.0, hypot($dx, $dy))}]
    set offset [ord::microns_to_dbu $::env(GATE_OFFSET)]
    set x [ord::dbu_to_microns [expr {round($root_x + $offset * $dx / $length)}]]
    set y [ord::dbu_to_microns [expr {round($root_y + $offset * $dy / $length)}]]
    place_fixed [$inst getName] $x $y

    # gates whose sinks lie in one direction can land on one spot, and a firm cell
    # is never legalized, so step to the next row away from the root until free
    set step [expr {$dy < 0 ? -1 : 1}]
    while {[overlaps_placed $inst $placed]} {
        set y [expr {$y + $step * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        place_fixed [$inst getName] $x $y
    }
    lappend placed $inst
    puts [format "clock gate %s: %d sinks, placed %.0f um from the root" [$inst getName] $count $::env(GATE_OFFSET)]
}
