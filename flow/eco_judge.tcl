# ECO JUDGEMENT AT ONE CORNER
# The ECO stage decides whether the extracted tile misses, and whether a round gained, from one session a corner, as
# the sign-off command times it. With both corners loaded in one session, OpenSTA gives the divided clock cfg_clk the
# slow corner's latency up to its divider at the fast corner too: on the sixth build's routed tile the capture latency
# of u_cfg/axi_rdata[0] read 297.4 ps at FF with both corners loaded, and the stage started a hold repair on a miss that
# the fast corner alone does not have (runs/eco_judge.rst). The constraints are the repair's own: the func SDC with
# scan_en left free, so that shift paths are judged too.
set corner [expr {[info exists ::env(JUDGE_CORNER)] ? $::env(JUDGE_CORNER) : ""}]
if {$corner ni {ss ff}} {
  error "JUDGE_CORNER must be ss or ff."
}
set ::lib_corners [list $corner]
source flow/common.tcl
source flow/scan_repair.tcl
read_db $::env(JUDGE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
# The SPEF is read after the SDC, since OpenSTA times a load that is set after the parasitics wrongly.
read_spef $::env(JUDGE_SPEF)

set electrical 0
foreach kind {max_slew max_capacitance} {
  utl::redirectStringBegin
  report_check_types -$kind -violators
  set log [utl::redirectStringEnd]
  incr electrical [llength [regexp -all -inline -line {\(VIOLATED\)} $log]]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {name value} [list setup $setup hold $hold] {
  if {![string is double -strict $value]} {
    utl::error FLW 170 "The $name slack at $corner is not a number: $value."
  }
}
set file [open $::env(JUDGE_OUT) w]
puts $file [list setup $setup hold $hold tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
              electrical $electrical antennas [check_antennas]]
close $file
utl::info FLW 171 [format "%s alone: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations." \
                     [string toupper $corner] $setup $hold $electrical]
if {$corner eq "ff"} {
  report_checks -path_delay min -group_path_count 3 -format end > $::reports/6_eco_judge_hold_ff.rpt
  report_checks -path_delay min -fields {slew cap input} -digits 1 >> $::reports/6_eco_judge_hold_ff.rpt
}
