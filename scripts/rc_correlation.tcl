set lib_corners {ss}
source flow/common.tcl
source flow/scan_repair.tcl

# RUN SETTINGS
# RC_MODE is extracted (RC_DB routed, RC_SPEF read) or estimate (RC_DB with global routes, RC_LAYER_RC sourced after
# setRC.tcl when given). Both write into RC_WORK, and the extracted run must go first.
set rc_mode $::env(RC_MODE)
set rc_work $::env(RC_WORK)
set endpoint_count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 300}]
set rc_tag [expr {[info exists ::env(RC_TAG)] ? $::env(RC_TAG) : $rc_mode}]
file mkdir $rc_work
if {$rc_mode eq "estimate" && ![file exists $rc_work/endpoints.tsv]} {
  utl::error FLW 122 "$rc_work/endpoints.tsv is missing: run RC_MODE=extracted first."
}

read_db $::env(RC_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform/setRC.tcl

# PARASITICS
if {$rc_mode eq "extracted"} {
  read_spef $::env(RC_SPEF)
  report_parasitic_annotation
} elseif {$rc_mode eq "estimate"} {
  if {![grt::have_routes]} {
    utl::error FLW 120 "$::env(RC_DB) holds no global routes."
  }
  if {[info exists ::env(RC_LAYER_RC)] && $::env(RC_LAYER_RC) ne ""} {
    source $::env(RC_LAYER_RC)
  }
  estimate_parasitics -global_routing -spef_file $rc_work/$rc_tag.spef
} else {
  utl::error FLW 121 "RC_MODE must be extracted or estimate, not $rc_mode."
}
puts [format "setup at SS, %s: worst %.1f ps, total %.1f ps" $rc_tag [sta::worst_slack -max] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# ENDPOINTS
# The extracted run keeps its worst endpoints, or takes the list in RC_ENDPOINT_LIST, and the estimate is read on
# exactly those pins. The estimate also writes its own worst endpoints, so that the comparison can be repeated on them,
# because endpoints picked as worst in extraction are those that the estimate reads too fast.
proc worst_endpoints {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set names {}
  foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}

set endpoint_file $rc_work/endpoints.tsv
set endpoint_list [expr {[info exists ::env(RC_ENDPOINT_LIST)] ? $::env(RC_ENDPOINT_LIST) : ""}]
if {$rc_mode eq "extracted" && $endpoint_list ne ""} {
  file copy -force $endpoint_list $endpoint_file
}
if {$rc_mode eq "extracted" && $endpoint_list eq ""} {
  set endpoints [worst_endpoints $endpoint_count]
  set file [open $endpoint_file w]
  puts $file [join $endpoints \n]
  close $file
} else {
  set file [open $endpoint_file]
  set endpoints [split [string trim [read $file]] \n]
  close $file
}
if {$rc_mode eq "estimate"} {
  set file [open $rc_work/$rc_tag.worst.tsv w]
  puts $file [join [worst_endpoints $endpoint_count] \n]
  close $file
}

# SLACK AND PATHS
# An endpoint is a register pin or an output port.
proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}

set objects {}
set file [open $rc_work/$rc_tag.slack.tsv w]
foreach name $endpoints {
  set object [endpoint_object $name]
  lappend objects $object
  set path_end [lindex [find_timing_paths -path_delay max -to $object] 0]
  puts $file [format "%s\t%.2f" $name [get_property $path_end slack]]
}
close $file
report_checks -path_delay max -to $objects -group_path_count [llength $endpoints] -endpoint_path_count 1 \
  -fields {cap slew input_pins fanout} -format json > $rc_work/$rc_tag.paths.json

# COMPARISON
# With both runs present, the slack of every endpoint is set against the extracted one.
proc read_slack {file_name} {
  set slack {}
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] pin value
    dict set slack $pin $value
  }
  close $file
  return $slack
}

if {$rc_mode eq "estimate" && [file exists $rc_work/extracted.slack.tsv]} {
  set extracted [read_slack $rc_work/extracted.slack.tsv]
  set estimated [read_slack $rc_work/$rc_tag.slack.tsv]
  set count 0
  set sum_error 0.0
  set sum_abs 0.0
  set worst_error 0.0
  set worst_pin ""
  foreach pin $endpoints {
    set error [expr {[dict get $estimated $pin] - [dict get $extracted $pin]}]
    set sum_error [expr {$sum_error + $error}]
    set sum_abs [expr {$sum_abs + abs($error)}]
    if {abs($error) > abs($worst_error)} {
      set worst_error $error
      set worst_pin $pin
    }
    incr count
  }
  set worst_estimated 1e9
  set worst_extracted 1e9
  dict for {pin value} $estimated {
    set worst_estimated [expr {min($worst_estimated, $value)}]
  }
  dict for {pin value} $extracted {
    set worst_extracted [expr {min($worst_extracted, $value)}]
  }
  puts ""
  puts [format "%-28s %10s" "endpoints, $rc_tag" $count]
  puts [format "%-28s %10.1f" "worst slack extracted, ps" $worst_extracted]
  puts [format "%-28s %10.1f" "worst slack estimate, ps" $worst_estimated]
  puts [format "%-28s %10.1f" "mean error, ps" [expr {$sum_error / $count}]]
  puts [format "%-28s %10.1f" "mean absolute error, ps" [expr {$sum_abs / $count}]]
  puts [format "%-28s %10.1f" "largest error, ps" $worst_error]
  puts [format "%-28s %s" "at" $worst_pin]
}
