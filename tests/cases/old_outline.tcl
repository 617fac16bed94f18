# Writes the placed layout with the die of the earlier outline, 248.4 x 196.56 um with the
# core inset 2.16 um at every edge, for check-floorplan-case.
read_db $::env(BUILD_DIR)/place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] - round(2.16 * $dbu)}]
set y0 [expr {[$core yMin] - round(2.16 * $dbu)}]
$block setDieArea [odb::Rect $x0 $y0 [expr {$x0 + round(248.4 * $dbu)}] [expr {$y0 + round(196.56 * $dbu)}]]

write_db $::env(CASE_DIR)/old_outline.odb
