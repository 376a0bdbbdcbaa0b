set lib_corners {ss ff}
source flow/common.tcl
source flow/scan_repair.tcl
read_db $out/5_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform's signal wire values read the tile about 300 ps too fast against the fitted global-route estimate,
# which tracks extraction. At 2.5 times the resistance and 1.15 times the capacitance the placement estimate gives the
# same total negative slack (runs/rc_correlation.rst, section Placement estimate), so most of the repair is done here,
# where it is cheap, and the groute stage repairs what the global routes add.
set_wire_rc -signal -resistance [expr {3.23151E-02 * 2.5}] -capacitance [expr {1.73323E-01 * 1.15}]
free_scan_enable

# REPAIR
# Setup at SS, then hold at both corners, where FF binds. The margins leave room for routing and for the flat timing
# of the chip, which reads hold a few picoseconds worse than the block alone.
# scan_mode is held by case analysis, and repair_design skips a net so held: it is freed for repair_design alone, so
# that its tree to every clock gate's test enable is repaired on these wire values. Built at placement on the
# platform's values alone, that tree read 935 ps of slew here and 386 ps extracted, against 320 ps (second make
# signoff build, runs/signoff_run2.rst).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_scan_hold 10 8 -placement scan_hold
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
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
