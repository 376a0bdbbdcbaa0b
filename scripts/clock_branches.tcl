# LIBRARIES AT ONE CORNER
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
if {$corner ni {ss ff tt}} {
  error "CORNER must be ss, ff or tt."
}
set ::lib_corners [list $corner]
source flow/common.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  utl::error FLW 100 "ODB names no database."
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS
# With no SPEF the clock wires are estimated with the platform's clock values, unless CLOCK_LAYER names a layer, as
# the tree stage does with M5.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set parasitics [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" ? $::env(PARASITICS) : ($spef ne "" ? "spef" : "placement")}]
set clock_layer [expr {[info exists ::env(CLOCK_LAYER)] ? $::env(CLOCK_LAYER) : ""}]
switch $parasitics {
  spef {
    if {![file exists $spef]} {
      utl::error FLW 101 "SPEF file '$spef' does not exist."
    }
    read_spef $spef
    set label "extracted ($spef)"
  }
  global_routing {
    if {![grt::have_routes]} {
      utl::error FLW 102 "$::env(ODB) holds no global routes."
    }
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set label "global-route estimate"
  }
  placement {
    source $platform/setRC.tcl
    set label "placement estimate, platform clock wire"
    if {$clock_layer ne ""} {
      set_wire_rc -clock -layer $clock_layer
      set label "placement estimate, clock wire as $clock_layer"
    }
    estimate_parasitics -placement
  }
  default {
    utl::error FLW 103 "PARASITICS must be spef, global_routing or placement."
  }
}

# CONSTRAINTS
# Derates are taken off, as in scripts/check_clock_tree.tcl, so every latency is nominal.
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/evt_tile.func.sdc"}]
unset_timing_derate
sta::worst_slack_cmd max

# CLOCK NETWORK
# Each master clock is followed from its port through buffers, inverters and clock gates. A generated clock lives
# inside its master's network, so its sinks are reached from the master's port.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$name in {clk rclk wclk}}]
  }
  return [expr {[$master isSequential] && ![is_gate $master] && $name eq "CLK"}]
}

set master_clocks {}
set ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 104 "The source [get_full_name $source] of [get_name $clock] is no port on a net."
    }
    dict set master_clocks [[$bterm getNet] getName] [get_name $clock]
    dict set ports [[$bterm getNet] getName] [$bterm getName]
  }
}

set parent {}
set driver {}
set root_clock {}
set sinks {}
set clock_nets {}
dict for {source_name clock_name} $master_clocks {
  set queue [list [$block findNet $source_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set clock_nets [$net getName] 1
    dict set root_clock [$net getName] $clock_name
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master] || [is_gate $master]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set below [$output getNet]
          if {[dict exists $clock_nets [$below getName]]} continue
          dict set parent [$below getName] [$net getName]
          dict set driver [$below getName] [list $inst [$iterm getMTerm] [$output getMTerm]]
          lappend queue $below
        }
      } elseif {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      }
    }
  }
}

# ARRIVALS
# The late arrival of a clock edge at a pin, less the time of the source edge, in ps, or "" when that clock does not
# arrive there.
proc active_edge {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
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

set arrivals {}
proc arrival {pin_name clock edge} {
  set key [list $pin_name $clock $edge]
  if {[dict exists $::arrivals $key]} {
    return [dict get $::arrivals $key]
  }
  set latest ""
  set pin [sta::find_pin $pin_name]
  if {$pin ne "NULL" && $pin ne ""} {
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
  dict set ::arrivals $key $latest
  return $latest
}

# An arrival on the clock of the sink, or on its master above a generated clock's gate.
proc chain_arrival {pin_name clock master edge} {
  set time [arrival $pin_name $clock $edge]
  if {$time eq ""} {
    set time [arrival $pin_name $master $edge]
  }
  return $time
}

# WIRES
# Routed length per layer of a net's detailed-route wire, in um, from the wire's path points.
proc wire_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $::dbu}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  $decoder -delete
  return $lengths
}

