proc views_ns {seconds} {
    return [format %.5f [expr {1e9 * $seconds}]]
}

# Port timing of the loaded design as a timing model sees it, one figure a line. sections names what is written:
# inputs (setup and hold at each input, paths through to outputs), outputs (clock to output, late and early) and
# insertion (clock latency to the registers and macros).
proc write_view_figures {path sections} {
    # arrivals are searched again after a change of the derates
    find_timing_paths -path_delay min_max
    set figures [open $path w]

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    # Setup and hold at an input, as the model defines them: the data delay from the port against the capture
    # clock's latency from its own port, plus the check's library margin, worst over every endpoint of that edge.
    foreach port [expr {"inputs" in $sections ? [get_ports -quiet *] : {}}] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in $clock_ports} {
            continue
        }
        set found 0
        set launch {}
        foreach transition {rise fall} {
            foreach side {max min} {
                set worst [dict create]
                foreach path [find_timing_paths -${transition}_from $port -path_delay $side \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                    set endpoint [get_property $path endpoint]
                    lappend launch [get_name [get_property $path startpoint_clock]]
                    set start [get_property [lindex [get_property $path points] 0] arrival]
                    set delay [expr {1e9 * [$path data_arrival_time] - $start}]
                    if {[get_property $endpoint is_port]} {
                        puts $figures [format "through %s %s %s %s %.5f" $name $transition $side \
                                           [get_full_name $endpoint] $delay]
                        continue
                    }
                    set edge [$path target_clk_edge]
                    if {$edge eq "NULL"} {
                        continue
                    }
                    set latency [expr {1e9 * [$path target_clk_delay]}]
                    set margin [expr {1e9 * [$path margin]}]
                    set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency + $margin - $delay}]
                    set key [list [get_name [$path target_clk]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
                    if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $value [get_full_name [get_property $path endpoint]]]
                    }
                }
                dict for {key entry} $worst {
                    lassign $entry value endpoint
                    puts $figures [format "%s %s %s %s %s %.5f %s" [expr {$side eq "max" ? "setup" : "hold"}] \
                                       $name $transition {*}$key $value $endpoint]
                    set found 1
                }
            }
        }
        if {!$found} {
            puts $figures "untimed $name"
        }
        foreach clock [lsort -unique $launch] {
            puts $figures "launch $name $clock"
        }
    }

    # clock to output, late and early, for each launching clock edge
    foreach port [expr {"outputs" in $sections ? [get_ports -quiet *] : {}}] {
        if {[get_property $port direction] ne "output"} {
            continue
        }
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set arrivals [dict create]
        foreach transition {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
                        continue
                    }
                    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
                    set key [list $transition $clock $clock_edge $side]
                    if {![dict exists $arrivals $key]} {
                        dict set arrivals $key $time
                    } else {
                        dict set arrivals $key [tcl::mathfunc::$side $time [dict get $arrivals $key]]
                    }
                }
                $paths finish
            }
        }
        if {![dict size $arrivals]} {
            puts $figures "untimed $name"
        }
        dict for {key time} $arrivals {
            lassign $key transition clock clock_edge side
            puts $figures [format "output %s %s %s %s %s %s" $name $transition $clock $clock_edge $side \
                               [views_ns $time]]
        }
    }

    # insertion of each clock to the clock pins of registers and macros, rising at the port and at the pin
    set insertion [dict create]
    foreach pin [expr {"insertion" in $sections ? [sta::all_registers -clock_pins] : {}}] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \^(?:max|min) (\S+) \^ } [$path tag] -> clock]} {
                    continue
                }
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                set key [list $clock $side]
                if {![dict exists $insertion $key]} {
                    dict set insertion $key $time
                } else {
                    dict set insertion $key [tcl::mathfunc::$side $time [dict get $insertion $key]]
                }
            }
            $paths finish
        }
    }
    dict for {key time} $insertion {
        puts $figures [format "insertion %s %s %s" {*}$key [views_ns $time]]
    }
    close $figures
}
