# Write the FF model in a session that holds the SS and FF libraries together, from the constraints that the FF model
# of the views was written from. OpenSTA then gives the FF model the slow corner's clock-to-output, so the boundary
# check must fail on it.
set ::lib_corners {ss ff}
source flow/common.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
read_db $::env(ODB)
foreach corner $::lib_corners {
  read_spef -corner $corner $views/evt_tile.spef
}
set ::clock_tree_built 1
read_constraints $views/work_ff/evt_tile.model.sdc
foreach corner $::lib_corners {
  read_spef -corner $corner $views/evt_tile.spef
}
set_propagated_clock [all_clocks]
write_timing_model -scene ff -library_name evt_tile_ff -cell_name evt_tile $::env(BAD)
