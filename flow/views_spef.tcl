source flow/common.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
file mkdir $views
read_db $::env(ODB)

# PARASITICS
# The kit has one set of extraction rules, so the same SPEF serves the SS and FF views.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/evt_tile.spef

# NETLIST
write_verilog $views/evt_tile.v
