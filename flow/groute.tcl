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
# The tree stage leaves 10 ps of setup and 15 ps of hold margin on placement parasitics. On global-route parasitics
# setup misses by about 150 ps, so setup and hold are repaired here (flow/groute_repair.tcl) with 30 ps of setup,
# 15 ps of hold and 20 ps of scan-input hold margin. On the fitted layer values the estimate still reads clock skew
# about 13 ps short of extraction, and the last extracted hold misses were 20 ps on scan inputs (runs/rc_correlation.rst,
# runs/signoff_run.rst). What detailed routing takes after that is repaired on extracted parasitics in the ECO stage.
# repair_design does not run here: its first pass over 82,185 nets had not ended after 25 minutes.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
groute_slack_report $reports/6_groute_before_repair.txt
repair_on_global_routes 30 15 20
groute_slack_report $reports/6_groute_after_repair.txt
report_design_area
write_db $out/6_groute.odb
