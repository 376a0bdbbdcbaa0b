# TIMING REPAIR ON GLOBAL ROUTES
# Placement parasitics read the tile too fast: the tree stage meets setup, and the same database on global-route
# parasitics misses it by about 150 ps at SS, on long paths whose wires detour around the lane band. The repair runs
# here, before detailed routing, in the global router's incremental mode, so that each changed net is routed again at
# once. Only new and resized cells move in legalisation.

proc groute_slack_report {file_name} {
  set file [open $file_name w]
  foreach corner $::lib_corners {
    puts $file [format "setup_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts $file [format "hold_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
  }
  puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $file
  set file [open $file_name]
  puts [read $file]
  close $file
}

# Legalises the cells that the repair added or resized; every other placed cell stays where it is.
proc legalize_changed_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A pass: setup at both corners (SS binds), the scan inputs' hold with delay cells, then hold at both corners (FF
# binds); the changed cells are legalised and their nets routed again. Legalisation and the new routes can take slack
# back (in the first make signoff build, a hold buffer on a context macro's input left one path at -104.0 ps of
# setup), so passes repeat, up to three, while setup or hold is negative on the new routes.
proc repair_on_global_routes {setup_margin hold_margin scan_hold_margin {prefix groute_scan_hold}} {
  estimate_parasitics -global_routing
  for {set pass 1} {$pass <= 3} {incr pass} {
    set masters [cell_masters]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
    # With global routes as the parasitics source, every inserted buffer has the router take its dirty nets before it
    # returns: a first round over 3,808 scan inputs had not ended after 26 minutes. The delay cells' nets are estimated
    # from placement instead, and the incremental route takes them all at the end of the pass.
    est::set_parasitics_src placement
    rename estimate_parasitics estimate_parasitics_kept
    proc estimate_parasitics {args} {}
    repair_scan_hold $scan_hold_margin 4 "" ${prefix}_${pass}
    rename estimate_parasitics ""
    rename estimate_parasitics_kept estimate_parasitics
    est::set_parasitics_src global_routing
    repair_timing -hold -hold_margin $hold_margin
    legalize_changed_cells $masters
    global_route -end_incremental
    estimate_parasitics -global_routing
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    utl::info FLW 90 [format "After repair pass %d on global routes: setup %.1f ps, hold %.1f ps." $pass $setup $hold]
    # Hold repair and legalisation give back part of the setup margin, so another pass follows until setup is within
    # 5 ps of it. One pass that stopped at 0 left 13.0 ps, where extraction of the previous build had read 27 ps less
    # than its global-route estimate.
    if {$setup >= $setup_margin - 5 && $hold >= 0} break
  }
}
