# Deliberately wrong for make check-floorplan-bad: the die grown 20 um east
# of the frozen outline (2,712.80 x 1,806.84 um, 4,901,604 um2)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(2712.80 * $dbu)}] [expr {round(1806.84 * $dbu)}]]
