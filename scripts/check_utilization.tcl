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

# OUTLINE
# The 53% starting utilization fixed the outline at the RTL freeze: 53.0% of the frozen netlist's cells and macros
# over a core of 3,717 sites by 595 rows. Repairs after the freeze don't move the outline, so the core is held to it,
# and the figure of this netlist at the floorplan is reported without a bound.
set frozen_width [expr {3717 * 0.054}]
set frozen_height [expr {595 * 0.270}]
if {abs(double([$core dx]) / $dbu - $frozen_width) > 0.001 || abs(double([$core dy]) / $dbu - $frozen_height) > 0.001} {
  violation [format "core %.3f x %.3f um, not the %.3f x %.3f um frozen from 53%% utilization" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $frozen_width $frozen_height]
}
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  violation "the database holds no floorplan_utilization property"
  set floorplan ""
} else {
  set floorplan [$property getValue]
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
  puts [format "at floorplan %.1f%% of the frozen core, now %+.1f points, ceiling %.0f%%" \
    $floorplan [expr {$plain - $floorplan}] $ceiling]
}
if {[llength $violations]} {
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
