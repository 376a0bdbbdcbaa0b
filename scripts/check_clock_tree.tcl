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
# The timing budget of the specification allots 25 ps to clock skew and 12 ps to clock OCV, as separate items. The
# derates are taken off here, so every latency below is nominal and the skew is held to the 25 ps alone, at both corners.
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

set clock_names {clk cfg_clk}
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
# The latency of a sink is the late arrival of its rising clock edge less the time of the source edge that caused it.
proc latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $name] time $edge]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc summary {values} {
  if {![llength $values]} {
    return [list 0 0.0 0.0 0.0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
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

# OpenSTA counts a generated clock's sinks from its source pin. The master's latency up to that pin, which
# report_clock_latency gives as the generated clock's source latency, is added to them.
foreach name [dict keys $source_nets] {
  set registers {}
  set macros {}
  set missing 0
  set insertion 0.0
  if {[get_property [get_clocks $name] is_generated]} {
    utl::redirectStringBegin
    report_clock_latency -clocks $name -digits 1
    set report [utl::redirectStringEnd]
    if {![regexp {rise -> rise\s+min\s+max\s+(-?[\d.]+)\s+(-?[\d.]+) source latency} $report -> early insertion]} {
      violation "report_clock_latency gives no source latency for $name"
    }
    puts [format "%-8s latency of its master clock at its source %.1f ps" $name $insertion]
  }
  dict for {key entry} $sinks {
    lassign $entry owner pin
    if {$owner ne $name} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[is_gate $master]} continue
    set value [latency $pin $name]
    if {$value eq ""} {
      incr missing
      continue
    }
    set value [expr {$insertion + [sta::time_sta_ui $value]}]
    if {[$master isBlock]} {
      lappend macros $value
    } else {
      lappend registers $value
    }
  }
  if {$missing} {
    violation "$missing clock pins of $name have no propagated arrival"
  }
  lassign [summary $registers] register_count register_min register_max register_mean
  lassign [summary $macros] macro_count macro_min macro_max macro_mean
  puts [format "%-8s registers %5d: latency min %6.1f max %6.1f mean %6.1f ps" \
    $name $register_count $register_min $register_max $register_mean]
  if {$macro_count} {
    puts [format "%-8s macros    %5d: latency min %6.1f max %6.1f mean %6.1f ps" \
      $name $macro_count $macro_min $macro_max $macro_mean]
  } else {
    puts [format "%-8s macros        0" $name]
  }
  if {$register_count == 0} {
    violation "$name reaches no register"
    continue
  }
  set all [concat $registers $macros]
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts [format "%-8s spread over all sinks %.1f ps" $name $spread]
}

# SKEW ON TIMED PATHS
# OpenSTA's skew is the largest difference between the launching and the capturing clock pin of a timed path, clock
# gates included, with the clock uncertainty added. The skew here is its latency and CRPR lines, without uncertainty.
# Hold skew is reported, and only setup skew has a line in the budget.
proc path_skews {check} {
  utl::redirectStringBegin
  report_clock_skew -$check -digits 1
  set report [utl::redirectStringEnd]
  set current ""
  set skews {}
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)$} $line -> current]} {
      dict set skews $current {}
    } elseif {$current ne "" && [regexp {^\s*(-?[\d.]+) (source latency|target latency|CRPR)\M ?(\S*)} $line -> value item pin]} {
      dict set skews $current $item [list $value $pin]
    }
  }
  return $skews
}

foreach check {setup hold} {
  set skews [path_skews $check]
  foreach name [dict keys $source_nets] {
    if {![dict exists $skews $name] || [dict size [dict get $skews $name]] != 3} {
      violation "report_clock_skew -$check gives no launch, capture and CRPR lines for $name"
      continue
    }
    lassign [dict get $skews $name "source latency"] launch launch_pin
    lassign [dict get $skews $name "target latency"] capture capture_pin
    set crpr [lindex [dict get $skews $name CRPR] 0]
    set skew [expr {$launch + $capture + $crpr}]
    puts [format "%-8s %-5s skew %.1f ps from %s (%.1f) to %s (%.1f), CRPR %.1f" \
      $name $check $skew $launch_pin $launch $capture_pin [expr {-$capture}] $crpr]
    if {$check eq "setup" && abs($skew) > $skew_bound} {
      violation [format "%s has %.1f ps of clock skew at %s, above %.0f ps" $name $skew [string toupper $corner] $skew_bound]
    }
  }
}

# RESULT
puts "corner [string toupper $corner], parasitics $parasitics, derates off"
if {[llength $violations]} {
  puts "check_clock_tree: FAIL"
  exit 1
}
puts "check_clock_tree: PASS"
