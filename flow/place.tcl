source flow/common.tcl
read_db $out/3_pdn.odb
read_constraints $::env(SDC)

# Clocks stay ideal until the tree is built, so placement is judged with 40 ps more setup uncertainty for skew and clock OCV.
set_clock_uncertainty -setup 70 [all_clocks]
source $platform/setRC.tcl
check_constraints

# PORT BUFFERS
# buffer_ports and repair_design leave nets under case analysis alone. The scan pins are freed while they run, so that
# their ports get buffers and the enable trees to every scan flop and clock gate are built, and then held again.
set scan_pins [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_pins
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 $scan_pins

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# REPAIR
estimate_parasitics -placement
unset_case_analysis $scan_pins
repair_design
set_case_analysis 0 $scan_pins

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $reports/4_place_slack.txt w]
puts $file [format "setup_ps %.1f" $setup]
puts $file [format "hold_ps %.1f" $hold]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file

# SLACK BY UNIT
# Each failing endpoint is counted under the units that its worst path passes, from start to end. Cells that
# placement added at the top level are left out of the list.
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} {
    return port
  }
  return [expr {[regexp {^(u|g)_} [lindex $parts 0]] ? [lindex $parts 0] : "top"}]
}

set routes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set route {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_full_name $pin] in {clk tck}} continue
    set unit [unit_of $pin]
    if {$unit ne "top" && $unit ne [lindex $route end]} {
      lappend route $unit
    }
  }
  set key [join $route " > "]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $routes $key]} {
    dict set routes $key [list $slack 0]
  }
  lassign [dict get $routes $key] worst count
  dict set routes $key [list [expr {min($worst, $slack)}] [incr count]]
}
set file [open $reports/4_place_units.txt w]
puts $file [format "%10s %9s  %s" "worst ps" endpoints "units on the path"]
foreach {key value} [lsort -stride 2 -index {1 0} -real [dict get $routes]] {
  lassign $value worst count
  puts $file [format "%10.1f %9d  %s" $worst $count $key]
}
close $file

report_design_area

write_db $out/4_place.odb
