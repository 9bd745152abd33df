# Bad input for check_floorplan: the floorplan widened by 3.456 um

set db [odb::dbDatabase_create]
odb::read_db $db $::env(ITP_FLOORPLAN_DB)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set grow [expr {round(3.456 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
odb::write_db $db $::env(ITP_CASE_DB)
puts "case: wrote $::env(ITP_CASE_DB) with the die 3.456 um wider"
