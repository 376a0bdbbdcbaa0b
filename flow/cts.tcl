set lib_corners {ss ff}
source flow/common.tcl
source flow/scan_repair.tcl
source flow/groute_repair.tcl
read_db $out/5_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
free_scan_enable

# TIMING REPAIR ON A GLOBAL ROUTE
# The tree stage balanced the tree on a global route, and on placement estimates that tree reads skewed: the
# instruction cache's clock arrived 56 ps ahead of its registers, and setup at SS read -271.6 ps against -108.1 ps on
# the route (runs/clock_tree_groute.rst). So setup at SS and hold at both corners are repaired here on a global route
# of the tile with the groute stage's layers and fitted layer values (flow/groute_repair.tcl), with 10 ps of setup,
# 15 ps of hold and 10 ps of scan-input hold margin; the groute stage routes the tile again and repairs what its
# route adds. The electrical repair came at the end of the tree stage, so this session starts without pending
# parasitics: after changes in the same session, the first repair on global routes can stop with EST-0104.
source flow/layer_rc.tcl
source flow/route_layers.tcl
global_route -congestion_iterations 100
estimate_parasitics -global_routing
repair_on_global_routes 10 15 10 scan_hold
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $reports/5_cts_skew.rpt
report_clock_latency -digits 1 > $reports/5_cts_latency.rpt
foreach corner $lib_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

set file [open $reports/5_cts_slack.txt w]
foreach corner $lib_corners {
  puts $file [format "setup_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
  puts $file [format "hold_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
}
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
report_design_area

write_db $out/5_cts.odb
