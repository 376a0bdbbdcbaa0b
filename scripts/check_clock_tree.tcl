# LIBRARIES AT ONE CORNER
# Each corner is judged in a session of its own, because with two loaded a generated clock's latency mixes them.
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff."
}
set ::lib_corners [list $corner]
source flow/common.tcl
foreach library [get_libs asap7sc7p5t_*] {
  if {![string match *_[string toupper $corner]_* [get_name $library]]} {
    utl::error FLW 70 "[get_name $library] is loaded for the $corner corner."
  }
}
read_db $::env(ODB)

set block [ord::get_db_block]
set violations {}

proc violation {message} {
  lappend ::violations $message
  puts "violation: $message"
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/evt_tile.func.sdc"}]

# SKEW BOUND
# The timing budget of the specification allots 25 ps to clock skew between the registers of a path and 12 ps to clock
# OCV, as separate items. The derates are taken off here, so every latency below is nominal and the skew of each
# register path is held to the 25 ps alone, at both corners.
set skew_bound 25.0
unset_timing_derate

# TREE
# A net of the clock network is followed through buffers, inverters and clock gates down to the sinks. The tree
# builder drives its leaves in clusters of a few tens, while an unbuilt net carries every sink of its clock or gate,
# so a net with more than 64 sinks and gates means the tree is not built there.
set fanout_bound 64

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc source_net {pin} {
  set bterm [$::block findBTerm [get_full_name $pin]]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set nets [get_nets -quiet -of_objects $pin]
  return [expr {[llength $nets] ? [sta::sta_to_db_net [lindex $nets 0]] : "NULL"}]
}

# Returns the number of repeaters and gates in the network of one source, and the largest count of loads on one net.
proc walk_network {net stops} {
  set repeaters 0
  set gates 0
  set widest {0 ""}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master] || [is_gate $master]} {
        if {[is_repeater $master]} { incr repeaters } else { incr gates }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $stops} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$loads > [lindex $widest 0]} {
      set widest [list $loads [$net getName]]
    }
  }
  return [list $repeaters $gates $widest]
}

set clock_names {clk cfg_clk tck}
set source_nets {}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    violation "the SDC defines no clock $name"
    continue
  }
  foreach pin [get_property $clock sources] {
    set net [source_net $pin]
    if {$net eq "NULL"} {
      violation "the source [get_full_name $pin] of $name drives no net"
      continue
    }
    dict lappend source_nets $name $net
  }
}
set all_sources [concat {*}[dict values $source_nets]]

dict for {name nets} $source_nets {
  set repeaters 0
  set gates 0
  set widest {0 ""}
  foreach net $nets {
    lassign [walk_network $net [lsearch -all -inline -not -exact $all_sources $net]] count gate_count net_widest
    incr repeaters $count
    incr gates $gate_count
    if {[lindex $net_widest 0] > [lindex $widest 0]} {
      set widest $net_widest
    }
  }
  puts [format "%-8s network: %d buffers and inverters, %d clock gates, widest net %s with %d loads" \
    $name $repeaters $gates [lindex $widest 1] [lindex $widest 0]]
  if {$repeaters == 0 || [lindex $widest 0] > $fanout_bound} {
    violation "the clock tree of $name is not built: $repeaters buffers, net [lindex $widest 1] drives [lindex $widest 0] loads"
  }
  if {![get_property [get_clocks $name] is_propagated]} {
    violation "$name is ideal after the SDC is read with the tree built"
  }
}

# LATENCY
# A sink's latency is the late arrival of its active clock edge less the time of the source edge that caused it. The
# arrival of a generated clock already counts its master's path up to the clock gate.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

set latencies {}
proc latency {pin clock {edge ""}} {
  set key [list [get_full_name $pin] $clock]
  if {[dict exists $::latencies $key]} {
    return [dict get $::latencies $key]
  }
  if {$edge eq ""} {
    set edge [active_edge $pin]
  }
  set latest ""
  if {$edge ne ""} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $name] time $source_edge]}]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  dict set ::latencies $key $latest
  return $latest
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.05] [expr {$sum / [llength $sorted]}] \
    [percentile $sorted 0.95] [lindex $sorted end]]
}

# A register behind the clock gate of a generated clock is counted under that clock alone.
sta::worst_slack_cmd max
set sinks {}
foreach name [dict keys $source_nets] {
  foreach pin [all_registers -clock $name -clock_pins] {
    set key [get_full_name $pin]
    if {[dict exists $sinks $key] && ![get_property [get_clocks $name] is_generated]} continue
    dict set sinks $key [list $name $pin]
  }
}

