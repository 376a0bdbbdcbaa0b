read_db $::env(ODB)

# The sixth flop of chain 0 takes its scan input from the first flop of chain 1, so chain 1 forks and chain 0 is cut
# short. The floorplan check must fail on the chains.
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no scan input after [$net getName]"
}

set block [ord::get_db_block]
set head [next_flop [[$block findBTerm {scan_in[1]}] getNet]]
set inst [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
for {set k 1} {$k < 6} {incr k} {
  set inst [next_flop [[$inst findITerm QN] getNet]]
}
set si [$inst findITerm SI]
$si disconnect
$si connect [[$head findITerm QN] getNet]
write_db $::env(BAD)
