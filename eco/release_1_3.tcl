source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set new_cells {}
set old_nets {}
set touched [dict create]

# incremental session
# Fill is taken out for the session and put back by eco_fill.tcl wherever no new cell stands.
set report [open [stage_file reports/eco_fillers.txt] w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        puts $report [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $report
remove_fillers
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    return $net
}

# A register that resets to 1 is built from a flop that resets to 0, with its value held inverted (Yosys's
# $_DFF_PN1_ and $_DFFE_PN1P_ names keep the reset value). register_output gives the output of a register held as
# it is, and inverted_register_output that of one held inverted.
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    set inst [lindex $found 0]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "eco: $pattern drives no net"
    }
    return [list $net [regexp {\$_S?DFFE?_[NP][NP]1[NP]?_$} [$inst getName]]]
}

proc register_output {pattern} {
    lassign [find_register $pattern] net inverted
    if {$inverted} {
        error "eco: $pattern holds its value inverted"
    }
    return $net
}

proc inverted_register_output {pattern} {
    lassign [find_register $pattern] net inverted
    if {!$inverted} {
        error "eco: $pattern holds its value as it is"
    }
    return $net
}

# The gates of a register's next-state logic, back to other registers and ports, given its output net.
proc input_cone {net} {
    set cone [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pending [list [[[$iterm getInst] findITerm D] getNet]]
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $cone [$inst getName]]
                || [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                continue
            }
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $cone
}

# Loads of a net, through the buffers that repair put on it, whose cells match a pattern and are not among the
# cells given as kept. Scan inputs and lockup latches stay on the net, since the scan chains are not changed.
proc logic_loads {net pattern {kept {}}} {
    set loads {}
    set others 0
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"
                      || [string match scan_lockup_* [$inst getName]] || [dict exists $kept [$inst getName]]} {
                continue
            } elseif {[string match $pattern [$inst getName]]} {
                lappend loads $iterm
            } else {
                incr others
            }
        }
    }
    if {[llength $loads] == 0} {
        error "eco: no load of [$net getName] matches $pattern"
    }
    puts "eco: [$net getName] has [llength $loads] loads in $pattern and $others other logic loads"
    return $loads
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    $net setSigType SIGNAL
    return $net
}

proc new_gate {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name ($master) could not be made"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        dict set ::touched [$net getName] 1
    }
    lappend ::new_cells $inst
    return $inst
}

proc move_loads {loads net} {
    foreach iterm $loads {
        lappend ::old_nets [$iterm getNet]
        dict set ::touched [[$iterm getNet] getName] 1
        dict set ::touched [$net getName] 1
        $iterm disconnect
        $iterm connect $net
    }
}