proc pin_center {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set leaf_nets {}
proc leaf_net {net} {
  set name [$net getName]
  if {[dict exists $::leaf_nets $name]} {
    return [dict get $::leaf_nets $name]
  }
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set layers [wire_layers $net]
  set routed 0.0
  foreach length [dict values $layers] {
    set routed [expr {$routed + $length}]
  }
  set entry [list $loads $hpwl $routed $layers]
  dict set ::leaf_nets $name $entry
  return $entry
}

# SINKS
# A sink is counted under a generated clock when that clock reaches it. The branch of a sink is the net at
# BRANCH_DEPTH among the nets of its path with more than one load, counted from the port (0), so delay chains count
# for nothing.
set branch_depth [expr {[info exists ::env(BRANCH_DEPTH)] ? $::env(BRANCH_DEPTH) : 3}]
set generated_first {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set generated_first [linsert $generated_first 0 [get_name $clock]]
  } else {
    lappend generated_first [get_name $clock]
  }
}

set records {}
set has_wires 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  set master_clock [dict get $root_clock [$net getName]]
  set pin [sta::find_pin $pin_name]
  set edge [active_edge $pin]
  set clock ""
  set latency ""
  foreach name $generated_first {
    set latency [arrival $pin_name $name $edge]
    if {$latency ne ""} {
      set clock $name
      break
    }
  }
  if {$clock eq ""} {
    utl::warn FLW 105 "No clock arrives at $pin_name."
    continue
  }

  # Path up to the port
  set chain [list [$net getName]]
  while {[dict exists $parent [lindex $chain 0]]} {
    set chain [linsert $chain 0 [dict get $parent [lindex $chain 0]]]
  }
  set levels 0
  set gate ""
  set wire 0.0
  set load_pin $pin_name
  set load_edge $edge
  foreach net_name [lreverse $chain] {
    if {![dict exists $driver $net_name]} {
      set port_pin [sta::get_port_pin [get_ports [dict get $ports $net_name]]]
      set wire [expr {$wire + [chain_arrival $load_pin $clock $master_clock $load_edge] \
        - [chain_arrival [get_full_name $port_pin] $clock $master_clock $load_edge]}]
      break
    }
    lassign [dict get $driver $net_name] driver_inst input_mterm output_mterm
    set output_pin "[$driver_inst getName]/[$output_mterm getName]"
    set wire [expr {$wire + [chain_arrival $load_pin $clock $master_clock $load_edge] \
      - [chain_arrival $output_pin $clock $master_clock $load_edge]}]
    if {[is_repeater [$driver_inst getMaster]]} {
      incr levels
    } elseif {$gate eq ""} {
      set gate [$driver_inst getName]
    }
    set load_pin "[$driver_inst getName]/[$input_mterm getName]"
  }
  set branching {}
  foreach net_name $chain {
    set loads 0
    foreach load [[$block findNet $net_name] getITerms] {
      incr loads [$load isInputSignal]
    }
    if {$loads > 1} {
      lappend branching $net_name
    }
  }
  set branch [lindex $branching [expr {min($branch_depth, [llength $branching] - 1)}]]

  lassign [pin_center $iterm] x y
  set leaf [leaf_net $net]
  if {[lindex $leaf 2] > 0} {
    set has_wires 1
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  lappend records [dict create pin $pin_name clock $clock kind $kind latency $latency wire $wire \
    slew [get_property $pin slew_max] levels $levels gate $gate branch $branch leaf [$net getName] x $x y $y]
}

if {![llength $records]} {
  utl::error FLW 106 "No clock sink with a propagated arrival was found."
}

# GROUPS
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc driver_center {net_name} {
  set net [expr {$net_name eq "" ? "NULL" : [$::block findNet $net_name]}]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  return [pin_center [$net getFirstOutput]]
}

