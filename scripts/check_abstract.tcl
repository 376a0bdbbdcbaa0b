set violations {}

proc violation {message} {
  lappend ::violations $message
  if {[llength $::violations] <= 40} {
    puts "violation: $message"
  }
}

proc stop {message} {
  puts "check_abstract: FAIL, $message"
  exit 1
}

foreach name {ODB LEF PINS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

# ABSTRACT
# Only the statements that the views script writes are read. Any other line stops the check, since a shape that this
# parser skipped would go unchecked.
set number {-?[0-9]+(?:\.[0-9]+)?}
set lef_pins {}
set pin_rects {}
set lef_obstructions {}
set macro ""
set state top
set line_number 0
set file [open $::env(LEF)]
foreach line [split [read $file] \n] {
  incr line_number
  set text [regsub -all {\s+} [string trim $line] " "]
  if {$text eq ""} continue
  set parsed 1
  switch $state {
    top {
      if {[regexp {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} $text]} {
      } elseif {$text eq "UNITS"} {
        set state units
      } elseif {[regexp {^MACRO (\S+)$} $text -> macro]} {
        set state macro
      } elseif {$text eq "END LIBRARY"} {
        set state done
      } else {
        set parsed 0
      }
    }
    units {
      if {[regexp {^DATABASE MICRONS [0-9]+ ;$} $text]} {
      } elseif {$text eq "END UNITS"} {
        set state top
      } else {
        set parsed 0
      }
    }
    macro {
      if {[regexp "^FOREIGN $macro 0 0 ;$" $text] || $text eq "CLASS BLOCK ;"} {
      } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> size_x size_y]} {
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        dict set lef_pins $pin {direction "" use ""}
        dict set pin_rects $pin {}
        set state pin
      } elseif {$text eq "OBS"} {
        set state obstruction
      } elseif {$text eq "END $macro"} {
        set state top
      } else {
        set parsed 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $text -> direction]} {
        dict set lef_pins $pin direction $direction
      } elseif {[regexp {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} $text -> use]} {
        dict set lef_pins $pin use $use
      } elseif {$text eq "PORT"} {
        set layer ""
        set state port
      } elseif {$text eq "END $pin"} {
        set state macro
      } else {
        set parsed 0
      }
    }
    port - obstruction {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
      } elseif {$layer ne "" && [regexp "^RECT ($number) ($number) ($number) ($number) ;$" $text -> x0 y0 x1 y1]} {
        if {$state eq "port"} {
          dict lappend pin_rects $pin [list $layer $x0 $y0 $x1 $y1]
        } else {
          lappend lef_obstructions [list $layer $x0 $y0 $x1 $y1]
        }
      } elseif {$text eq "END"} {
        set state [expr {$state eq "port" ? "pin" : "macro"}]
      } else {
        set parsed 0
      }
    }
    default {
      set parsed 0
    }
  }
  if {!$parsed} {
    stop "$::env(LEF) line $line_number is not read by this check: $text"
  }
}
close $file
if {$state ne "done" || $macro eq "" || ![info exists size_x]} {
  stop "$::env(LEF) ends in the $state section, without a complete macro"
}

# PIN TABLE
set table_rows {}
set file [open $::env(PINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $lines 0] ne [format "%-18s %-9s %-6s %5s %-5s %9s %9s" pin direction edge order layer x_um y_um]} {
  stop "$::env(PINS) has no pin table header"
}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  if {![regexp "^(\\S+) +(input|output|inout) +(north|south|west) +(\[0-9\]+) +(\\S+) +($number) +($number)$" $line \
        -> pin direction edge order layer x y]} {
    stop "$::env(PINS) line $line_number is not read by this check: $line"
  }
  dict set table_rows $pin [list $direction $edge $order $layer $x $y]
}

# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_box [list 0 0 [expr {[$die xMax] - $die_x}] [expr {[$die yMax] - $die_y}]]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]"
}

