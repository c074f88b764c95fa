source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
load_stage $::env(STAGE_ODB)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -max

# The latency of a rising edge of the clock at a pin, at the slow corner, late (max) or early (min), derates included.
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

# sinks by tree
# The trees are named by the cell at their root, as scan replacement recorded it. The memories hang on the core
# tree, the largest one.
set block [ord::get_db_block]
set sinks [dict create]
set memory_pins {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_tree]
    if {$property ne "NULL"} {
        dict lappend sinks [$property getValue] [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    } elseif {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend memory_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set core_tree [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {tree pins} $sinks {llength $pins}]] 0]
dict lappend sinks $core_tree {*}$memory_pins

switch $mode {
    syn { set clocks [list $core_tree clk_syn] }
    ref { set clocks [list $core_tree clk_ref] }
    shift { set clocks [concat {*}[lmap tree [dict keys $sinks] {list $tree scan_clk}]] }
}
if {$mode ne "shift"} {
    foreach tree [dict keys $sinks] {
        foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
            if {[[$iterm getInst] getName] eq $tree} {
                lappend clocks $tree pclk
            }
        }
    }
}

set late_all {}
set failed 0
foreach {tree clock} $clocks {
    set late {}
    set early {}
    foreach pin [dict get $sinks $tree] {
        set value [latency $pin $clock max]
        if {$value ne ""} {
            lappend late $value
            lappend early [latency $pin $clock min]
        }
    }
    if {![llength $late]} {
        puts "FAIL mode $mode: $clock reaches none of the $tree sinks"
        set failed 1
        continue
    }
    lappend late_all {*}$late
    set insertion [expr {1e9 * [tcl::mathfunc::max {*}$late]}]
    set shortest [expr {1e9 * [tcl::mathfunc::min {*}$late]}]
    set earliest [expr {1e9 * [tcl::mathfunc::min {*}$early]}]
    set skew [expr {$insertion - $shortest}]
    set verdict [expr {$insertion <= $::env(INSERTION_LIMIT) && $skew <= $::env(SKEW_LIMIT) ? "pass" : "FAIL"}]
    if {$mode eq "shift"} {
        set verdict "-"
    } elseif {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "mode %s: %s through %s, %d sinks, insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), late max to early min %.3f ns, %s" \
        $mode $clock $tree [llength $late] $insertion $::env(INSERTION_LIMIT) $skew \
        $::env(SKEW_LIMIT) [expr {$insertion - $earliest}] $verdict]
}
if {$mode eq "shift"} {
    set skew [expr {1e9 * ([tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all])}]
    set verdict [expr {$skew <= $::env(SKEW_LIMIT) ? "pass" : "FAIL"}]
    puts [format "mode shift: scan_clk over every tree, skew %.3f ns (limit %.2f), %s" $skew $::env(SKEW_LIMIT) $verdict]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
if {$failed} {
    puts "FAIL clock tree in mode $mode"
    exit 1
}
