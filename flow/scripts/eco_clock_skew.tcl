# Release 1.3's skew edit, made by flow/scripts/eco_r13.tcl inside a closing round on the routed database.
#
# The own check's skew is the spread of clk_syn's late arrivals at the slow corner over the core tree's sinks,
# memories included, with a limit of 0.6 ns (SKEW_LIMIT). The balancing stages set the branches from placement
# estimates; on the routed layouts of release 1.3 one sink on a macro's far side came out 0.14 ns (115 MHz) and
# 0.07 ns (grade) later than every other, and the engine's memory-access registers earliest, for 0.608 and 0.613 ns
# of skew. Here every group of sinks that one clock buffer drives (a leaf, or a far-side buffer) whose earliest
# sink arrives more than SKEW_TARGET before the tree's latest sink gets a delay cell in front of its buffer, which
# moves the whole group later by about one cell delay and leaves the latest sink where it is. The arrivals are
# those of the round's extracted parasitics. Repair then mends the hold and setup that the move changes.
source $::env(PROJECT_ROOT)/flow/scripts/clock_tree.tcl

set skew_target $::env(SKEW_TARGET)
set delay_cell sg13g2_buf_2
set block [ord::get_db_block]

# the core tree's sinks, as the own check counts them: the registers that scan replacement marked as the largest
# tree's, and the memories' clock pins
set trees [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_tree]
    if {$property ne "NULL"} {
        dict incr trees [$property getValue]
    }
}
set core_tree [lindex [lsort -integer -decreasing -stride 2 -index 1 $trees] 0]
set buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
set groups [dict create]
foreach sink [clock_sinks $buffers] {
    lassign $sink iterm group
    set inst [$iterm getInst]
    set property [odb::dbStringProperty_find $inst scan_tree]
    if {!([[$inst getMaster] isBlock] || ($property ne "NULL" && [$property getValue] eq $core_tree))} {
        continue
    }
    set late [latency [pin_of $iterm] clk_syn max]
    if {$late eq ""} {
        continue
    }
    dict lappend groups $group [expr {1e9 * $late}]
}
if {[dict size $groups] == 0} {
    error "eco skew: no sink of the core tree has a clk_syn arrival"
}
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $groups]]]
set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $groups]]]
puts [format "eco skew: core tree %s, %d groups, latest %.3f ns, earliest %.3f ns, skew %.3f ns, target %.3f ns" \
    $core_tree [dict size $groups] $latest $earliest [expr {$latest - $earliest}] $skew_target]

set ::clock_delays [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkdly_*]]
set moved 0
foreach group [lsort [dict keys $groups]] {
    set first [tcl::mathfunc::min {*}[dict get $groups $group]]
    if {$first >= $latest - $skew_target} {
        continue
    }
    set inst [$block findInst $group]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "eco skew: group $group is not driven by a clock buffer"
    }
    set rule [[[$inst findITerm A] getNet] getNonDefaultRule]
    insert_delay $inst A $delay_cell
    set net [[$inst findITerm A] getNet]
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    puts [format "eco skew: %s in front of %s (%d sinks, earliest %.3f ns)" $delay_cell $group \
        [llength [dict get $groups $group]] $first]
    incr moved
}
puts "eco skew: $moved groups moved"
