proc pin_of {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The latest (max) or earliest (min) arrival of a rising edge of a clock at a pin, at the slow corner.
proc latency {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ (\S+) \^} [$path tag] -> path_clock] && $path_clock eq $clock} {
            set time [$path arrival]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
    }
    $paths finish
    return $found
}

# Clock pins of registers, latches and memories, with the branch above each: the first clock gate or named
# branch buffer met on the way up, else the cell that starts the tree.
proc clock_sinks {branch_cells} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set names {A_CLK B_CLK}
        } elseif {[$master isSequential] && ![regexp {lgcp} [$master getName]]} {
            set names {CLK GATE GATE_N}
        } else {
            continue
        }
        foreach name $names {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set branch ""
            set up $iterm
            for {set depth 0} {$depth < 64} {incr depth} {
                set driver [driver_of [$up getNet]]
                if {$driver eq ""} {
                    break
                }
                set cell [$driver getInst]
                if {[$cell getName] in $branch_cells} {
                    set branch [$cell getName]
                    break
                }
                set cell_master [[$cell getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell_master]} {
                    set up [$cell findITerm A]
                } elseif {[regexp {^sg13g2_s?lgcp} $cell_master]} {
                    set up [$cell findITerm CLK]
                } else {
                    set branch [$cell getName]
                    break
                }
            }
            lappend sinks [list $iterm $branch]
        }
    }
    return $sinks
}

# latest and earliest arrival of a clock over each branch, in ns
proc branch_latencies {sinks clock} {
    set result [dict create]
    foreach sink $sinks {
        lassign $sink iterm branch
        set pin [pin_of $iterm]
        set late [latency $pin $clock max]
        if {$late eq ""} {
            continue
        }
        set late [expr {1e9 * $late}]
        if {![dict exists $result $branch]} {
            dict set result $branch [list $late $late 0]
        }
        lassign [dict get $result $branch] latest earliest count
        dict set result $branch [list [expr {max($latest, $late)}] [expr {min($earliest, $late)}] [incr count]]
    }
    return $result
}

proc report_branches {title latencies} {
    puts "clock tree, $title:"
    foreach branch [lsort [dict keys $latencies]] {
        lassign [dict get $latencies $branch] latest earliest count
        puts [format "  %-44s %5d sinks  latest %.3f ns  earliest %.3f ns  spread %.3f ns" $branch $count $latest $earliest \
            [expr {$latest - $earliest}]]
    }
}

