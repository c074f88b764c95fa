# Release 1.3's final stage: flow/scripts/final.tcl, whose lines are release 1.1's and held unchanged by
# check-release-inputs, reading the database of release 1.3's last closing round (FINAL_INPUT) in place of the ECO
# stage's.
set file [open $::env(PROJECT_ROOT)/flow/scripts/final.tcl]
set script [read $file]
close $file
if {[regsub -all {\[stage_file 5_4_eco\.odb\]} $script "\[stage_file $::env(FINAL_INPUT).odb\]" script] != 1} {
    error "final_r13: flow/scripts/final.tcl does not read 5_4_eco.odb exactly once"
}
eval $script
