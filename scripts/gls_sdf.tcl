set lib_corners [list $::env(CORNER)]
source flow/common.tcl
read_db $::env(ODB)
set ::clock_tree_built 1

# PARASITICS
# Without a SPEF the wires are estimated from placement, as the clock tree stage does.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints constraints/evt_tile.bist.sdc
set_propagated_clock [all_clocks]

# DELAYS
file mkdir [file dirname $::env(SDF)]
write_sdf -include_typ -no_timestamp -no_version -digits 3 $::env(SDF)

# NETLIST
# A database without a netlist of its own (a dry run before routing) can have one written with its SDF.
if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  write_verilog $::env(NETLIST_OUT)
}
