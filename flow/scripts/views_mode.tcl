set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sram_corner [string map {m40C m55C} $corner]

# one corner a session, so that no arc takes another corner's latency
define_corners $corner
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# The ports are left bare. A driving cell would be counted into every arc, and drivers and loads belong to the chip.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::views_bare_ports 1
read_sdc $::env(SDC_FILE)

if {[info exists ::env(VIEWS_MODEL)]} {
    set model $::env(VIEWS_MODEL).new
    write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner -cell_name $::env(DESIGN_NAME) $model
    set file [open $model]
    set text [read $file]
    close $file

    # The model gives the supply ports as signal inputs. They become supply pins, at the corner's voltage.
    if {![regexp {\n( *)nom_voltage *: *([0-9.]+);\n} $text -> indent voltage]} {
        error "the model has no nominal voltage"
    }
    set maps ""
    foreach net [[ord::get_db_block] getNets] {
        set type [$net getSigType]
        if {$type ni {POWER GROUND} || [llength [$net getBTerms]] == 0} {
            continue
        }
        set name [$net getName]
        append maps "${indent}voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
        set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }"
        if {![regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $supply text]} {
            error "the model has no pin $name"
        }
    }
    regsub {\n( *)nom_voltage} $text "\n$maps\\1nom_voltage" text
    set file [open $::env(VIEWS_MODEL) w]
    puts -nonewline $file $text
    close $file
    file delete $model

    # write_timing_model sets the derates aside and gives only the late clock to output, so the figures of both
    # sides are taken with the derates and again without them, for views_pair.py
    source $::env(PROJECT_ROOT)/flow/scripts/views_figures.tcl
    write_view_figures $::env(VIEWS_MODEL).derated {inputs outputs insertion}
    unset_timing_derate
    write_view_figures $::env(VIEWS_MODEL).bare {outputs insertion}
}
if {[info exists ::env(VIEWS_SDC)]} {
    write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
}
