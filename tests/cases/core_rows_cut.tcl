read_db $::env(ODB)

# Take the top fifth of the rows out of the core. The core is no longer the frozen one, and the cells stay, so the same
# netlist fills about 66% of the smaller core and the utilization check must also fail on its ceiling.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 5}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
write_db $::env(BAD)
