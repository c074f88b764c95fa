foreach library $env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $env(POWER_NETLIST)
link_design canakkale_pns

set ::SIGNOFF_MODE syn
set ::clock_tree_built 1
read_sdc $env(POWER_SDC)

if {$env(POWER_SPEF) ne ""} {
    read_spef $env(POWER_SPEF)
    report_parasitic_annotation
}

# activity of the window, one pin a line: name, transitions per ns, duty
set loaded 0
set missing 0
set activity [open $env(POWER_ACTIVITY)]
while {[gets $activity line] >= 0} {
    lassign $line name density duty
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {$missing < 10} {
            puts "no pin $name"
        }
        incr missing
        continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr loaded
}
close $activity
puts "activity loaded $loaded missing $missing"

report_activity_annotation
report_power
report_power -format json -digits 6 > $env(POWER_REPORT).json
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
puts "macros [llength $macros]"
report_power -instances $macros -format json -digits 6 > $env(POWER_REPORT)_macros.json
