source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_libraries
read_db $::env(SYNTH_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# synthesis buffers
remove_buffers

source $::env(PROJECT_ROOT)/flow/scripts/scan_replace.tcl

# die and core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set die_height [expr {(2.0 * $margin * (1 + $aspect) + sqrt(4.0 * $margin ** 2 * (1 + $aspect) ** 2 - 4.0 * $aspect * (4.0 * $margin ** 2 - $core_target))) / (2.0 * $aspect)}]
set row_height 3.78
set site_width 0.48
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $margin [expr {$core_x0 + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: cells %.0f um2 after scan replacement, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# routing tracks
# The platform's tracks miss the cells' pin grid (0.48 um across, 0.42 um up), which slows pin access in detailed
# routing, so Metal1 to Metal5 get tracks on that grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(PROJECT_ROOT)/flow/scripts/macro_place.tcl

# rows outside the halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl

# clock root at the centre
set root_x [expr {$die_width / 2.0}]
set root_y [expr {$die_height / 2.0}]
place_fixed [[clock_root] getName] $root_x $root_y

# glitch-free mux and source test muxes just south of the root, on the way to the clock pins
# Left to the placer, the mux went 150 um towards its own flops, off the clock path.
set mux u_clock_control/u_clock_mux
place_fixed $mux/u_output_or $root_x [expr {$root_y - 3.78}]
place_fixed $mux/u_syn_and [expr {$root_x - 6.0}] [expr {$root_y - 7.56}]
place_fixed $mux/u_ref_and [expr {$root_x + 6.0}] [expr {$root_y - 7.56}]
place_fixed u_clock_control/u_test_mux_syn/u_cell [expr {$root_x - 8.0}] [expr {$root_y - 11.34}]
place_fixed u_clock_control/u_test_mux_ref/u_cell [expr {$root_x + 8.0}] [expr {$root_y - 11.34}]

write_db [stage_file 2_floorplan.odb]
