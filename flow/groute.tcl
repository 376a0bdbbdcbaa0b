set lib_corners {ss ff}
source flow/common.tcl
source flow/scan_repair.tcl
source flow/groute_repair.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform/setRC.tcl
# Layer values fitted to the extraction of a routed build (runs/rc_correlation.rst).
source flow/layer_rc.tcl

source flow/route_layers.tcl

# GLOBAL ROUTE AND REPAIR
# The cts stage repaired setup and hold on a global route of the tile with 10 ps of setup, 15 ps of hold and 10 ps of
# scan-input hold margin. This stage routes the tile again from scratch, with pin access, and repairs what that route
# adds (flow/groute_repair.tcl) with 30 ps of setup, 15 ps of hold and 10 ps of scan-input hold margin. The scan-input
# margin was 20 ps while the tree was balanced on placement estimates, where extraction read clock arrivals 13.8 ps
# apart from the estimate (deviation) and the extracted hold misses reached 20 ps on scan inputs; against this stage's
# route the deviation was 4.1 ps (runs/clock_tree_groute.rst), and at 20 ps this stage added 6,225 scan-input delay
# cells to the 1,137 of the cts stage. What detailed routing takes after that is repaired on extracted parasitics in
# the ECO stage. repair_design does not run here: its first pass over 82,185 nets had not ended after 25 minutes.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
groute_slack_report $reports/6_groute_before_repair.txt
repair_on_global_routes 30 15 10
groute_slack_report $reports/6_groute_after_repair.txt
report_design_area
write_db $out/6_groute.odb
