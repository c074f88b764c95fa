set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The clock of a register is traced back through buffers, inverters and clock gates to the cell or port that
# drives its tree. In shift mode only the two test muxes carry scan_clk.
proc register_tree {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(s?lgcp)_} $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$cell findITerm A]
        } else {
            return [$cell getName]
        }
    }
}

set scan_clock_net [[$block findBTerm scan_clk] getNet]
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set scan_roots {}
foreach iterm [$scan_clock_net getITerms] {
    lappend scan_roots [[$iterm getInst] getName]
}

set replaced 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master]} {
        if {[regexp {^sg13g2_s?d[fl]} $master]} {
            lappend unscanned "[$inst getName] ($master)"
        }
        continue
    }
    set root [register_tree $inst]
    if {$root ni $scan_roots} {
        lappend unscanned "[$inst getName] (clocked from $root)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters $master]]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    odb::dbStringProperty_create $scan_inst scan_tree $root
    incr replaced
}

puts "scan replacement: $replaced registers replaced, [llength $unscanned] left out"
foreach entry $unscanned {
    puts "  left out: $entry"
}
