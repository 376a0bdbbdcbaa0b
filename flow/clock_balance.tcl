# LEAF BALANCE
# The tree builder balances the gated branches of clk against the free ones coarsely, which spreads the register
# latencies over about 60 ps, more than the 25 ps skew budget of the specification. Each leaf buffer that drives
# registers or SRAM clock pins is timed with the slow corner, parasitics and derates of the session. A leaf
# that arrives early is given delay buffers ahead of it until it arrives within the tolerance of the target, a late
# percentile of all leaves. Late leaves are left as they are, so the insertion delay grows by at most the gap.

# The late arrival of a rising clock edge at a pin, in ps, or "" when no clock arrives there.
proc leaf_pin_latency {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# {net latency}: each net of the clock network that drives register clock pins, with the latest arrival among them.
proc register_leaf_latencies {clock} {
  set block [ord::get_db_block]
  # The arrivals are searched before the paths at each pin are read.
  sta::worst_slack_cmd max
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names {clk rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set names {CLK}
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $names || [$iterm getNet] eq "NULL"} continue
      dict lappend nets [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set found {}
  dict for {name pin_names} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # A net that also feeds the tree further down is no leaf: delay there would reach the leaves below it too.
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    if {$inner} continue
    set latest ""
    foreach pin_name $pin_names {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} continue
      set time [leaf_pin_latency $pin $clock]
      if {$time ne "" && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
    if {$latest ne ""} {
      dict set found $name $latest
    }
  }
  return $found
}

proc latency_quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, max(0, int(ceil($fraction * [llength $sorted])) - 1))}]]
}

proc report_leaf_spread {clock label} {
  set leaves [register_leaf_latencies $clock]
  set values [dict values $leaves]
  utl::info FLW 56 [format "%s leaves of %s, %d: min %.1f, 5%% %.1f, 50%% %.1f, 95%% %.1f, max %.1f ps" $label $clock \
    [llength $values] [tcl::mathfunc::min {*}$values] [latency_quantile $values 0.05] [latency_quantile $values 0.5] \
    [latency_quantile $values 0.95] [tcl::mathfunc::max {*}$values]]
  return $leaves
}

# Delays every leaf more than tolerance ps ahead of the target quantile by one buffer a round, chosen by the gap.
proc balance_leaves {clock quantile tolerance rounds parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [report_leaf_spread $clock before]
  set target [latency_quantile [dict values $leaves] $quantile]
  utl::info FLW 57 [format "Leaf target of %s: %.1f ps, tolerance %.1f ps." $clock $target $tolerance]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early {}
    dict for {name latency} $leaves {
      if {$target - $latency > $tolerance} {
        lappend early [list $name [expr {$target - $latency}]]
      }
    }
    utl::info FLW 58 "Leaf balance round $round: [llength $early] leaves more than $tolerance ps early."
    if {![llength $early]} break
    foreach entry $early {
      lassign $entry name gap
      set net [$block findNet $name]
      set leaf [[$net getFirstOutput] getInst]
      set input [get_pins "[$leaf getName]/A"]
      set cell [expr {$gap > 30 ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
      lassign [$leaf getLocation] x y
      set buffer_name clkbal_${clock}_$added
      set net_name clkbalnet_${clock}_$added
      insert_buffer -buffer_cell $cell -load_pins $input -buffer_name $buffer_name -net_name $net_name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      [[$leaf findITerm A] getNet] setSigType CLOCK
      incr added
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set leaves [register_leaf_latencies $clock]
  }
  utl::info FLW 59 "Added $added clock balance buffers ahead of early $clock leaves."
  report_leaf_spread $clock after
  return $added
}

# REGISTER-SINK BALANCE
# Every clock net of the clock that drives register or SRAM clock pins is a leaf here, whether a buffer or a clock gate
# drives it and whether or not it also feeds the tree further down. An early leaf is given one delay buffer a round:
# ahead of its driver (a gate's CLK pin) when it drives clock pins alone, or between the net and its clock pins, at
# their centroid, when it also drives buffers or gates below.
proc register_sink_nets {clock} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names {clk rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set names {CLK}
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $names || [$iterm getNet] eq "NULL"} continue
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }
  set found {}
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} continue
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    set latest ""
    foreach iterm $iterms {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set time [leaf_pin_latency $pin $clock]
      if {$time ne "" && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
    if {$latest ne ""} {
      dict set found $name [list $latest $inner $iterms]
    }
  }
  return $found
}

