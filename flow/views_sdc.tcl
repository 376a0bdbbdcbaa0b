set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ni {func shift bist}} {
  error "MODE must be func, shift or bist."
}

# Both corners are loaded, so that the register chosen as each budget's reference lies near the mean arrival at SS
# and at FF alike. The latency that two corners mix into cfg_clk is common to all of its registers, so it does not
# move the choice.
set ::lib_corners {ss ff}
source flow/common.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
read_db $::env(ODB)
foreach corner $::lib_corners {
  read_spef -corner $corner $views/evt_tile.spef
}

# CONSTRAINTS
# The port budgets count from the extracted mean clock arrival, so the SPEF is read ahead of the SDC.
set ::clock_tree_built 1
read_constraints constraints/evt_tile.$mode.sdc

# WRITE
# write_sdc resolves the budgets to plain commands with their reference registers, so the file sources nothing.
set raw $views/evt_tile.$mode.raw.sdc
write_sdc -no_timestamp $raw
set file [open $raw]
set lines {}
foreach line [split [read $file] \n] {
  # Each SRAM derate comes once for each corner's copy of its library.
  if {[string match set_timing_derate* $line] && $line in $lines} continue
  lappend lines $line
}
set text [join $lines \n]
close $file
file delete $raw
if {[regexp -line {^\s*source\M.*$} $text line]} {
  utl::error FLW 62 "write_sdc gave a file that sources another: $line"
}
set sdc [open $views/evt_tile.$mode.sdc w]
puts $sdc "# evt_tile, $mode mode: written by flow/views_sdc.tcl from constraints/evt_tile.$mode.sdc on [file tail $::env(ODB)]"
puts $sdc "# and its extracted parasitics. Port budgets count from the register named by each -reference_pin."
puts -nonewline $sdc $text
close $sdc
