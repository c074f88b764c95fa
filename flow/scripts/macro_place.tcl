proc find_macro {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit/*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro of $unit: found [llength $found]"
    }
    return [lindex $found 0]
}

# The IHP memories have every signal pin on the lower long edge in R0, so MX turns them north.
proc place_memory {unit x y orientation} {
    set inst [find_macro $unit]
    set x [expr {floor($x / 0.48) * 0.48}]
    set y [expr {floor(($y - $::core_y0) / 3.78 + 1e-6) * 3.78 + $::core_y0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [macro_box $inst]
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc macro_size {unit} {
    set master [[find_macro $unit] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)
# neighbours keep two halos and 2 um for the snapping of place_macro
set spacing [expr {2 * $halo + 2.0}]
set east_edge [expr {$core_x1 - $::env(EAST_STRIP)}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]

# south row, facing north into the loader band
lassign [macro_size u_segment_ram] segment_width segment_height
set segment [place_memory u_segment_ram [expr {$middle - $::env(CLOCK_GAP) / 2.0 - $segment_width}] $core_y0 MX]
set twiddle [place_memory u_twiddle_ram [expr {$middle + $::env(CLOCK_GAP) / 2.0}] $core_y0 MX]
set window [place_memory u_window_ram [expr {[lindex $twiddle 2] + $spacing}] $core_y0 MX]

# banks, facing each other across the butterfly channel
lassign [macro_size u_bank1_ram] bank_width bank_height
set bank_x [expr {$east_edge - $bank_width}]
set bank1 [place_memory u_bank1_ram $bank_x [expr {[lindex $twiddle 3] + $::env(LOADER_BAND)}] MX]
set bank0 [place_memory u_bank0_ram $bank_x [expr {[lindex $bank1 3] + $::env(BUTTERFLY_CHANNEL)}] R0]

# accumulators, facing each other across the accumulation channel
lassign [macro_size u_acc_aa_ram] acc_width acc_height
set acc_x [expr {$east_edge - 2 * $acc_width - $spacing}]
set acc_north_y [expr {$core_y1 - $acc_height}]
set acc_south_y [expr {$acc_north_y - $::env(ACCUMULATION_CHANNEL) - $acc_height}]
place_memory u_acc_aa_ram $acc_x $acc_north_y R0
place_memory u_acc_bb_ram [expr {$acc_x + $acc_width + $spacing}] $acc_north_y R0
set acc_re [place_memory u_acc_re_ram $acc_x $acc_south_y MX]
place_memory u_acc_im_ram [expr {$acc_x + $acc_width + $spacing}] $acc_south_y MX

if {[lindex $segment 0] < $core_x0 + 2 * $halo || [lindex $bank1 0] < [lindex $segment 2] + 2 * $halo ||
    [lindex $acc_re 1] < [lindex $bank0 3] + 2 * $halo} {
    error "the core is too small for the macro rows"
}
puts [format "macros: south row at %.1f, banks %.1f to %.1f, accumulators from %.1f" \
    $core_y0 [lindex $bank1 1] [lindex $bank0 3] [lindex $acc_re 1]]
