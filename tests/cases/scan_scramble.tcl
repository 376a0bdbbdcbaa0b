read_db $::env(ODB)

# Every chain is stitched again in the order of its flops' names, which keeps twelve valid, balanced chains but sends
# each scan input across the tile. The floorplan check must fail on the distance between neighbouring flops.
set block [ord::get_db_block]

proc chain_flops {source} {
  set flops {}
  set net $source
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

for {set k 0} {$k < 12} {incr k} {
  set source [lindex [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms] 0]
  set source [[[$source getInst] findITerm Y] getNet]
  set flops [chain_flops $source]
  set sink [[[$block findBTerm "scan_out\[$k\]"] getNet] getFirstOutput]
  set sink [[$sink getInst] findITerm A]
  $sink disconnect
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous $source
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $sink connect $previous
}
write_db $::env(BAD)
