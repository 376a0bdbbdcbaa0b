# LIBRARIES AT ONE CORNER
# A session holds one corner only. With two loaded, OpenSTA gives every view the slow corner's clock-to-output.
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff."
}
set ::lib_corners [list $corner]
source flow/common.tcl
foreach library [get_libs asap7sc7p5t_*] {
  if {![string match *_[string toupper $corner]_* [get_name $library]]} {
    utl::error FLW 40 "[get_name $library] is loaded for the $corner corner."
  }
}
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
read_db $::env(ODB)
read_spef $views/evt_tile.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts an input's driving cell into the arcs from that input, and the clock port's into every arc,
# so the top would count its own drivers twice and see the tile's hold too optimistic. The SDC is read from copies that
# leave set_driving_cell out.
set work $views/work_$corner
file mkdir $work

proc copy_without_drivers {sdc work} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> command nested]} {
      set line $command[copy_without_drivers $nested $work]
    }
    if {[string match *set_driving_cell* $line]} {
      utl::error FLW 61 "$sdc sets a driving cell in a form that this script can't leave out: $line"
    }
    lappend kept $line
  }
  set copy $work/[file tail $sdc]
  set file [open $copy w]
  puts -nonewline $file [join $kept \n]
  close $file
  return $copy
}

set ::clock_tree_built 1
read_constraints [copy_without_drivers constraints/evt_tile.func.sdc $work]
# The SPEF is read again, since OpenSTA times a load that is set after the parasitics wrongly until they are read anew.
read_spef $views/evt_tile.spef
set_propagated_clock [all_clocks]

# MODEL
# write_timing_model leaves the SDC's derates out of the arcs, so the top must derate this cell itself.
write_timing_model -library_name evt_tile_$corner -cell_name evt_tile $views/evt_tile_$corner.lib