# Row of one group
proc group_row {name records driver_net} {
  set latencies [lmap record $records {dict get $record latency}]
  set wires [lmap record $records {dict get $record wire}]
  set levels [lsort -integer -unique [lmap record $records {dict get $record levels}]]
  set xs [lmap record $records {dict get $record x}]
  set ys [lmap record $records {dict get $record y}]
  set macros [llength [lsearch -all [lmap record $records {dict get $record kind}] macro]]
  set distance ""
  set input_arrival "-"
  set net [expr {$driver_net eq "" ? "NULL" : [$::block findNet $driver_net]}]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver_inst [[$net getFirstOutput] getInst]
    set input [expr {[is_gate [$driver_inst getMaster]] ? "CLK" : "A"}]
    set time [chain_arrival "[$driver_inst getName]/$input" [dict get [lindex $records 0] clock] \
      [dict get $::root_clock $driver_net] rise]
    if {$time ne ""} {
      set input_arrival [format %.1f $time]
    }
  }
  set center [driver_center $driver_net]
  if {$center ne ""} {
    set distance [expr {abs([lindex $center 0] - [mean $xs]) + abs([lindex $center 1] - [mean $ys])}]
  }
  set hpwl 0.0
  set routed 0.0
  foreach leaf_name [lsort -unique [lmap record $records {dict get $record leaf}]] {
    lassign [dict get $::leaf_nets $leaf_name] loads leaf_hpwl leaf_routed
    set hpwl [expr {$hpwl + $leaf_hpwl}]
    set routed [expr {$routed + $leaf_routed}]
  }
  set leaves [llength [lsort -unique [lmap record $records {dict get $record leaf}]]]
  return [format "%-34s %5d %3d %5s %6s %6.1f %6.1f %6.1f %5.1f %5.1f %5.0fx%-4.0f %5s %4d %7.0f %7s %5s %6.1f" \
    $name [llength $records] $macros [expr {[llength $levels] > 1 ? "[lindex $levels 0]-[lindex $levels end]" : $levels}] \
    $input_arrival \
    [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies] \
    [mean $wires] [tcl::mathfunc::max {*}$wires] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [expr {$distance eq "" ? "-" : [format %.0f $distance]}] $leaves $hpwl \
    [expr {$routed > 0 ? [format %.0f $routed] : "-"}] \
    [expr {$routed > 0 && $hpwl > 0 ? [format %.2f [expr {$routed / $hpwl}]] : "-"}] \
    [tcl::mathfunc::max {*}[lmap record $records {dict get $record slew}]]]
}

proc group_header {title} {
  puts ""
  puts $title
  puts [format "%-34s %5s %3s %5s %6s %6s %6s %6s %5s %5s %10s %5s %4s %7s %7s %5s %6s" \
    branch sinks mac lvls in min mean max wire wmax "box um" dist nets hpwl routed ratio slew]
}

# Groups by a key, listed by their latest sink.
proc report_groups {title key driver_of} {
  set groups {}
  foreach record $::records {
    dict lappend groups [$key $record] $record
  }
  set order [lsort -real -decreasing -index 1 [lmap name [dict keys $groups] {
    list $name [tcl::mathfunc::max {*}[lmap record [dict get $groups $name] {dict get $record latency}]]
  }]]
  group_header $title
  foreach entry $order {
    set name [lindex $entry 0]
    puts [group_row $name [dict get $groups $name] [$driver_of $name [dict get $groups $name]]]
  }
}

proc clock_key {record} {
  return "[dict get $record clock] [dict get $record kind]s"
}
proc gate_key {record} {
  set gate [dict get $record gate]
  return [expr {$gate eq "" ? "[dict get $record clock] ungated" : $gate}]
}
proc branch_key {record} {
  return [dict get $record branch]
}
proc no_driver {name records} {
  return ""
}
proc gate_output {name records} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst findITerm GCLK] getNet]
}
proc gate_driver {name records} {
  set net [gate_output $name $records]
  return [expr {$net in {"" NULL} ? "" : [$net getName]}]
}
proc branch_driver {name records} {
  return $name
}

# REPORT
puts ""
puts "database $::env(ODB), corner [string toupper $corner], parasitics $label, derates off"
puts "in (arrival at the driver's input), latency, wire (delay in the wires of the path, the clock port's drive included)"
puts "and slew in ps, lengths in um, box of the sinks, dist from the driver to the sinks' centroid"
report_groups "SINKS BY CLOCK" clock_key no_driver
report_groups "SINKS BY CLOCK GATE" gate_key gate_driver
report_groups "SINKS BY BRANCH AT DEPTH $branch_depth" branch_key branch_driver

