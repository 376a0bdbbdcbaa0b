read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set violations {}

proc violation {message} {
  lappend ::violations $message
  puts "violation: $message"
}

# CELLS BY FLAVOR
# The flavor comes from the cell's library (asap7sc7p5t_28_L, _R, _SL). Macros, taps, fill and decap are left out.
set flavors {LVT RVT SLVT}
foreach flavor $flavors {
  set count($flavor) 0
  set area($flavor) 0.0
}
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  switch -regexp -- [[$master getLib] getName] {
    {^asap7sc7p5t_28_L_} { set flavor LVT }
    {^asap7sc7p5t_28_R_} { set flavor RVT }
    {^asap7sc7p5t_28_SL_} { set flavor SLVT }
    default {
      if {[incr unknown] <= 10} {
        violation "[$inst getName] is a [$master getName] from [[$master getLib] getName], of no known flavor"
      }
      continue
    }
  }
  incr count($flavor)
  set area($flavor) [expr {$area($flavor) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$unknown > 10} {
  violation "[expr {$unknown - 10}] more cells of no known flavor"
}

set total 0
set total_area 0.0
foreach flavor $flavors {
  incr total $count($flavor)
  set total_area [expr {$total_area + $area($flavor)}]
}
if {$total == 0} {
  violation "the database holds no standard cells"
  set total 1
  set total_area 1.0
}

# SLVT CAP
# The specification caps SLVT at 32% of the standard cells, by count.
set cap 32.0
set slvt [expr {100.0 * $count(SLVT) / $total}]
if {$slvt > $cap} {
  violation [format "SLVT is %.1f%% of the standard cells, above %.0f%%" $slvt $cap]
}

# RESULT
foreach flavor $flavors {
  puts [format "%-4s %7d cells %5.1f%%  %9.1f um2 %5.1f%% of the area" $flavor $count($flavor) \
    [expr {100.0 * $count($flavor) / $total}] $area($flavor) [expr {100.0 * $area($flavor) / $total_area}]]
}
puts [format "SLVT share %.1f%% of %d cells, cap %.0f%%" $slvt $total $cap]
if {[llength $violations]} {
  puts "check_vt_mix: FAIL"
  exit 1
}
puts "check_vt_mix: PASS"
