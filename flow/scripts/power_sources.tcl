source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_libraries
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]

# The chip's TopMetal2 straps cross the block east to west, a VDD and a VSS strap in every 150 um, 10 um wide with
# 5 um between them. Each crossing with a TopMetal1 strap of the same net is a source for the IR-drop check.
set pitch 150.0
set centres {VDD 67.5 VSS 82.5}
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set table "\[power\]\n"
foreach {net_name offset} $centres {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(GRID_STRAP_LAYER)} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y_low [ord::dbu_to_microns [$box yMin]]
            set y_high [ord::dbu_to_microns [$box yMax]]
            for {set y $offset} {$y < $die_height} {set y [expr {$y + $pitch}]} {
                if {$y >= $y_low && $y <= $y_high} {
                    lappend points [format {["%s", %.2f, %.2f]} $::env(GRID_STRAP_LAYER) $x $y]
                }
            }
        }
    }
    if {[llength $points] < 10} {
        error "only [llength $points] crossings found for $net_name"
    }
    puts "$net_name: [llength $points] sources"
    append table "sources.$net_name = \[\n    [join $points ",\n    "],\n\]\n"
}

# the table replaces the configuration's own, which is the last in the file
set config_file $::env(PROJECT_ROOT)/signoff/canakkale_pns_common.toml
set config [open $config_file]
set text [read $config]
close $config
set start [string first "\n\[power\]\n" $text]
if {$start >= 0} {
    set text [string range $text 0 $start]
} else {
    append text "\n"
}
append text "# written by flow/scripts/power_sources.tcl (make power-sources) from the block's TopMetal1 straps\n" $table
set config [open $config_file w]
puts -nonewline $config $text
close $config