# Abstract shapes in database units from the die's lower left corner
proc to_dbu {rect} {
  lassign $rect layer x0 y0 x1 y1
  return [list $layer [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
}

if {$macro ne [$block getName]} {
  violation "the abstract describes $macro, the database [$block getName]"
}
if {round($size_x * $dbu) != [lindex $die_box 2] || round($size_y * $dbu) != [lindex $die_box 3]} {
  violation "the abstract is $size_x by $size_y um, the die [um [lindex $die_box 2]] by [um [lindex $die_box 3]] um"
}

# PINS
# Every port of the database, supplies included, must have exactly its own shapes in the abstract.
set pin_shapes {}
set signal_pins 0
set supply_rects 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set database_rects {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend database_rects [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] \
        [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  set database_rects [lsort $database_rects]
  if {![dict exists $lef_pins $name]} {
    violation "port $name of the database has no pin in the abstract"
    continue
  }
  set lef_rects {}
  foreach rect [dict get $pin_rects $name] {
    lappend lef_rects [to_dbu $rect]
  }
  set lef_rects [lsort $lef_rects]
  dict lappend pin_shapes [[$bterm getNet] getName] {*}$lef_rects
  set use [dict get $lef_pins $name use]
  if {$supply} {
    incr supply_rects [llength $lef_rects]
    if {$use ne [$bterm getSigType]} {
      violation "supply pin $name has USE $use in the abstract, [$bterm getSigType] in the database"
    }
  } else {
    incr signal_pins
    if {$use ni {SIGNAL CLOCK}} {
      violation "signal pin $name has USE $use in the abstract"
    }
  }
  if {[dict get $lef_pins $name direction] ne [$bterm getIoType]} {
    violation "pin $name is [dict get $lef_pins $name direction] in the abstract, [$bterm getIoType] in the database"
  }
  if {$lef_rects ne $database_rects} {
    set missing {}
    foreach rect $database_rects {
      if {$rect ni $lef_rects} {
        lappend missing $rect
      }
    }
    set extra {}
    foreach rect $lef_rects {
      if {$rect ni $database_rects} {
        lappend extra $rect
      }
    }
    set first_missing [lindex $missing 0]
    set first_extra [lindex $extra 0]
    violation "pin $name differs: [llength $missing] database shapes missing from the abstract\
      ([lindex $first_missing 0] [box_um [lrange $first_missing 1 4]]), [llength $extra] abstract shapes not in\
      the database ([lindex $first_extra 0] [box_um [lrange $first_extra 1 4]])"
  }

  # Pin table rows
  if {$supply} continue
  if {![dict exists $table_rows $name]} {
    violation "port $name is missing from the pin table"
    continue
  }
  lassign [dict get $table_rows $name] direction edge order layer x y
  lassign [lindex $database_rects 0] database_layer x0 y0 x1 y1
  set centre [list [um [expr {($x0 + $x1 + 2 * $die_x) / 2}]] [um [expr {($y0 + $y1 + 2 * $die_y) / 2}]]]
  if {$y1 == [lindex $die_box 3]} {
    set database_edge north
  } elseif {$y0 == 0} {
    set database_edge south
  } elseif {$x0 == 0} {
    set database_edge west
  } else {
    set database_edge none
  }
  if {$direction ne [string tolower [$bterm getIoType]] || $layer ne $database_layer || [list $x $y] ne $centre
        || $edge ne $database_edge} {
    violation "pin table row $name ($direction $edge $layer $x $y) differs from the database\
      ([string tolower [$bterm getIoType]] $database_edge $database_layer $centre)"
  }
  dict lappend table_edges $edge [list $order [expr {$edge eq "west" ? $y : $x}] $name]
  dict unset table_rows $name
}
foreach name [dict keys $lef_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    violation "pin $name of the abstract is no port of the database"
  }
}
foreach name [dict keys $table_rows] {
  violation "pin table row $name is no port of the database"
}

# Pins of an edge are numbered 1, 2, ... in the order of their position.
if {[info exists table_edges]} {
  dict for {edge rows} $table_edges {
    set rows [lsort -integer -index 0 $rows]
    set previous ""
    set expected 1
    foreach row $rows {
      lassign $row order position name
      if {$order != $expected || ($previous ne "" && $position <= $previous)} {
        violation "pin table: $name is number $order on the $edge edge, out of order"
        break
      }
      set previous $position
      incr expected
    }
  }
}

# RECTANGLE INDEX
# Rectangles are filed in vertical slices of 1 um, so a query reads only those near it.
set slice [expr {$dbu}]

proc index_rects {rects} {
  set index {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set slice [expr {$x0 / $::slice}]} {$slice <= $x1 / $::slice} {incr slice} {
      dict lappend index $slice $rect
    }
  }
  return $index
}

proc overlapping {index box} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set slice [expr {$x0 / $::slice}]} {$slice <= $x1 / $::slice} {incr slice} {
    if {![dict exists $index $slice]} continue
    foreach rect [dict get $index $slice] {
      lassign $rect a0 b0 a1 b1
      if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0 && $rect ni $found} {
        lappend found $rect
      }
    }
  }
  return $found
}

