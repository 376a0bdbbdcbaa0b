# Compares the placement estimate at several signal wire scales with the fitted global-route estimate on one
# database, SS alone. Environment: CAL_DB (a tree-stage database), CAL_OUT (a folder), OUT, FLOW_HOME, SDC, NUM_THREADS.
# Each estimate prints one CAL line and writes the slack of its 2,000 worst setup endpoints to CAL_OUT.
set lib_corners {ss}
source flow/common.tcl
source flow/scan_repair.tcl
read_db $::env(CAL_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
free_scan_enable

proc summary {tag} {
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set file [open $::env(CAL_OUT)/$tag.slack w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    puts $file "[get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]"
  }
  close $file
  puts [format "CAL %-18s WNS %8.1f ps  TNS %10.1f ps  endpoints %d" $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [llength $failing]]
}

# PLACEMENT ESTIMATE
foreach {resistance_scale capacitance_scale} {1.0 1.0 1.5 1.15 2.0 1.15 2.5 1.15} {
  set_wire_rc -signal -resistance [expr {3.23151E-02 * $resistance_scale}] \
    -capacitance [expr {1.73323E-01 * $capacitance_scale}]
  estimate_parasitics -placement
  summary place_r${resistance_scale}_c${capacitance_scale}
}

# GLOBAL-ROUTE ESTIMATE
source flow/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing
summary groute_layer_rc
source $platform/setRC.tcl
estimate_parasitics -global_routing
summary groute_setrc
