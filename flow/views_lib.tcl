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

# CONSTRAINTS FOR THE MODEL
# The model is written from the func integration SDC less set_driving_cell and cfg_clk. write_timing_model counts an
# input's driving cell into the arcs from that input and the clock port's into every arc, so the top would count its
# own drivers twice and see the tile's hold too optimistic. It also relates a check only to a clock that enters at a
# port, so with cfg_clk on the divider's gate the AXI ports would get no arc at all. Without cfg_clk, clk reaches the
# AXI registers through the same gate with the same latency, and their arcs relate to clk.
set file [open $views/evt_tile.func.sdc]
set text [string map [list \\\n " "] [read $file]]
close $file
set kept {}
set dropped {}
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell } $line] || [string match {*cfg_clk*} $line]} {
    regexp {^\S+} $line command
    lappend dropped $command
    continue
  }
  lappend kept $line
}
foreach command [lsort -unique $dropped] {
  if {$command ni {set_driving_cell create_generated_clock set_clock_uncertainty set_propagated_clock set_input_delay
                    set_output_delay}} {
    utl::error FLW 61 "The func SDC names cfg_clk in a $command command, which this script can't leave out."
  }
}
set work $views/work_$corner
file mkdir $work
set file [open $work/evt_tile.model.sdc w]
puts $file [join $kept \n]
close $file

set ::clock_tree_built 1
read_constraints $work/evt_tile.model.sdc
# The SPEF is read again, since OpenSTA times a load that is set after the parasitics wrongly until they are read anew.
read_spef $views/evt_tile.spef
set_propagated_clock [all_clocks]

# MODEL
# write_timing_model leaves the SDC's derates out of the arcs, so the top must derate this cell itself.
write_timing_model -library_name evt_tile_$corner -cell_name evt_tile $views/evt_tile_$corner.lib
