read_db $::env(ODB)

# Draw one new net up a reserved M7 track near the middle of the die and on to M8. The M7 reservation check must fail on
# both shapes, and the new net touches no other wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch
set x [expr {$origin + 3 * ($count / 6) * $pitch}]
set y [expr {[[$block getDieArea] yMax] / 2}]

set net [odb::dbNet_create $block bad_m7_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10000}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 5000}] [expr {$y + 10000}]
$encoder end
write_db $::env(BAD)
