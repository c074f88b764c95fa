# deliberately wrong edits of a placed database, for the floorplan check
set block [ord::get_db_block]

# bank1 turned so that its pins face south, away from the butterfly channel
foreach inst [$block getInsts] {
    if {[string match u_bank1_ram/* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# a register moved into the halo of the segment buffer
foreach inst [$block getInsts] {
    if {[string match u_segment_ram/* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match u_nco_a/* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set register $inst
    }
}
$register setLocation [expr {[$box xMax] + 2000}] [$box yMin]

# a chain cut at a register of the vectoring CORDIC
foreach inst [$block getInsts] {
    if {[string match u_cordic_vector/* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set cut $inst
    }
}
[$cut findITerm SCD] disconnect

# an ADC pin moved to the east edge
set pin [lindex [[$block findBTerm {adc_a_data[0]}] getBPins] 0]
set die [$block getDieArea]
foreach box [$pin getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
}
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[$block getTech] findLayer Metal3] [expr {[$die xMax] - 500}] 800000 [$die xMax] [expr {800000 + $height}]
