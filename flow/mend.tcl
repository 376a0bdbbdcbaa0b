# ROUTER VIOLATIONS LEFT ON THE ROUTED DATABASE
# A detailed route on a routed database can end with violations that its last rounds don't clear: the ninth build's
# ECO round kept 26, 12 of them shorts, around two nets of the ingress. The nets that cover those violations are taken
# out and routed again, at most three times, and the stage fails if any violation remains. Clock nets are taken out
# only where a violation names no other net, so that the balanced tree keeps its wires.
source flow/common.tcl
read_db $out/6_vt.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1

# Each violation of a router report, as the list of its nets.
proc report_violations {path} {
  if {![file exists $path]} {
    utl::error FLW 190 "$path, the router's report of the routed database, is missing."
  }
  set file [open $path]
  set text [read $file]
  close $file
  set violations {}
  set count 0
  foreach line [split $text \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets [string map {\\ ""} $name]
        }
      }
      lappend violations $nets
    }
  }
  if {$count != [llength $violations]} {
    utl::error FLW 191 "$path: $count violations but [llength $violations] source lines."
  }
  return $violations
}

proc routable {name} {
  set net [$::block findNet $name]
  return [expr {$net ne "NULL" && ![$net isSpecial]}]
}

proc is_clock {name} {
  return [expr {[[$::block findNet $name] getSigType] eq "CLOCK"}]
}

# The fewest nets that cover every violation, greedily, signal nets ahead of clock nets.
proc covering_nets {violations} {
  set chosen {}
  set open $violations
  while {[llength $open]} {
    set counts {}
    foreach nets $open {
      set signals {}
      set clocks {}
      foreach name $nets {
        if {![routable $name]} continue
        if {[is_clock $name]} {
          lappend clocks $name
        } else {
          lappend signals $name
        }
      }
      set candidates [expr {[llength $signals] ? $signals : $clocks}]
      if {![llength $candidates]} {
        utl::error FLW 192 "A violation names no net that can be routed again: $nets."
      }
      foreach name $candidates {
        dict incr counts $name
      }
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lappend chosen $best
    set rest {}
    foreach nets $open {
      if {$best ni $nets} {
        lappend rest $nets
      }
    }
    set open $rest
  }
  return $chosen
}

# The routed database's own report: that of the ECO round which the ECO stage kept, or of the route stage.
set file [open $out/logs/6_eco.log]
set log [read $file]
close $file
if {![regexp {ECO stage keeps round (\d+)\.} $log -> kept]} {
  utl::error FLW 193 "$out/logs/6_eco.log does not say which round the ECO stage kept."
}
set report [expr {$kept == 0 ? "$reports/6_route_drc.rpt" : "$reports/6_eco_drc_$kept.rpt"}]
set violations [report_violations $report]
utl::info FLW 194 "[llength $violations] router violations in $report."

for {set attempt 1} {[llength $violations] && $attempt <= 3} {incr attempt} {
  set nets [covering_nets $violations]
  utl::info FLW 195 "Attempt $attempt: [llength $nets] nets routed again: [join $nets {, }]."
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $reports/6_mend_drc_$attempt.rpt
  detailed_route \
    -output_drc $report \
    -or_seed 42 \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
  set violations [report_violations $report]
  utl::info FLW 196 "Attempt $attempt: [llength $violations] router violations left."
}
if {[llength $violations]} {
  utl::error FLW 197 "[llength $violations] router violations remain after three attempts, see $report."
}
if {![design_is_routed]} {
  utl::error FLW 198 "The design has unrouted nets after the router violations were mended."
}
write_db $out/6_mend.odb
