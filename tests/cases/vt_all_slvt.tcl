read_db $::env(ODB)

# Swap every LVT and RVT cell that has an SLVT twin for it. The VT mix check must fail on the SLVT cap.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(BAD)