# residual input valid
# The residual register takes a sample only after an open cycle of the phase path.
set align_valid [register_output {u_align_loop/out_valid$*}]
set path_clocked [register_output {u_core_control/path_clocked$*}]
set loads [logic_loads $align_valid u_residual_out/*]
set residual_in_valid [new_net eco_residual_in_valid]
new_gate u_residual_out/eco_in_valid sg13g2_and2_1 [list A $align_valid B $path_clocked X $residual_in_valid]
move_loads $loads $residual_in_valid

# good run
# A sample that is both good and bad ends the good run. The register's own hold path keeps reading it as it is. A
# gate of that path that also feeds the good run (an inverter of good, at the grade) is copied for the good run's
# loads, and the copy reads the new net.
set good [register_output {u_align_loop/good$*}]
set bad [register_output {u_align_loop/bad$*}]
set hold_path [input_cone $good]
set loads [logic_loads $good u_align_loop/* $hold_path]
set good_kept [new_net eco_good_kept]
new_gate u_align_loop/eco_good_kept sg13g2_nor2b_1 [list A $bad B_N $good Y $good_kept]
move_loads $loads $good_kept
foreach iterm [$good getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $hold_path [$inst getName]]} {
        continue
    }
    set output ""
    set shared {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set output [$pin getNet]
        }
    }
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![dict exists $hold_path [[$load getInst] getName]]
            && [[$load getMTerm] getName] ne "SCD"} {
            lappend shared $load
        }
    }
    if {[llength $shared] == 0} {
        continue
    }
    set copy_net [new_net [$output getName]_eco_good]
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
            continue
        }
        set net [expr {[$pin isOutputSignal] ? $copy_net : [$pin getNet]}]
        if {$net eq $good} {
            set net $good_kept
        }
        lappend pins [[$pin getMTerm] getName] $net
    }
    new_gate [$inst getName]_eco_good [[$inst getMaster] getName] $pins
    move_loads $shared $copy_net
    puts "eco: [$inst getName] of good's hold path also feeds [llength $shared] other loads, which take a copy of it"
}

# memory access start
# An access starts only with the access and field crossings idle and no resend due. resend_q resets to 1, so its
# register holds it inverted and gives "no resend due" as it is.
set access_idle [find_net access_idle]
set bundle_idle [find_net bundle_idle]
set no_resend [inverted_register_output {u_apb_regfile/resend_q$*}]
set loads [logic_loads $access_idle u_apb_regfile/*]
set access_ready [new_net eco_access_ready]
new_gate u_apb_regfile/eco_access_ready sg13g2_and3_1 [list A $access_idle B $bundle_idle C $no_resend X $access_ready]
move_loads $loads $access_ready

# write pointer
# The pointer's next-state logic is taken from the synthesized patched RTL (flow/scripts/eco_cone.py), since a
# restart now holds the pointer where it cleared it before.
source $::env(ECO_CONE)
proc cone_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            return [expr {$net eq "NULL" ? [new_net $name] : $net}]
        }
        register {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: cone register $name not found"
            }
            return [[$inst findITerm $pin] getNet]
        }
        top {
            return [find_net $name]
        }
    }
    error "eco: cone boundary $reference is not a register, a top net or a new net"
}
foreach gate $cone_gates {
    lassign $gate name master output_pin output inputs
    set pins [list $output_pin [cone_net $output]]
    foreach {pin input} $inputs {
        lappend pins $pin [cone_net $input]
    }
    new_gate $name $master $pins
}
foreach register $cone_registers {
    lassign $register name next
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cone register $name not found"
    }
    set d [$inst findITerm D]
    move_loads [list $d] [cone_net $next]
}
puts "eco: write pointer cone of [llength $cone_gates] gates for [llength $cone_registers] registers"

# dead gates
# Gates and buffers whose outputs lost every load are removed, back to the first gate that still drives another.
set removed {}
set pending [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {$driver eq "" || ![regexp {^sg13g2_(a2|o2|and|or|nand|nor|xor|xnor|inv|mux|buf)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [[$iterm getNet] getName]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead cells removed"
set report [open [stage_file reports/eco_removed.txt] w]
puts $report [join [lsort $removed] \n]
close $report

# placement
# A new cell starts at the mean place of the cells that it connects to, new ones after the old ones, and is
# legalized into a free site with every other cell locked.
set places [dict create]
foreach round {1 2 3} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $places [$neighbour getName]]} {
                    lassign [dict get $places [$neighbour getName]] x y
                } elseif {[$neighbour getPlacementStatus] ne "NONE" && [lsearch -exact $new_cells $neighbour] < 0} {
                    lassign [center $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [center $inst] legal_x legal_y
    puts [format "eco place %s %s %.1f um from its start" [$inst getName] [[$inst getMaster] getName] \
        [expr {[ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]}]]
}
check_placement -verbose

# global routing of the changed nets
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco wires: [dict size $touched] nets changed, $destroyed routed wires removed"
global_route -end_incremental -congestion_report_file [stage_file reports/eco_congestion.rpt]
write_db [stage_file 7_1_edit.odb]
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
    exit
}

# detailed routing
# Nets under the clock rule lose their wires too, since incremental routing breaks the connectivity of such nets
# whose wires it keeps (DRT-0206 on run 012's trunks). The router can stop on a pin without an access point
# (DRT-1231) on a net that was not changed: that net loses its wire too and the routing starts again.
set_thread_count $::env(NUM_CORES)
proc route_changed_nets {report} {
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        if {![catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 -output_drc $report} message]} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error $message
        }
        set split [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] eq "NULL"} {
            error "DRT-1231 at $pin, whose net [$net getName] has no wire left: $message"
        }
        puts "eco route: DRT-1231 at $pin, net [$net getName] loses its wire (attempt $attempt)"
        odb::dbWire_destroy [$net getWire]
    }
    error "detailed routing still stops on pins without access points after 5 attempts"
}
route_changed_nets [stage_file reports/eco_route_drc.rpt]

# antennas
# Up to three rounds of diodes, each legalized with every other cell locked and routed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set present [dict create]
    foreach inst [$block getInsts] {
        dict set present [$inst getName] [$inst getPlacementStatus]
    }
    repair_antennas -ratio_margin 10
    foreach inst [$block getInsts] {
        if {[dict exists $present [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend new_cells $inst
            puts "eco antenna: [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    detailed_placement
    dict for {name status} $present {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
    route_changed_nets [stage_file reports/eco_antenna_drc.rpt]
}
check_antennas -report_file [stage_file reports/eco_antenna.rpt]
global_connect
write_db [stage_file 7_2_route.odb]
set report [open [stage_file reports/eco_added.txt] w]
foreach inst $new_cells {
    puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report

