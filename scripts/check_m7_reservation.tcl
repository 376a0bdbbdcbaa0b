read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set violations {}

proc violation {message} {
  lappend ::violations $message
  puts "violation: $message"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# RESERVED TRACKS
# Every third M7 track from the first one of the grid. A shape blocks a track if it reaches into the track's wire width
# plus the layer spacing on either side, because a chip wire on the track would then break the spacing rule.
set m7 [$tech findLayer M7]
set upper [list [$tech findLayer M8] [$tech findLayer M9]]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin track_count pitch
set step [expr {3 * $pitch}]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved_count [expr {($track_count + 2) / 3}]
set checked_layers [concat $m7 $upper]

proc blocked_track {x_min x_max} {
  set first [expr {max(0, int(floor(double($x_min - $::clearance - $::origin) / $::step)))}]
  for {set k $first} {$k < $::reserved_count} {incr k} {
    set x [expr {$::origin + $k * $::step}]
    if {$x - $::clearance >= $x_max} break
    if {$x_min < $x + $::clearance && $x_max > $x - $::clearance} {
      return $x
    }
  }
  return ""
}

# SHAPES OF A NET
# Segments and vias come from the path iterator. It skips the router's patches, which are read from the wire's raw
# opcodes (RECT, three operands after it) and placed at the point decoded before each one.
proc via_boxes {via x y} {
  set boxes {}
  if {[$via getTopLayer] ni $::checked_layers && [$via getBottomLayer] ni $::checked_layers} {
    return {}
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_boxes $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $patches]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode == 4} {
        set point [$decoder getPoint]
      } elseif {$opcode == 5} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == 8} {
        lassign [lindex $patches 0] x0 y0 x1 y1
        set patches [lrange $patches 1 end]
        lassign $point x y
        lappend shapes [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        incr ::patch_count
      }
    }
  }
  return $shapes
}

# SCAN
set patch_count 0
set routed_nets 0
set signal_nets 0
set checked_m7 0
set blocked {signal 0 clock 0 supply 0}
set upper_shapes 0
foreach net [$block getNets] {
  set type [$net getSigType]
  set kind [expr {$type in {POWER GROUND} ? "supply" : ($type eq "CLOCK" ? "clock" : "signal")}]
  if {$kind ne "supply"} {
    incr signal_nets
  }
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {$kind ne "supply"} {
      incr routed_nets
    }
    set shapes [wire_shapes $wire]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_boxes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq $m7} {
      incr checked_m7
      set x [blocked_track $x0 $x1]
      if {$x ne ""} {
        dict incr blocked $kind
        if {[dict get $blocked $kind] <= 10} {
          violation "$kind net [$net getName] has M7 metal at x [um $x0] to [um $x1], y [um $y0] to [um $y1] on the reserved track at x [um $x]"
        }
      }
    } elseif {$layer in $upper && $kind ne "supply"} {
      if {[incr upper_shapes] <= 10} {
        violation "$kind net [$net getName] has metal on [$layer getName] at x [um $x0], y [um $y0]"
      }
    }
  }
}

dict for {kind count} $blocked {
  if {$count > 10} {
    violation "[expr {$count - 10}] more $kind shapes on reserved M7 tracks"
  }
}
if {$upper_shapes > 10} {
  violation "[expr {$upper_shapes - 10}] more signal shapes on M8 or M9"
}
if {$routed_nets == 0} {
  violation "no net has routing, so the database is not routed"
}

# RESULT
puts "M7 tracks: $track_count from x [um $origin] at a pitch of [um $pitch] um, $reserved_count reserved, clearance [um $clearance] um either side of a reserved track's centre"
puts "nets: $routed_nets of $signal_nets signal and clock nets routed, $checked_m7 M7 shapes checked, $patch_count router patches"
puts "on reserved M7 tracks: [dict get $blocked signal] signal, [dict get $blocked clock] clock, [dict get $blocked supply] supply shapes; signal shapes on M8 and M9: $upper_shapes"
if {[llength $violations]} {
  puts "check_m7_reservation: FAIL"
  exit 1
}
puts "check_m7_reservation: PASS"