# The write clock of a register file has checks and no output arc, so OpenSTA lists it among no register's clock pins.
# Every SRAM clock pin is placed under the clock that reaches it, a generated clock first.
set generated_first {}
foreach name [dict keys $source_nets] {
  if {[get_property [get_clocks $name] is_generated]} {
    set generated_first [linsert $generated_first 0 $name]
  } else {
    lappend generated_first $name
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      violation "OpenSTA has no pin [$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set key [get_full_name $pin]
    if {[dict exists $sinks $key]} continue
    foreach name $generated_first {
      if {[latency $pin $name] ne ""} {
        dict set sinks $key [list $name $pin]
        break
      }
    }
    if {![dict exists $sinks $key]} {
      violation "the SRAM clock pin $key is clocked by none of [dict keys $source_nets]"
    }
  }
}

puts [format "%-8s %-9s %5s %7s %7s %7s %7s %7s  latency in ps" clock sinks count min p5 mean p95 max]
foreach name [dict keys $source_nets] {
  set registers {}
  set macros {}
  set missing {}
  dict for {key entry} $sinks {
    lassign $entry owner pin
    if {$owner ne $name} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[is_gate $master]} continue
    set value [latency $pin $name]
    if {$value eq ""} {
      lappend missing $key
    } elseif {[$master isBlock]} {
      lappend macros $value
    } else {
      lappend registers $value
    }
  }
  if {[llength $missing]} {
    violation "[llength $missing] clock pins of $name have no propagated arrival, first [lindex $missing 0]"
  }
  if {![llength $registers]} {
    violation "$name reaches no register"
    continue
  }
  puts [format "%-8s %-9s %5d %7.1f %7.1f %7.1f %7.1f %7.1f" $name registers {*}[summary $registers]]
  if {[llength $macros]} {
    puts [format "%-8s %-9s %5d %7.1f %7.1f %7.1f %7.1f %7.1f" $name SRAMs {*}[summary $macros]]
  } else {
    puts [format "%-8s %-9s %5d" $name SRAMs 0]
  }
  set all [concat $registers $macros]
  puts [format "%-8s spread over every sink %.1f ps" $name [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  # INSERTION DELAY
  # The specification's target is an insertion delay well under a quarter of the period. The check holds every sink
  # to the quarter itself, at each corner. cfg_clk is made from clk by a clock gate and its latency counts from the clk
  # port, so it is held to a quarter of the clk period.
  set period_clock [expr {$name eq "cfg_clk" ? "clk" : $name}]
  set quarter [expr {[sta::time_sta_ui [[sta::find_clock $period_clock] period]] / 4.0}]
  set latest [tcl::mathfunc::max {*}$all]
  puts [format "%-8s insertion delay %.1f ps, at most %.1f ps (a quarter of the %s period)" $name $latest $quarter \
          $period_clock]
  if {$latest > $quarter} {
    violation [format "%s has %.1f ps of insertion delay at %s, above a quarter of the %s period (%.1f ps)" \
      $name $latest [string toupper $corner] $period_clock $quarter]
  }
}

# SKEW ON REGISTER PATHS
# The skew of a path is its capture latency less its launch latency, both from the table above. It is taken on the
# worst setup path and the worst hold path of every endpoint. Paths from or to a port are left out, and so are paths
# between clocks of different ports, which the constraints bound without clock latency. A path that ends on a clock
# gate is a gating check, which the sign-off gating slack times, so it is listed apart.
proc clock_root {name} {
  set clock [sta::find_clock $name]
  set source [lindex [$clock sources] 0]
  if {![$clock is_generated]} {
    return [get_full_name $source]
  }
  set inputs {}
  set edges [[lindex [$source vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    lappend inputs [[$edges next] from_pin]
  }
  $edges finish
  foreach input $inputs {
    foreach other [all_clocks] {
      set other_name [get_name $other]
      if {$other_name ne $name && [latency $input $other_name rise] ne ""} {
        return [clock_root $other_name]
      }
    }
  }
  return ""
}

set roots {}
foreach name [dict keys $source_nets] {
  set root [clock_root $name]
  if {$root eq ""} {
    violation "no master clock reaches the source of $name"
  }
  dict set roots $name $root
}

proc launch_clock_pin {pin} {
  set found ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [$edge from_pin]
      break
    }
  }
  $edges finish
  return $found
}

set endpoint_count [sta::endpoint_count]
set path_count [expr {max(20000, $endpoint_count)}]
set counts {max 0 min 0 port 0 asynchronous 0}
set pairs {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1] {
    dict incr counts $delay
    set end_pin [$end pin]
    set start [[$end path] start_path]
    if {[$end_pin is_top_level_port] || [[$start pin] is_top_level_port]} {
      dict incr counts port
      continue
    }
    set launch_pin [launch_clock_pin [$start pin]]
    set capture_path [$end target_clk_path]
    if {$launch_pin eq "" || $capture_path eq "NULL"
        || ![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start tag] -> launch_clock]} {
      violation "the path to [get_full_name $end_pin] has no register clock pin at its start or end"
      continue
    }
    set capture_pin [$capture_path pin]
    set capture_clock [get_name [$end target_clk]]
    if {![dict exists $roots $launch_clock] || ![dict exists $roots $capture_clock]} {
      violation "the path to [get_full_name $end_pin] is timed on $launch_clock and $capture_clock, not both checked here"
      continue
    }
    if {[dict get $roots $launch_clock] ne [dict get $roots $capture_clock]} {
      dict incr counts asynchronous
      continue
    }
    set launch [latency $launch_pin $launch_clock]
    set capture [latency $capture_pin $capture_clock]
    if {$launch eq "" || $capture eq ""} {
      violation "the path to [get_full_name $end_pin] has no clock latency at [get_full_name $launch_pin] or [get_full_name $capture_pin]"
      continue
    }
    set kind register
    if {[$end is_gated_clock] || [is_gate [[sta::sta_to_db_inst [$end_pin instance]] getMaster]]} {
      set kind gating
    }
    dict set pairs [list [get_full_name $launch_pin] [get_full_name $capture_pin]] [list $kind $capture_clock $launch $capture]
  }
}
puts [format "timing paths: worst setup path of %d and worst hold path of %d of %d endpoints, %d at ports and %d between asynchronous clocks left out" \
  [dict get $counts max] [dict get $counts min] $endpoint_count [dict get $counts port] [dict get $counts asynchronous]]

