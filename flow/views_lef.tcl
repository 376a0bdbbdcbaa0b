set out $::env(OUT)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
file mkdir $views
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ABSTRACT
# Every layer that the tile uses is closed over the whole die. M7 is then reopened along the reserved tracks, since the
# plain abstract would also close them, as obstructions of the block.
set raw $views/evt_tile.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw

# The abstract is split into the text ahead of the pins, one block a pin, the obstructions and the rest.
set part head
set parts {head "" macro "" obstruction "" tail ""}
set pin_blocks {}
foreach line [split [string trimright $text \n] \n] {
  switch -regexp -matchvar match -- $line {
    {^MACRO evt_tile$} { set part macro }
    {^  PIN (\S+)$} { set part pin; set pin [lindex $match 1] }
    {^  OBS$} { set part obstruction }
    {^END evt_tile$} { set part tail }
  }
  if {$part eq "pin"} {
    dict append pin_blocks $pin $line\n
    if {$line eq "  END $pin"} {
      set part macro
    }
  } else {
    dict append parts $part $line\n
    if {$part eq "obstruction" && $line eq "  END"} {
      set part macro
    }
  }
}
if {[dict get $parts macro] eq "" || [dict get $parts obstruction] eq "" || [dict get $parts tail] eq ""} {
  utl::error FLW 50 "write_abstract_lef gave a LEF that this script can't split."
}

# PIN ORDER
# Message ports on the north edge and memory ports on the south edge run west to east, and the rest on the west edge
# south to north, as the floorplan spread them.
set edges {north {} south {} west {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    utl::error FLW 51 "$name has [llength $pins] pins, not one."
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [$box yMin]
  } else {
    utl::error FLW 52 "$name is on no north, south or west edge."
  }
  set expected [switch -glob $name { msg_* { list north } mem_* { list south } default { list west } }]
  if {$edge ne $expected} {
    utl::error FLW 53 "$name is on the $edge edge, not the $expected edge."
  }
  dict lappend edges $edge [list $position $name [$bterm getIoType] [[$box getTechLayer] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set ordered {}
set table [open $views/evt_tile.pins.txt w]
puts $table [format "%-18s %-9s %-6s %5s %-5s %9s %9s" pin direction edge order layer x_um y_um]
foreach edge {north south west} {
  set order 0
  foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign $entry position name direction layer x y
    puts $table [format "%-18s %-9s %-6s %5d %-5s %9s %9s" $name [string tolower $direction] $edge [incr order] \
      $layer $x $y]
    lappend ordered $name
  }
}
close $table

set supplies {}
foreach name [dict keys $pin_blocks] {
  if {$name ni $ordered} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      utl::error FLW 54 "The abstract has a pin $name that is neither a signal port nor a supply."
    }
    lappend supplies $name
  }
}
foreach name $ordered {
  if {![dict exists $pin_blocks $name]} {
    utl::error FLW 55 "The abstract lacks the pin $name."
  }
}
if {[llength $supplies] != 2} {
  utl::error FLW 56 "The abstract has supply pins {$supplies}, not VDD and VSS."
}

# OBSTRUCTIONS
# Each used layer gets one rectangle over the die, and M7 the strips between the reserved tracks. A reserved track keeps
# its own wire width and the layer spacing on either side clear, so the chip can route on it at minimum spacing. The
# strips cover the tile's own M7 wires only while none of them lies on a reserved track, so the views target runs
# scripts/check_m7_reservation.tcl ahead of this script.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_pitch
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die_box "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

set obstructions "  OBS\n"
set m7_strips 0
set m7_reserved 0
foreach {match layer} [regexp -all -inline -line {^    LAYER (\S+) ;$} [dict get $parts obstruction]] {
  append obstructions "    LAYER $layer ;\n"
  if {$layer ne "M7"} {
    append obstructions "      RECT $die_box ;\n"
    continue
  }
  set left [$die xMin]
  for {set track 0} {$track < $m7_count} {incr track 3} {
    set x [expr {$m7_origin + $track * $m7_pitch}]
    incr m7_reserved
    if {$x - $clearance > $left} {
      append obstructions "      RECT [um $left] [um [$die yMin]] [um [expr {$x - $clearance}]] [um [$die yMax]] ;\n"
      incr m7_strips
    }
    set left [expr {$x + $clearance}]
  }
  if {$left < [$die xMax]} {
    append obstructions "      RECT [um $left] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
    incr m7_strips
  }
}
append obstructions "  END\n"
foreach layer {M7 M8 M9} {
  if {![regexp "\n    LAYER $layer ;\n" $obstructions]} {
    utl::error FLW 57 "The abstract has no obstruction on $layer."
  }
}

# WRITE
set lef [open $views/evt_tile.lef w]
puts -nonewline $lef [dict get $parts head][dict get $parts macro]
foreach name [concat $ordered [lsort $supplies]] {
  puts -nonewline $lef [dict get $pin_blocks $name]
}
puts -nonewline $lef $obstructions[dict get $parts tail]
close $lef

utl::info FLW 58 [format "Abstract: %d signal pins (north %d, south %d, west %d), M7 open on %d reserved tracks between %d strips." \
  [llength $ordered] [llength [dict get $edges north]] [llength [dict get $edges south]] [llength [dict get $edges west]] \
  $m7_reserved $m7_strips]

# READ BACK
read_lef $views/evt_tile.lef
set master [[ord::get_db] findMaster evt_tile]
if {$master eq "NULL"} {
  utl::error FLW 59 "$views/evt_tile.lef holds no macro evt_tile."
}
set layers {}
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
if {[llength [$master getMTerms]] != [llength $ordered] + 2 || ![dict exists $layers M7] \
      || [dict get $layers M7] != $m7_strips} {
  utl::error FLW 60 "$views/evt_tile.lef reads back with [llength [$master getMTerms]] pins and M7 obstructions {[dict filter $layers key M7]}."
}
