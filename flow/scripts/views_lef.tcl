read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# TopMetal1 carries only the supply straps, which the abstract gives as the VDD and VSS pins
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "" && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                error "[$net getName] has a special wire on [[$box getTechLayer] getName]"
            }
        }
    }
}

set abstract $::env(VIEWS_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file

# The abstract blocks each layer only up to its highest shape and blocks TopMetal1 over the straps. The chip gets
# Metal1 to Metal5 blocked over the whole outline and TopMetal1 free between the supply pins.
set die [$block getDieArea]
set width [format %.3f [ord::dbu_to_microns [$die xMax]]]
set height [format %.3f [ord::dbu_to_microns [$die yMax]]]
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
append obstruction "  END\n"
set design $::env(DESIGN_NAME)
if {![regsub "\n  OBS\n.*?\n  END\n(END $design\n)" $text "\n$obstruction\\1" text]} {
    error "no obstruction section in the abstract"
}
if {[string first TopMetal2 $text] >= 0} {
    error "the abstract has a TopMetal2 shape"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
}

# antenna figures of the cell and SRAM pins
# A pin given on several layers is taken at its largest figure, the one seen from its top layer, as OpenROAD's
# antenna checker takes it.
foreach lef [concat $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)] {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set macro [lindex $words 1]
            }
            PIN {
                set pin [lindex $words 1]
            }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set key [lindex $words 0]/$macro/$pin
                if {![info exists cell_area($key)] || [lindex $words 1] > $cell_area($key)} {
                    set cell_area($key) [lindex $words 1]
                }
            }
        }
    }
    close $file
}

# antenna figures of the signal pins, summed over the cell pins on each pin's net
# No ANTENNAMODEL line is written, because OXIDE1 is the LEF default and the only oxide in the kit's rules.
array set found {ANTENNAGATEAREA {} ANTENNADIFFAREA {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        error "pin $name is drawn on layers {$layers}, not on one"
    }
    set area(ANTENNAGATEAREA) 0.0
    set area(ANTENNADIFFAREA) 0.0
    if {[$bterm getNet] ne ""} {
        foreach iterm [[$bterm getNet] getITerms] {
            set cell_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            set known 0
            foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
                if {[info exists cell_area($kind/$cell_pin)]} {
                    set area($kind) [expr {$area($kind) + $cell_area($kind/$cell_pin)}]
                    set known 1
                }
            }
            if {!$known} {
                error "$cell_pin on the net of pin $name has no antenna figure in the LEFs"
            }
        }
    }
    set antenna($name) ""
    foreach kind {ANTENNADIFFAREA ANTENNAGATEAREA} {
        if {$area($kind) > 0} {
            set value [format %.5f $area($kind)]
            append antenna($name) "    $kind $value LAYER $layers ;\n"
            lappend found($kind) [list $value $name]
        }
    }
}

# figures go after each pin's USE line, ahead of its ports
set lines {}
set pin ""
foreach line [split $text "\n"] {
    lappend lines $line
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "    USE SIGNAL ;" && [info exists antenna($pin)]} {
        if {$antenna($pin) ne ""} {
            lappend lines [string trimright $antenna($pin) "\n"]
        }
        unset antenna($pin)
    }
}
if {[array size antenna]} {
    error "no USE SIGNAL line in the abstract for pins [lsort [array names antenna]]"
}
set text [join $lines "\n"]
foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
    lassign [lindex [lsort -real -index 0 -decreasing $found($kind)] 0] value name
    puts "$kind on [llength $found($kind)] pins, largest $value on $name"
}

set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file $text
close $file