# OPEN AREA
# The part of the die that no obstruction of a layer covers, as rectangles, found slab by slab between the
# obstructions' vertical edges.
proc open_area {rects} {
  lassign $::die_box die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 $die_x1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend edges [expr {max($die_x0, min($die_x1, $x0))}] [expr {max($die_x0, min($die_x1, $x1))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects [lsort -integer -index 0 $rects]
  set next 0
  set active {}
  set open {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    while {$next < [llength $rects] && [lindex $rects $next 0] <= $left} {
      lappend active [lindex $rects $next]
      incr next
    }
    set spans {}
    set kept {}
    foreach rect $active {
      lassign $rect x0 y0 x1 y1
      if {$x1 <= $left} continue
      lappend kept $rect
      if {$x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set active $kept
    set y $die_y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend open [list $left $y $right $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $die_y1} {
      lappend open [list $left $y $right $die_y1]
    }
  }
  return $open
}

set obstructions {}
foreach rect $lef_obstructions {
  set rect [to_dbu $rect]
  dict lappend obstructions [lindex $rect 0] [lrange $rect 1 4]
}

# RESERVED M7 TRACKS
# Every third M7 track from the first one of the grid belongs to the chip. Its wire width and the layer spacing on
# either side must be free of every abstract shape over the whole die height.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_pitch
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set m7_shapes [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
dict for {net rects} $pin_shapes {
  foreach rect $rects {
    if {[lindex $rect 0] eq "M7"} {
      lappend m7_shapes [lrange $rect 1 4]
    }
  }
}
set m7_index [index_rects $m7_shapes]
set reserved 0
set blocked 0
for {set track 0} {$track < $m7_count} {incr track 3} {
  set x [expr {$m7_origin + $track * $m7_pitch - $die_x}]
  incr reserved
  set band [list [expr {$x - $clearance}] 0 [expr {$x + $clearance}] [lindex $die_box 3]]
  set found [overlapping $m7_index $band]
  if {[llength $found]} {
    incr blocked
    if {$blocked <= 10} {
      violation "reserved M7 track at x [um [expr {$x + $die_x}]] is blocked in the abstract by [box_um [lindex $found 0]]"
    }
  }
}
if {$blocked > 10} {
  violation "[expr {$blocked - 10}] more reserved M7 tracks blocked"
}

# DATABASE SHAPES
# Segments and vias come from the path iterator. It skips the router's patches, which are read from the wire's raw
# opcodes (RECT, three operands after it) and placed at the point decoded before each one.
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          lappend shapes {*}[via_shapes $via {*}[$shape getViaXY]]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
          lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]]
          incr ::patch_count
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_shapes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# COVER
# Every shape of every net on M1 to M9 must lie under an obstruction of its layer, or under a pin shape of its own
# net (the supply straps that are pins on M9).
set open_index {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set open [open_area [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]]
  dict set open_index $name [index_rects $open]
  dict set open_rects $name [llength $open]
}

set patch_count 0
set uncovered 0
set uncovered_layers {}
set checked {}
foreach net [$block getNets] {
  set name [$net getName]
  set own [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    set box [list [expr {$x0 - $die_x}] [expr {$y0 - $die_y}] [expr {$x1 - $die_x}] [expr {$y1 - $die_y}]]
    dict incr checked $layer
    lassign $box x0 y0 x1 y1
    set outside [expr {$x0 < 0 || $y0 < 0 || $x1 > [lindex $die_box 2] || $y1 > [lindex $die_box 3]}]
    set found [expr {$outside ? [list $box] : [overlapping [dict get $open_index $layer] $box]}]
    foreach hole $found {
      lassign $hole a0 b0 a1 b1
      set part [list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]]
      set covered 0
      foreach rect $own {
        lassign $rect pin_layer p0 q0 p1 q1
        if {$pin_layer eq $layer && $p0 <= [lindex $part 0] && $q0 <= [lindex $part 1] && $p1 >= [lindex $part 2] \
              && $q1 >= [lindex $part 3]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
        dict incr uncovered_layers $layer
        if {$uncovered <= 10} {
          violation "net $name has $layer metal at [box_um [list [expr {$x0 + $die_x}] [expr {$y0 + $die_y}] \
            [expr {$x1 + $die_x}] [expr {$y1 + $die_y}]]] that no obstruction or own pin of the abstract covers"
        }
        break
      }
    }
  }
}
if {$uncovered > 10} {
  violation "[expr {$uncovered - 10}] more shapes of the database outside the abstract's obstructions, by layer:\
    [join [lmap {layer count} $uncovered_layers { list $layer $count }] {, }]"
}

# RESULT
puts "abstract: $macro, $size_x by $size_y um, [dict size $lef_pins] pins, [llength $lef_obstructions] obstruction rectangles"
puts "pins: $signal_pins signal pins and $supply_rects supply rectangles compared with the database, [llength [lrange $lines 1 end]] pin table rows"
puts "M7: $reserved reserved tracks from x [um $m7_origin] every [um [expr {3 * $m7_pitch}]] um, clearance [um $clearance] um either side, $blocked blocked"
puts "database shapes checked by layer: [join [lmap {layer count} $checked { list $layer $count }] {, }]; $patch_count router patches"
puts "open rectangles by layer: [join [lmap {layer count} $open_rects { list $layer $count }] {, }]"
if {[llength $violations]} {
  puts "check_abstract: FAIL, [llength $violations] violations"
  exit 1
}
puts "check_abstract: PASS"
