# Writes the pin bounding box of every signal and clock net (name, pins, x0, y0, x1, y1 in um) for
# scripts/crossing_demand.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(BOXES) w]

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  puts $file [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" [$net getName] [llength $xs] \
    [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu}]]
}
close $file