# Latest leaf nets
puts ""
puts "LATEST LEAF NETS"
puts [format "%-34s %-30s %5s %6s %6s %6s %7s %7s %5s  %s" net driver loads min max slew hpwl routed ratio layers]
set by_leaf {}
foreach record $records {
  dict lappend by_leaf [dict get $record leaf] $record
}
set order [lsort -real -decreasing -index 1 [lmap name [dict keys $by_leaf] {
  list $name [tcl::mathfunc::max {*}[lmap record [dict get $by_leaf $name] {dict get $record latency}]]
}]]
foreach entry [lrange $order 0 [expr {[info exists ::env(LEAF_ROWS)] ? $::env(LEAF_ROWS) - 1 : 19}]] {
  set name [lindex $entry 0]
  set group [dict get $by_leaf $name]
  lassign [dict get $leaf_nets $name] loads hpwl routed layers
  set output [[$block findNet $name] getFirstOutput]
  set driver_name [expr {$output eq "NULL" ? "-" : "[[$output getInst] getName] ([regsub {_ASAP7.*} [[[$output getInst] getMaster] getName] {}])"}]
  set latencies [lmap record $group {dict get $record latency}]
  set layer_text [join [lmap {layer length} $layers {format "%s %.0f" $layer $length}] ", "]
  puts [format "%-34s %-30s %5d %6.1f %6.1f %6.1f %7.1f %7s %5s  %s" $name $driver_name $loads \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [tcl::mathfunc::max {*}[lmap record $group {dict get $record slew}]] $hpwl \
    [expr {$routed > 0 ? [format %.1f $routed] : "-"}] [expr {$routed > 0 && $hpwl > 0 ? [format %.2f [expr {$routed / $hpwl}]] : "-"}] \
    $layer_text]
}

# LAYERS
# Detailed-route wire length per layer, for the clock nets that drive sinks (leaf), clock gates and no sink (gate),
# buffers alone (trunk), and every signal net. The global router keeps only the trunk on the clock layers.
if {$has_wires} {
  set totals {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $clock_nets $name]} {
      set class "clock trunk"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_clock_sink $iterm]} {
          set class "clock leaf"
          break
        } elseif {[is_gate [[$iterm getInst] getMaster]]} {
          set class "clock gate"
        }
      }
    } else {
      set class signal
    }
    dict for {layer length} [wire_layers $net] {
      dict set totals $class $layer [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] + $length : $length}]
    }
  }
  set layer_names {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layer_names [$layer getName]
    }
  }
  puts ""
  puts "ROUTED LENGTH PER LAYER (um, share in parentheses)"
  puts [format "%-12s %s %10s" class [join [lmap layer $layer_names {format "%14s" $layer}] ""] total]
  foreach class {"clock trunk" "clock gate" "clock leaf" signal} {
    if {![dict exists $totals $class]} continue
    set total 0.0
    foreach length [dict values [dict get $totals $class]] {
      set total [expr {$total + $length}]
    }
    set cells [lmap layer $layer_names {
      set length [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] : 0.0}]
      format "%14s" [format "%.0f (%.1f%%)" $length [expr {100.0 * $length / $total}]]
    }]
    puts [format "%-12s %s %10.0f" $class [join $cells ""] $total]
  }
} else {
  puts ""
  puts "ROUTED LENGTH PER LAYER: the database holds no detailed-route wires."
}

# SINK LIST
if {[info exists ::env(SINKS_FILE)] && $::env(SINKS_FILE) ne ""} {
  set file [open $::env(SINKS_FILE) w]
  puts $file [join {pin clock kind latency wire slew levels gate branch leaf x y} \t]
  foreach record $records {
    puts $file [join [lmap field {pin clock kind latency wire slew levels gate branch leaf x y} {dict get $record $field}] \t]
  }
  close $file
}
