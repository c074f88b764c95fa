# Each architectural gate stands beside the root, offset towards the registers that it clocks.
lassign [center [clock_root]] root_x root_y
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
    place_fixed [$inst getName] [ord::dbu_to_microns [expr {round($root_x + $offset * $dx / $length)}]] \
        [ord::dbu_to_microns [expr {round($root_y + $offset * $dy / $length)}]]
    puts [format "clock gate %s: %d sinks, placed %.0f um from the root" [$inst getName] $count $::env(GATE_OFFSET)]
}
