source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage [stage_file 2_floorplan.odb]

# supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# TopMetal1 carries the block's supply pins. TopMetal2 is left to the chip, which feeds these straps from above.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(GRID_STRAP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(GRID_STRAP_LAYER) -width 4.0 -pitch 50.4 -offset 10.0
add_pdn_connect -grid core -layers [list Metal1 $::env(GRID_STRAP_LAYER)]

# memory grids
# The memories bring VDD!, VDDARRAY! and VSS! up on Metal4, upright, so Metal5 straps cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_*} -halo $::env(MACRO_HALO)
add_pdn_stripe -grid memories -layer $::env(MACRO_STRAP_LAYER) -width 2.2 -pitch 15.0 -offset 4.0
add_pdn_connect -grid memories -layers [list Metal4 $::env(MACRO_STRAP_LAYER)]
add_pdn_connect -grid memories -layers [list $::env(MACRO_STRAP_LAYER) $::env(GRID_STRAP_LAYER)]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file 3_pdn.odb]
