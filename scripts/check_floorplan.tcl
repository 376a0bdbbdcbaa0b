read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set violations {}

proc fail {message} {
  lappend ::violations $message
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.25) > 0.02} {
  fail [format "core aspect %.3f, target 1.25" $aspect]
}

# Tiles abut in a row, so the die width must be a whole number of periods of the reserved M7 tracks (every third
# track), or the next tile's reserved tracks leave the chip's M7 grid.
set m7_layer [$tech findLayer M7]
lassign [[$block findTrackGrid $m7_layer] getGridPatternX 0] m7_origin_x m7_count_x m7_pitch_x
set reserved_period [expr {3 * $m7_pitch_x}]
if {[$die dx] % $reserved_period != 0} {
  fail [format "die width %.3f um is not a whole number of reserved M7 track periods (%.3f um), %.3f um over" \
    [um [$die dx]] [um $reserved_period] [um [expr {[$die dx] % $reserved_period}]]]
}

# The 53% starting utilization fixed the core at the RTL freeze, 3,717 sites by 595 rows for the frozen netlist.
# Repairs after the freeze don't move it, so the core is held to it and this netlist's figure is only reported.
set frozen_width [expr {3717 * 0.054}]
set frozen_height [expr {595 * 0.270}]
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
  fail [format "core %.3f x %.3f um, not the %.3f x %.3f um frozen from 53%% utilization" \
    $core_width $core_height $frozen_width $frozen_height]
}
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  fail "the database holds no floorplan utilization"
  set utilization 0.0
} else {
  set utilization [$property getValue]
}

set macros {}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isEndCap]} {
    lappend cells $inst
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $area / ($core_width * $core_height)}]

# MACROS
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] in [$inst getOrient], only R0 and MY are allowed"
  }
}

# KEEP-OUTS
# No cell may enter the 6 um pin channels or the 2 um band above and below a macro.
set halo_x [expr {round(6.0 * $dbu)}]
set halo_y [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
    [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 10} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in macro keep-outs"
}

# PINS
# Message ports on the north edge, memory ports on the south edge, all others on the west edge, each bus in bit order.
set top_level [[$tech findLayer M7] getRoutingLevel]
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "$name is on [[$box getTechLayer] getName], above M7"
  }
  switch -glob $name {
    msg_* { set edge north; set at_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
    mem_* { set edge south; set at_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin] }
    default { set edge west; set at_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
  }
  if {!$at_edge} {
    fail "$name is not on the $edge edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set positions $bus $bit $position
  }
}
dict for {bus bits} $positions {
  set previous ""
  foreach bit [lsort -integer [dict keys $bits]] {
    set position [dict get $bits $bit]
    if {$previous ne "" && $position <= $previous} {
      fail "$bus\[$bit\] is out of bit order"
      break
    }
    set previous $position
  }
}

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
if {$max_layer != $top_level} {
  fail "the maximum signal routing layer is level $max_layer, not M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Every third M7 track from the first must carry a reservation across the die.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
for {set track 0} {$track < $count} {incr track 3} {
  if {![dict exists $reserved [expr {$origin + $track * $pitch}]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing of the reserved M7 tracks have no obstruction"
}

# SCAN
# Every clk and cfg_clk flop is a scan flop. The TAP and the reset synchronizers are left off the chains.
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master] && ![string match u_tap/* [$inst getName]] \
              && ![string match u_reset_sync_* [$inst getName]]} {
    if {[incr plain_flops] <= 10} {
      fail "[$inst getName] is a $master, not a scan flop"
    }
  }
}
if {$scan_flops == 0} {
  fail "the netlist has no scan flops"
}

# Chains start at scan_in[k] and end at scan_out[k]. Once any is stitched, all twelve must be, and their lengths may
# differ by one flop at most. Between two flops a chain may pass buffers and delay cells, and must reach exactly one SI.
proc next_links {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

proc trace_chain {k} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {0 ""}
  }
  set net [$port getNet]
  set length 0
  set visited {}
  while {1} {
    lassign [next_links $net] inputs ports
    if {[llength $inputs] > 1} {
      fail "scan_in\[$k\] chain forks after $length flops into [llength $inputs] scan inputs"
      return [list $length ""]
    }
    if {[llength $inputs] == 0} {
      return [list $length [lsearch -inline -glob $ports scan_out*]]
    }
    set inst [lindex $inputs 0]
    if {[dict exists $visited [$inst getName]]} {
      fail "scan_in\[$k\] chain loops at [$inst getName]"
      return [list $length ""]
    }
    dict set visited [$inst getName] 1
    incr length
    if {[info exists last]} {
      lassign [$last getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set ::scan_hops [expr {$::scan_hops + 1}]
      set ::scan_distance [expr {$::scan_distance + (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    }
    set net [[$inst findITerm QN] getNet]
    set last $inst
  }
}

# Chains are ordered by place, so neighbouring flops stand a few cell widths apart. The stitch of the first build
# ordered them by x alone and ran 40 um from flop to flop on average, 440 mm of scan wire in all.
set scan_hops 0
set scan_distance 0.0
set scan_hop_limit 5.0

set lengths {}
set stitched 0
for {set k 0} {$k < 12} {incr k} {
  lassign [trace_chain $k] length end
  lappend lengths $length
  if {$length > 0} {
    incr stitched
    if {$end ne "scan_out\[$k\]"} {
      fail "chain $k ends at '$end', not at scan_out\[$k\]"
    }
  }
}
if {$stitched == 0} {
  puts "NOTE scan chains are not stitched yet, chain balance not checked"
} elseif {[tcl::mathfunc::min {*}$lengths] == 0 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chain lengths $lengths are not 12 balanced chains"
} elseif {[tcl::mathfunc::max {*}$lengths] * 12 < $scan_flops - 12} {
  fail "the chains hold [tcl::mathfunc::max {*}$lengths] flops at most, so not all $scan_flops scan flops are on them"
} else {
  puts "scan chains: $lengths"
}
if {$scan_hops > 0} {
  set mean_hop [expr {$scan_distance / $scan_hops}]
  if {$mean_hop > $scan_hop_limit} {
    fail [format "scan chains run %.1f um from flop to flop on average, more than %.1f um" $mean_hop $scan_hop_limit]
  } else {
    puts [format "scan chains run %.1f um from flop to flop on average, %.0f um in all" $mean_hop $scan_distance]
  }
}

# RESULT
puts [format "core %.2f x %.2f um, aspect %.3f, utilization %.1f%% at floorplan and %.1f%% now, %d macros, %d scan flops" \
  $core_width $core_height $aspect $utilization $placed [llength $macros] $scan_flops]
if {[llength $violations]} {
  puts "check_floorplan: [llength $violations] violations"
  exit 1
}
puts "check_floorplan: clean"
