source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_libraries
read_db $::env(SYNTH_ODB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# cells as the floorplan counts them
remove_buffers
source $::env(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# utilization that gives the fixed core
# floorplan.tcl solves (aspect * h - 2 margin) * (h - 2 margin) = area / CORE_UTILIZATION for the die height h and
# rounds the core to rows and sites, so the core target is taken at the fixed die height.
lassign $::env(OUTLINE_CORE) core_x0 core_y0 core_x1 core_y1
set margin $::env(CORE_MARGIN)
set die_height [expr {$core_y1 - $core_y0 + 2 * $margin}]
set core_target [expr {($::env(DIE_ASPECT) * $die_height - 2 * $margin) * ($die_height - 2 * $margin)}]
set utilization [expr {$area / $core_target}]
set file [open $::env(FLOW_DIR)/core_utilization w]
puts $file [format %.9f $utilization]
close $file
puts [format "outline: cells and macros %.0f um2 on a core of %.2f x %.2f um, CORE_UTILIZATION %.6f" \
    $area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $utilization]
