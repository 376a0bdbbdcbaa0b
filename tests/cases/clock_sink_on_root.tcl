read_db $::env(ODB)

# Move the clock pin of one scan flop of lane 0 from its leaf of the tree onto the clk port's net. The flop is then
# clocked with almost no insertion delay, so the register paths into it and out of it must fail the skew bound.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {^g_lane\\?\[0\\?\]\.} [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq $root} continue
  $pin disconnect
  $pin connect $root
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  utl::error FLW 90 "No scan flop of lane 0 is clocked from the tree."
}
puts "$moved is clocked from the port."
write_db $::env(BAD)
