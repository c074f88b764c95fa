# deliberately wrong edit: die and core one row taller, as floorplan.tcl draws them at 53% once the cells grow
set block [ord::get_db_block]
set row [ord::microns_to_dbu 3.78]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row}]]