# Setup suffers when the launch is clocked after the capture, hold when the capture is.
set worst {}
set tally {}
dict for {pair entry} $pairs {
  lassign $pair launch_name capture_name
  lassign $entry kind name launch capture
  if {$kind eq "gating"} {
    set skews [list gating [expr {$launch - $capture}]]
  } else {
    set skews [list setup [expr {$launch - $capture}] hold [expr {$capture - $launch}]]
  }
  foreach {check skew} $skews {
    set key [list $check $name]
    dict incr tally [list $key pairs]
    if {$skew > $skew_bound} {
      dict incr tally [list $key above]
    }
    if {![dict exists $worst $key] || $skew > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $skew $launch_name $launch $capture_name $capture]
    }
  }
}

proc skew_line {name check} {
  set key [list $check $name]
  lassign [dict get $::worst $key] skew launch_name launch capture_name capture
  set above [expr {[dict exists $::tally [list $key above]] ? [dict get $::tally [list $key above]] : 0}]
  puts [format "%-8s %-6s skew %6.1f ps, launch %s (%.1f), capture %s (%.1f), %d of %d pin pairs above %.0f ps" \
    $name $check $skew $launch_name $launch $capture_name $capture $above [dict get $::tally [list $key pairs]] $::skew_bound]
  return $skew
}

foreach name [dict keys $source_nets] {
  foreach check {setup hold} {
    if {![dict exists $worst [list $check $name]]} {
      violation "no register path is captured by $name"
      break
    }
    set skew [skew_line $name $check]
    if {$skew > $skew_bound} {
      violation [format "%s has %.1f ps of %s skew on a register path at %s, above %.0f ps" \
        $name $skew $check [string toupper $corner] $skew_bound]
    }
  }
}

# GATING CHECKS
# A clock gate stands at the top of its own subtree, so its clock pin leads the registers that launch into it. These
# checks are timed by the gating slack of the sign-off and are listed for information.
foreach name [dict keys $source_nets] {
  if {[dict exists $worst [list gating $name]]} {
    skew_line $name gating
  } else {
    puts [format "%-8s gating none" $name]
  }
}

# RESULT
puts "corner [string toupper $corner], parasitics $parasitics, derates off"
if {[llength $violations]} {
  puts "check_clock_tree: FAIL"
  exit 1
}
puts "check_clock_tree: PASS"
