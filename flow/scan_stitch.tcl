source flow/common.tcl
read_db $out/4_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 12

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 40 "Only [llength $flops] scan flops in the placed database."
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# CHAIN ORDER
# The flops are cut into twelve bands of equal count by height. Each chain runs east along the lower half of its band
# and back west along the upper half, so that it starts and ends near its pins on the west edge.
set by_height [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[location $inst]}]]
set total [llength $by_height]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [lmap entry [concat $outward $inward] {lindex $entry 0}]
}

# A chain that ends on a synchronizer's first stage would drive a port from a metastable flop in functional mode.
proc is_synchronizer {inst} {
  return [regexp {sync} [$inst getName]]
}

set ordered {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [is_synchronizer [lindex $chain $index]]} {
    incr index -1
  }
  if {[is_synchronizer [lindex $chain $index]]} {
    utl::error FLW 41 "A chain holds only synchronizer flops."
  }
  set tail [lindex $chain $index]
  lappend ordered [concat [lreplace $chain $index $index] [list $tail]]
}
set chains $ordered

# PORT BUFFERS
# Placement buffered the scan ports where the RTL used them. An input whose port drives no buffer gets one here, and
# an output driven from a tie cell gets its buffer's input freed, so every chain starts and ends on a buffer.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 42 "No port $name."
  }
  return [$bterm getNet]
}

proc new_buffer {name near} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc input_source {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 43 "$name already has loads other than a port buffer."
  }
  set buffer [new_buffer scan_input_buffer_[string map {[ _ ] {}} $name] \
                [pin_location [$block findBTerm $name]]]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [$buffer getName]_out]
  [$buffer findITerm Y] connect $output
  return $output
}

proc output_sink {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    remove_orphan_tie $old
    return $input
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 45 "$name is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set buffer [new_buffer scan_output_buffer_[string map {[ _ ] {}} $name] \
                [pin_location [$block findBTerm $name]]]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

proc remove_orphan_tie {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# STITCH
set report [open $reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock_net"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [input_source scan_in\[$chain\]]
  set position 0
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain\t$position\t[$inst getName]\t[[[$inst findITerm CLK] getNet] getName]"
    incr position
  }
  [output_sink scan_out\[$chain\]] connect $previous
  lappend lengths $position
}
close $report
utl::info FLW 44 "Stitched [llength $flops] scan flops into $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]."

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $out/4_scan.odb