# Recursive bisection of placed items ({object x y}) into groups of at most a capacity each, every cut across the
# longer side of the items' spread, so that each group covers a compact region.
proc bisect {items groups capacity} {
    if {$groups <= 1} {
        return [list $items]
    }
    set count [llength $items]
    set first_groups [expr {$groups / 2}]
    set second_groups [expr {$groups - $first_groups}]
    set first_count [expr {round(double($count) * $first_groups / $groups)}]
    set first_count [expr {max($count - $capacity * $second_groups, min($capacity * $first_groups, $first_count))}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$across >= $up ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    return [concat [bisect [lrange $sorted 0 [expr {$first_count - 1}]] $first_groups $capacity] \
        [bisect [lrange $sorted $first_count end] $second_groups $capacity]]
}

# The point of the items' bounding box nearest to a parent, so that a path from the root runs towards each sink
# without turning back.
proc nearest_point {items parent_x parent_y} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x [expr {min(max($parent_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($parent_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    return [list $x $y]
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block clk_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    place_near $buffer $x $y
    incr ::clock_buffers
    return $output
}

# A leaf group whose centroid falls on a memory or its halo has sinks on both sides of it. Run 012 put such a
# leaf at the centroid, legalization moved it out past the macro's far edge, and its wires ran around the macro to
# the sinks on the other side (clk_engine_0_2_3_7: 0.20 pF, 184.8 ps at three registers at typical against 150).
# The group is split across the macro's longer axis: the larger side keeps the leaf at its own centroid, and the
# smaller side gets a buffer of its own at its centroid, driven by the leaf, so that one wire crosses instead of
# several and no buffer drives more than eight pins. Returns the group, or its larger and smaller side.
proc split_at_macro {group} {
    if {![info exists ::clock_macro_boxes]} {
        set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
        set ::clock_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::clock_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
    }
    lassign [centroid $group] x y
    foreach box $::clock_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        if {$x1 - $x0 >= $y1 - $y0} {
            set axis 2
            set middle [expr {($y0 + $y1) / 2}]
        } else {
            set axis 1
            set middle [expr {($x0 + $x1) / 2}]
        }
        set low {}
        set high {}
        foreach item $group {
            if {[lindex $item $axis] < $middle} {
                lappend low $item
            } else {
                lappend high $item
            }
        }
        if {[llength $low] == 0 || [llength $high] == 0} {
            return [list $group]
        }
        if {[llength $low] >= [llength $high]} {
            return [list $low $high]
        }
        return [list $high $low]
    }
    return [list $group]
}

# A tree of fanout eight, built from the top: the sinks are split into eight compact groups, each group gets a
# buffer where its region is nearest to the parent and is split again, down to leaf buffers of eight sinks at
# their centroid.
proc grow {name net items parent_x parent_y} {
    set leaves [expr {([llength $items] + 7) / 8}]
    if {$leaves <= 1} {
        foreach item $items {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        return
    }
    set per_group 8
    while {$per_group * 8 < $leaves} {
        set per_group [expr {$per_group * 8}]
    }
    set groups [expr {($leaves + $per_group - 1) / $per_group}]
    set master $::env(CTS_ROOT_BUF)
    if {$leaves <= 8} {
        set groups $leaves
        set master $::env(CTS_LEAF_BUF)
    }
    set index 0
    foreach group [bisect $items $groups [expr {$leaves <= 8 ? 8 : 8 * $per_group}]] {
        if {$leaves <= 8} {
            lassign [centroid $group] x y
        } else {
            lassign [nearest_point $group $parent_x $parent_y] x y
        }
        if {$leaves <= 8} {
            set parts [split_at_macro $group]
            lassign [centroid [lindex $parts 0]] x y
            set output [clock_buffer ${name}_$index $master $net $x $y]
            foreach item [lindex $parts 0] {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $output
            }
            if {[llength $parts] == 2} {
                lassign [centroid [lindex $parts 1]] far_x far_y
                set far_output [clock_buffer ${name}_${index}_far $master $output $far_x $far_y]
                foreach item [lindex $parts 1] {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $far_output
                }
                incr ::clock_split_leaves
            }
        } else {
            set output [clock_buffer ${name}_$index $master $net $x $y]
            grow ${name}_$index $output $group $x $y
        }
        incr index
    }
}

# Where a sink's clock pin is: a register's pin lies within a few microns of its centre, a memory's clock pins on
# its bottom edge, 68 um below its centre.
proc sink_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [center [$iterm getInst]]
}

# A branch starts with buffers beside its driver, four top groups each, and grows its tree below them.
proc build_branch {name driver_iterm} {
    set net [$driver_iterm getNet]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [sink_point $iterm] x y
            lappend items [list $iterm $x $y]
        }
    }
    set ::clock_buffers 0
    set ::clock_split_leaves 0
    set leaves [expr {([llength $items] + 7) / 8}]
    set per_group 8
    while {$per_group * 8 < $leaves} {
        set per_group [expr {$per_group * 8}]
    }
    set top_groups [expr {($leaves + $per_group - 1) / $per_group}]
    set drivers [expr {($top_groups + 3) / 4}]
    lassign [center [$driver_iterm getInst]] x y
    set index 0
    foreach part [bisect $items $drivers [llength $items]] {
        set output [clock_buffer ${name}_root$index $::env(CTS_ROOT_BUF) $net $x $y]
        grow ${name}_$index $output $part $x $y
        incr index
    }
    puts "clock tree $name: [llength $items] sinks, $::clock_buffers buffers, $drivers beside the driver,\
        $::clock_split_leaves leaves split at a macro"
}

# A delay cell ahead of one clock input, beside its cell.
proc insert_delay {inst pin master} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set name clkdly_[incr ::clock_delays]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setSourceType TIMING
    set output [odb::dbNet_create $block clk_$name]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    lassign [center $inst] x y
    place_near $cell $x $y
}

# A trunk from a clock pin: a chain of buffers a fixed distance apart along the way to the centroid of the pin's
# loads, the last of which drives them all.
proc build_trunk {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [$iterm getInst]] x y
            lappend items [list $iterm $x $y]
        }
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 5]
    set x0 [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y0 [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    lassign [centroid $items] x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $::env(TRUNK_BUF_DISTANCE)])))}]
    set current $net
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {double($length) * $index / $count}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $along)}]
        } else {
            set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise))}]
            set y $y1
        }
        set current [clock_buffer trunk_${port}_$index $::env(CTS_ROOT_BUF) $current $x $y]
    }
    foreach item $items {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $current
    }
    puts "clock trunk $port: $count buffers over [format %.0f [ord::dbu_to_microns $length]] um to [llength $items] loads"
}
