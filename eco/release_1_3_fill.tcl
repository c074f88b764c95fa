source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage [stage_file 7_2_route.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# fill
# The start's fillers come back under their own names wherever no added cell overlaps them. What an added cell
# leaves of a filler's span is filled anew from the widest fill cell down, so fill changes only under added cells.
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
    if {$free eq [list [list $x $end]]} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    lappend dropped $name
    foreach piece $free {
        lassign $piece start stop
        while {$start < $stop} {
            set placed 0
            foreach fill $fill_masters {
                lassign $fill width fill_name
                if {$start + $width <= $stop} {
                    set inst [odb::dbInst_create $block [$db findMaster $fill_name] ECO_FILLER_$added]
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
}
close $list
puts "eco fill: $restored fillers restored, [llength $dropped] taken out under added cells, $added new fillers"
set report [open [stage_file reports/eco_fillers_removed.txt] w]
puts $report [join [lsort $dropped] \n]
close $report

global_connect
check_placement -verbose
report_design_area
write_db [stage_file 5_4_eco.odb]
