read_db $::env(ODB)

# Widen the die by 0.054 um to the east, one site, so that its width is no longer a whole number of reserved M7
# track periods (0.192 um). The floorplan check must fail on the die width and on nothing else.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * $dbu)}] [$die yMax]]
write_db $::env(BAD)
