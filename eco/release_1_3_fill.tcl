source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage [stage_file 7_2_route.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# fill
# The start's fillers come back under their own names wherever no added cell overlaps them. What an added cell
# leaves of a filler's span is filled anew from the widest fill cell down, and so is what it leaves of the span of
# each removed cell, whose place the start database gives. Every site that the start covered is covered again,
# and fill changes only under added cells and in the removed cells' places.
set taken [dict create]
set list [open [stage_file reports/eco_added.txt]]
foreach line [split [read $list] \n] {
    if {[llength $line] == 0} {
        continue
    }
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "eco fill: added cell [lindex $line 0] not found"
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
close $list

set fill_masters {}
foreach name $::env(FILL_CELLS) {
    lappend fill_masters [list [[$db findMaster $name] getWidth] $name]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

# the parts of the span from x to end in row y that no added cell takes
proc free_pieces {taken x end y} {
    set free [list [list $x $end]]
    if {[dict exists $taken $y]} {
        foreach cell [dict get $taken $y] {
            lassign $cell cell_start cell_end
            set pieces {}
            foreach piece $free {
                lassign $piece start stop
                if {$cell_end <= $start || $cell_start >= $stop} {
                    lappend pieces $piece
                    continue
                }
                if {$cell_start > $start} {
                    lappend pieces [list $start $cell_start]
                }
                if {$cell_end < $stop} {
                    lappend pieces [list $cell_end $stop]
                }
            }
            set free $pieces
        }
    }
    return $free
}

# new fill cells over each piece, widest first; returns the number placed
proc fill_pieces {block db fill_masters pieces y orient first} {
    set added 0
    foreach piece $pieces {
        lassign $piece start stop
        while {$start < $stop} {
            set placed 0
            foreach fill $fill_masters {
                lassign $fill width fill_name
                if {$start + $width <= $stop} {
                    set inst [odb::dbInst_create $block [$db findMaster $fill_name] ECO_FILLER_[expr {$first + $added}]]
                    $inst setOrient $orient
                    $inst setLocation $start $y
                    $inst setPlacementStatus PLACED
                    incr added
                    set start [expr {$start + $width}]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "eco fill: a gap of [expr {$stop - $start}] database units at $start $y takes no fill cell"
            }
        }
    }
    return $added
}

set restored 0
set dropped {}
set added 0
set list [open [stage_file reports/eco_fillers.txt]]
foreach line [split [read $list] \n] {
    if {[llength $line] == 0} {
        continue
    }
    lassign $line name master x y orient
    set end [expr {$x + [[$db findMaster $master] getWidth]}]
    set free [free_pieces $taken $x $end $y]
    if {$free eq [list [list $x $end]]} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    lappend dropped $name
    incr added [fill_pieces $block $db $fill_masters $free $y $orient $added]
}
close $list

# the removed cells' places, from the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]
set removed 0
set removed_added 0
# ECO_REMOVED_LIST names another list, for the bad input of the coverage check below
if {[info exists ::env(ECO_REMOVED_LIST)]} {
    set removed_list $::env(ECO_REMOVED_LIST)
} else {
    set removed_list [stage_file reports/eco_removed.txt]
}
set list [open $removed_list]
foreach line [split [read $list] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} {
        continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] ne "NULL"} {
        error "eco fill: removed cell $name is still in the database"
    }
    set inst [$start_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco fill: removed cell $name is not in the start database"
    }
    set box [$inst getBBox]
    set free [free_pieces $taken [$box xMin] [$box xMax] [$box yMin]]
    # fill cells take the row's orientation, which a flipped cell's mirror about y keeps
    set orient [dict get {R0 R0 MY R0 MX MX R180 MX} [$inst getOrient]]
    set placed [fill_pieces $block $db $fill_masters $free [$box yMin] $orient $added]
    incr added $placed
    incr removed_added $placed
    incr removed
}
close $list

# The rows are covered as in the start: the standard cells, fill among them, take the same total width. A place
# left open (a removed cell's not filled, say) breaks the NWell rules. It fails on its bad input from tests/cases:
#   ECO_REMOVED_LIST=tests/cases/eco_removed_short.txt on the 115 MHz ECO's route stage
proc row_cover {block} {
    set total 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE* $type] || [string match ENDCAP* $type]} {
            incr total [[$inst getMaster] getWidth]
        }
    }
    return $total
}
set start_cover [row_cover $start_block]
set cover [row_cover $block]
odb::dbDatabase_destroy $start_db
if {$cover != $start_cover} {
    error "eco fill: the rows' cells take $cover database units of width, the start's $start_cover"
}
puts "eco fill: rows covered as in the start, $cover database units of cell width"
puts "eco fill: $restored fillers restored, [llength $dropped] taken out under added cells, $removed removed cells' places filled, $added new fillers ($removed_added of them in removed cells' places)"
set report [open [stage_file reports/eco_fillers_removed.txt] w]
puts $report [join [lsort $dropped] \n]
close $report

global_connect
check_placement -verbose
report_design_area
write_db [stage_file 5_4_eco.odb]