proc sink_spread {clock label nets} {
  set values [lmap entry [dict values $nets] {lindex $entry 0}]
  utl::info FLW 92 [format "%s register-sink nets of %s, %d: min %.1f, 5%% %.1f, 50%% %.1f, 95%% %.1f, max %.1f ps" \
    $label $clock [llength $values] [tcl::mathfunc::min {*}$values] [latency_quantile $values 0.05] \
    [latency_quantile $values 0.5] [latency_quantile $values 0.95] [tcl::mathfunc::max {*}$values]]
  set latest [lrange [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {name entry} $nets {list $name [lindex $entry 0]}]]] 0 5]
  utl::info FLW 96 "$label, latest register-sink nets of $clock: $latest"
  return $values
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Legalises the cells whose names are not in before; every other placed cell stays where it is.
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc balance_register_sinks {clock quantile tolerance rounds update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [register_sink_nets $clock]
  set target [latency_quantile [sink_spread $clock before $nets] $quantile]
  utl::info FLW 93 [format "Register-sink target of %s: %.1f ps, tolerance %.1f ps." $clock $target $tolerance]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early {}
    dict for {name entry} $nets {
      if {$target - [lindex $entry 0] > $tolerance} {
        lappend early [list $name [expr {$target - [lindex $entry 0]}] {*}[lrange $entry 1 2]]
      }
    }
    utl::info FLW 94 "Register-sink balance round $round: [llength $early] nets more than $tolerance ps early."
    if {![llength $early]} break
    set before [instance_names]
    # The buffers are inserted on placement parasitics, so that the global router does not take each new net as it
    # comes; the round's update routes and estimates them together. A whole estimate comes first: after connections
    # changed through the database, an estimate on global routes left nets marked invalid, and the next insertion
    # stopped with EST-0104 (inconsistent parasitics state).
    estimate_parasitics -placement
    foreach entry $early {
      lassign $entry name gap inner iterms
      set cell [expr {$gap > 30 ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
      set buffer_name clksink_${clock}_$added
      set net_name clksinknet_${clock}_$added
      if {$inner} {
        set x 0
        set y 0
        set pins {}
        set box [list 1e12 1e12 -1e12 -1e12]
        foreach iterm $iterms {
          lassign [[$iterm getInst] getLocation] ix iy
          set x [expr {$x + $ix}]
          set y [expr {$y + $iy}]
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, $ix)}] [expr {min($y0, $iy)}] [expr {max($x1, $ix)}] [expr {max($y1, $iy)}]]
          lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set n [llength $iterms]
        # This buffer drives the clock pins themselves, so it is sized by their count and spread. On the eighth
        # build's extracted tile, BUFx2 buffers of this kind clocked the latest registers at SS (402.7 ps), and one
        # with 12 pins over 41 x 18 um gave 75.8 ps of clock slew at TT against the limit of 60. Swapped into that
        # tile, a BUFx4 gave 44.2 ps there and a BUFx6f 31.9 ps.
        lassign $box x0 y0 x1 y1
        set spread [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
        if {$n > 4 || $spread > 12} {
          set cell [expr {$spread > 25 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $buffer_name -net_name $net_name \
          -location [list [expr {$x / $n / double($dbu)}] [expr {$y / $n / double($dbu)}]]
        # insert_buffer appends a number to the net name, so the new net is found from a load.
        [[lindex $iterms 0] getNet] setSigType CLOCK
      } else {
        set leaf [[[$block findNet $name] getFirstOutput] getInst]
        set pin_name [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
        lassign [$leaf getLocation] x y
        set pin [sta::find_pin "[$leaf getName]/$pin_name"]
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer_name -net_name $net_name \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        [[$leaf findITerm $pin_name] getNet] setSigType CLOCK
      }
      incr added
    }
    # The round's buffers are legalised before they are timed, every other cell locked, so that the next round reads
    # them where they stay.
    legalize_new_cells $before
    eval $update
    set nets [register_sink_nets $clock]
  }
  utl::info FLW 95 "Added $added clock buffers ahead of early $clock register sinks."
  sink_spread $clock after $nets
  return $added
}
