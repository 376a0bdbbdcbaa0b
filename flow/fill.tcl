set lib_corners {ss ff}
source flow/common.tcl
source flow/scan_repair.tcl
read_db $out/6_groute.odb
if {![grt::have_routes]} {
  utl::error FLW 62 "6_groute.odb holds no global routes."
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform/setRC.tcl
# Layer values fitted to the extraction of a routed build (runs/rc_correlation.rst).
source flow/layer_rc.tcl

# FILL
# Every row gap is filled ahead of detailed routing, decap first, so that the router sees the fill's rails. Each Vt
# has its own fill, since the placer fills a gap to match the implant of its neighbours.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $reports/6_groute_skew.rpt
foreach corner $lib_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_groute_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_groute_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.rpt

set file [open $reports/6_groute_slack.txt w]
foreach corner $lib_corners {
  puts $file [format "setup_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
  puts $file [format "hold_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
}
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
report_design_area

write_db $out/6_fill.odb
