set file [open [lindex $argv 0]]
set lines [split [read -nonewline $file] \n]
close $file

# The grade's utilization on the fixed outline is reported, and every other item of check_floorplan.tcl holds.
set reported 0
set tolerated 0
set failures 0
set listed ""
foreach line $lines {
    if {[regexp {^(pass|FAIL)  (settings: CORE_UTILIZATION|utilization:)(.*)$} $line -> verdict item text]} {
        puts "report  $item$text"
        incr reported
        incr tolerated [expr {$verdict eq "FAIL"}]
    } elseif {[regexp {^FLOORPLAN CHECK (PASS|FAIL: ([0-9]+) items)$} $line -> verdict count]} {
        set listed [expr {$verdict eq "PASS" ? 0 : $count}]
    } else {
        incr failures [string match FAIL* $line]
        puts $line
    }
}

# A log without its verdict line or without both utilization items comes from a check that stopped early.
if {$listed eq "" || $reported != 2 || $listed != $failures + $tolerated} {
    puts "FLOORPLAN CHECK FAIL: check_floorplan.tcl stopped early ($reported of 2 utilization items, verdict '$listed')"
    exit 1
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS, utilization reported"
