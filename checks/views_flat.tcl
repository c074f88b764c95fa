set corner $::env(VIEWS_CORNER)
set sram_corner [string map {m40C m55C} $corner]
set design $::env(DESIGN_NAME)
set view $::env(VIEWS_DIR)/$design

# the hand-off netlist, parasitics and constraints, timed flat
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_verilog $view.v
link_design $design
read_spef ${view}_$corner.spef
read_sdc ${view}_$::env(VIEWS_MODE).sdc

if {![info exists ::env(VIEWS_FIGURES)]} {
    puts "constraints of $::env(VIEWS_MODE) read"
    exit
}

# the block's derates stay in, as they do in the models
source $::env(PROJECT_ROOT)/flow/scripts/views_figures.tcl
write_view_figures $::env(VIEWS_FIGURES) {inputs outputs insertion}
puts "figures written to $::env(VIEWS_FIGURES)"
