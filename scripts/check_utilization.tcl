read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set violations {}

proc violation {message} {
  lappend ::violations $message
  puts "violation: $message"
}

# AREA BY KIND
# Fill and decap cells share the spacer class and are told apart by name.
set kinds {cells macros taps fill decap}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  } elseif {[$master isCore]} {
    set kind cells
  } else {
    violation "[$inst getName] is a [$master getType] cell, which this check does not count"
    continue
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc share {args} {
  set sum 0.0
  foreach kind $args {
    set sum [expr {$sum + $::area($kind)}]
  }
  return [expr {100.0 * $sum / $::core_area}]
}

set plain [share cells macros]
set with_taps [share cells macros taps]
set with_fill [share cells macros taps fill decap]

# FLOORPLAN FIGURE
# The floorplan rounds the core up to whole sites and rows, which moves its figure by well under half a point.
set target 53.0
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  violation "the database holds no floorplan_utilization property"
  set floorplan ""
} else {
  set floorplan [$property getValue]
  if {abs($floorplan - $target) > 0.5} {
    violation [format "utilization at floorplan %.1f%%, target %.0f%%" $floorplan $target]
  }
}

# CEILING
# Placement spread the cells at a target density of 0.60 (PLACE_DENSITY). A netlist that grows past 60% of the core
# through repair and the clock tree no longer has the room that it was placed with.
set ceiling 60.0
if {$plain > $ceiling} {
  violation [format "standard cells and macros fill %.1f%% of the core, above %.0f%%" $plain $ceiling]
}
if {$count(cells) == 0 || $count(macros) != 14} {
  violation "the database holds $count(cells) standard cells and $count(macros) macros, not a placed tile with 14 macros"
}

# RESULT
puts [format "core %.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind $kinds {
  puts [format "%-7s %7d instances %10.1f um2" $kind $count($kind) $area($kind)]
}
puts [format "utilization %.1f%% without taps and fill, %.1f%% with taps, %.1f%% with taps, fill and decap" \
  $plain $with_taps $with_fill]
if {$floorplan ne ""} {
  puts [format "at floorplan %.1f%% (target %.0f%%), now %+.1f points, ceiling %.0f%%" \
    $floorplan $target [expr {$plain - $floorplan}] $ceiling]
}
if {[llength $violations]} {
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
