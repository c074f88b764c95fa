# deliberately wrong input: the grade's database with one ADC pin moved 8.40 um north along the west edge
read_db $::env(DROP_IN_SOURCE)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm {adc_a_data[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 8.40]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners

write_db $::env(DROP_IN_TARGET)
