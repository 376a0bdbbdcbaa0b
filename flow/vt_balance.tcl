# THRESHOLD-VOLTAGE BALANCE OF THE ROUTED CLOCK TREE
# The tree is balanced on estimates, and the extracted routed tile moves its branches against them: the third build's
# register-path skew was 45.2 ps at SS extracted (runs/signoff_run3.rst). Every cell of the clock tree is SLVT, and the
# kit's LVT and RVT cells of the same name have the same outline, pins and obstructions, differing only in the implant
# layers. A tree cell whose registers are early is therefore delayed by changing it to LVT, or to RVT, with no change to
# placement or routing, and the extraction of the routed tile stays valid.
#
# The register pairs are those of the clock tree check (scripts/check_clock_tree.tcl): the launch and capture clock
# pins of the worst setup path and of the worst hold path of every endpoint, ports and clock gates aside, between
# clocks of one root. A pair's skew is the difference of the two latencies, the larger of its SS and FF figures. The
# balance acts on the early register of a pair that is above the bound, through a tree cell above it that the late
# register does not share, nearest the register first, and delays it. Where no delay helps, it makes a cell above the
# late register faster, one that the early register does not share and that the synthesis left above SLVT: the clock
# gates are LVT, and LVT and SLVT differ only in the implant layers too (SPEED). A change is kept when the pair's skew
# falls, no pair that it touches rises above the bound or above its skew before at either corner (or, where no such
# change helps, above the worst pair's skew), and no clock pin below a delayed cell gets a slower edge than the slowest
# one of the tree before. Then the changes that move the launch later or the capture earlier on every path that misses
# setup, and the capture later or the launch earlier on every path that misses hold, are taken back.
#
# SPEED: on the sixth build's tile, with delays alone, the last pairs above the bound at SS had a late register at the
# tree's latest arrival (385.8 ps) below an LVT clock gate, with no delay on the early side left that helped
# (runs/eco_judge.rst).
#
# Both corners are loaded, so that each change is judged at both. Latencies are read with the SDC's derates, which scale
# every cell and net of a clock path by the same late factor, so the bound is scaled by it. The clock tree check, one
# corner a session and derates off, judges the result.
#
# VT_PROBE=1 runs the first session, with FF alone (see LATENCY). VT_VERIFY=ss or ff times VT_VERIFY_DB with that corner
# alone, as sign-off does: with VT_VERIFY_TAG=in the ECO stage's database, with out the result, which stops on a setup
# miss at SS or a hold miss at FF that is worse than the ECO stage's database had.
set probe [expr {[info exists ::env(VT_PROBE)] && $::env(VT_PROBE)}]
set verify [expr {[info exists ::env(VT_VERIFY)] ? $::env(VT_VERIFY) : ""}]
if {$verify ni {"" ss ff}} {
  error "VT_VERIFY must be ss or ff."
}
set ::lib_corners [expr {$probe ? {ff} : ($verify ne "" ? [list $verify] : {ss ff})}]
source flow/common.tcl
if {$verify ne ""} {
  set tag $::env(VT_VERIFY_TAG)
  if {$tag ni {in out}} {
    error "VT_VERIFY_TAG must be in or out."
  }
  read_db $::env(VT_VERIFY_DB)
  read_spef $::env(VT_SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set file [open $reports/6_vt_verify_${verify}_$tag.txt w]
  puts $file [list $setup $hold]
  close $file
  utl::info FLW 162 [format "%s alone, %s: worst setup %.1f ps, worst hold %.1f ps (derated)" \
                       [string toupper $verify] [expr {$tag eq "in" ? "before the balance" : "after it"}] $setup $hold]
  if {$tag eq "out"} {
    set file [open $reports/6_vt_verify_${verify}_in.txt]
    lassign [read $file] setup_before hold_before
    close $file
    if {![string is double -strict $setup_before] || ![string is double -strict $hold_before]} {
      utl::error FLW 165 "$reports/6_vt_verify_${verify}_in.txt holds no slack."
    }
    if {$verify eq "ss" && $setup < min(0.0, $setup_before)} {
      utl::error FLW 163 [format "Setup at SS is %.1f ps after the Vt balance, %.1f ps before." $setup $setup_before]
    }
    if {$verify eq "ff" && $hold < min(0.0, $hold_before)} {
      utl::error FLW 164 [format "Hold at FF is %.1f ps after the Vt balance, %.1f ps before." $hold $hold_before]
    }
  }
  exit 0
}
read_db $::env(VT_DB_IN)
if {$probe} {
  read_spef $::env(VT_SPEF)
} else {
  foreach corner $::lib_corners {
    read_spef -corner $corner $::env(VT_SPEF)
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# The nominal bound of the clock tree check is 25 ps. The balance aims at 22 ps, so that the pairs that the check's own
# path choice adds keep some room. The late derate of clock cells and nets is 1.05.
set late_derate 1.05
set bound [expr {22.0 * $late_derate}]
set setup_margin 0.0
set hold_margin 0.0
set report [open $reports/6_vt_balance[expr {$probe ? "_probe" : ""}].txt w]
proc say {message} {
  puts $::report $message
  utl::info FLW 151 $message
}

# TREE
# Every clock cell (buffer, inverter, clock gate) below the sources of clk, cfg_clk and tck, with its parent cell, and
# every clock pin of a register or SRAM with the cell that drives it.
proc is_clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}
set parent_of {}
set sink_driver {}
set children {}
set cell_sinks {}
foreach name {clk cfg_clk tck} {
  foreach pin [get_property [get_clocks $name] sources] {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
    }
    set queue [list [list $net ""]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net driver
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set inst_name [$inst getName]
        if {[is_clock_cell $master]} {
          if {[dict exists $parent_of $inst_name]} continue
          dict set parent_of $inst_name $driver
          dict lappend children $driver $inst_name
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] $inst_name]
            }
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          # The database escapes the brackets of a bus register's name, and the timer's names do not.
          set pin_name [string map {\\ {}} "$inst_name/[[$iterm getMTerm] getName]"]
          dict set sink_driver $pin_name $driver
          dict lappend cell_sinks $driver $pin_name
        }
      }
    }
  }
}

proc ancestors {pin} {
  set chain {}
  set cell [expr {[dict exists $::sink_driver $pin] ? [dict get $::sink_driver $pin] : ""}]
  while {$cell ne ""} {
    lappend chain $cell
    set cell [dict get $::parent_of $cell]
  }
  return $chain
}

# The clock pins below a cell, found through its children.
proc sinks_below {cell} {
  set pins {}
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $::cell_sinks $current]} {
      lappend pins {*}[dict get $::cell_sinks $current]
    }
    if {[dict exists $::children $current]} {
      lappend queue {*}[dict get $::children $current]
    }
  }
  return $pins
}

# LATENCY
# As in the clock tree check: the late arrival of the active edge less the time of the source edge, read at each corner
# from the paths whose tag names that corner.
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

proc arrival {pin edge clock corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner name mark]
        || $name ne $clock || ([llength $::lib_corners] > 1 && $path_corner ne $corner)} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $name] time $source_edge]}]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# With two corners loaded, the timer gives the generated clock cfg_clk the SS source latency at both corners: on the
# sixth clock tree's routed database (runs/clock_tree_spine.rst), 182.9 ps at the output of its clock gate at SS
# and at FF. The clock gate's own delay at FF is
# therefore read first in a session with FF alone (VT_PROBE=1), and the latency of a cfg_clk sink is corrected at each
# corner by the arrival of clk at the gate's clock input plus that delay, less the arrival that the timer gives cfg_clk
# at the gate's output. At SS the correction is zero. The gate itself is never changed.
set cfg_source [lindex [get_property [get_clocks cfg_clk] sources] 0]
set cfg_gate [sta::sta_to_db_inst [$cfg_source instance]]
if {![string match ICG* [[$cfg_gate getMaster] getName]]} {
  utl::error FLW 159 "The source of cfg_clk, [get_full_name $cfg_source], is not on a clock gate."
}
set cfg_input [get_pins "[get_full_name [$cfg_source instance]]/CLK"]
proc cfg_gate_delay {corner} {
  set clk_arrival [arrival $::cfg_input rise clk $corner]
  set cfg_arrival [arrival $::cfg_source rise cfg_clk $corner]
  if {$clk_arrival eq "" || $cfg_arrival eq ""} {
    utl::error FLW 157 "No arrival of clk at [get_full_name $::cfg_input] or of cfg_clk at [get_full_name $::cfg_source]\
      at $corner."
  }
  return [expr {$cfg_arrival - $clk_arrival}]
}
proc cfg_offset {corner} {
  if {$corner eq "ss"} {
    return 0.0
  }
  return [expr {[arrival $::cfg_input rise clk $corner] + $::cfg_gate_delay_ff - [arrival $::cfg_source rise cfg_clk $corner]}]
}
if {$probe} {
  sta::find_timing_cmd 0
  set delay [cfg_gate_delay ff]
  set file [open $::env(VT_PROBE_FILE) w]
  puts $file $delay
  close $file
  utl::info FLW 160 [format "Clock gate of cfg_clk at FF: %.2f ps from CLK to GCLK." $delay]
  close $report
  exit 0
}
set file [open $::env(VT_PROBE_FILE)]
set cfg_gate_delay_ff [string trim [read $file]]
close $file
if {![string is double -strict $cfg_gate_delay_ff]} {
  utl::error FLW 161 "$::env(VT_PROBE_FILE) holds no delay."
}

proc measure {pin_name clock corner} {
  set pin [get_pins $pin_name]
  set edge [active_edge $pin]
  set latest [expr {$edge eq "" ? "" : [arrival $pin $edge $clock $corner]}]
  if {$latest eq ""} {
    utl::error FLW 152 "$pin_name has no propagated arrival of $clock at $corner."
  }
  if {$clock eq "cfg_clk"} {
    set latest [expr {$latest + [dict get $::offsets $corner]}]
  }
  return $latest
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

# PAIRS
# Keys are {pin clock}. The latency of a key is a list of its SS and FF figures. pairs_of lists the pair indices of
# each key.
proc measure_key {key} {
  set values {}
  foreach corner $::lib_corners {
    lappend values [measure {*}$key $corner]
  }
  return $values
}

proc collect_pairs {} {
  set ::pairs {}
  set ::pairs_of {}
  set ::latency {}
  set seen {}
  set count [expr {max(20000, [sta::endpoint_count])}]
  # The check times one corner a session, so each endpoint's worst path is taken at each corner: with both loaded, the
  # worst hold path of an endpoint is the FF one, and its SS worst can start at another register. The check also takes
  # the derates off, which can change an endpoint's worst path, so the paths are read with the derates and without them;
  # the latencies are read with them. The path ends of one search are used before the next, which frees them.
  set derates [sdc_derates $::env(SDC)]
  if {![llength $derates]} {
    utl::error FLW 168 "No set_timing_derate in $::env(SDC) or the files it sources."
  }
  set keys {}
  foreach derated {1 0} {
    if {!$derated} {
      unset_timing_derate
    }
    foreach corner $::lib_corners {
      foreach delay {max min} {
        foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
          set end_pin [$end pin]
          set start [[$end path] start_path]
          if {[$end_pin is_top_level_port] || [[$start pin] is_top_level_port]} continue
          if {[$end is_gated_clock] || [string match ICG* [get_property [$end_pin instance] ref_name]]} continue
          set launch_pin [launch_clock_pin [$start pin]]
          set capture_path [$end target_clk_path]
          if {$launch_pin eq "" || $capture_path eq "NULL"
              || ![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start tag] -> launch_clock]} continue
          set capture_clock [get_name [$end target_clk]]
          set launch_group [expr {$launch_clock eq "tck" ? "tck" : "clk"}]
          set capture_group [expr {$capture_clock eq "tck" ? "tck" : "clk"}]
          if {$launch_group ne $capture_group} continue
          set a [list [get_full_name $launch_pin] $launch_clock]
          set b [list [get_full_name [$capture_path pin]] $capture_clock]
          if {[dict exists $seen [list $a $b]]} continue
          dict set seen [list $a $b] 1
          lappend keys $a $b
          set index [llength $::pairs]
          lappend ::pairs [list $a $b]
          dict lappend ::pairs_of $a $index
          if {$b ne $a} {
            dict lappend ::pairs_of $b $index
          }
        }
      }
    }
  }
  foreach command $derates {
    eval $command
  }
  sta::find_timing_cmd 0
  foreach key [lsort -unique $keys] {
    dict set ::latency $key [measure_key $key]
  }
}

# The set_timing_derate commands of an SDC and of the files that it sources, in order.
proc sdc_derates {sdc} {
  set file [open $sdc]
  set text [string map [list \\\n " "] [read $file]]
  close $file
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> sourced]} {
      lappend commands {*}[sdc_derates $sourced]
    } elseif {[string match "set_timing_derate *" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

proc check_keys {} {
  set missing 0
  foreach key [dict keys $::pairs_of] {
    if {![dict exists $::sink_driver [lindex $key 0]]} {
      if {[incr missing] <= 5} {
        utl::warn FLW 156 "[lindex $key 0] is in a pair but not below a tree cell."
      }
    }
  }
  return $missing
}

# The skew of a pair at one corner (0 SS, 1 FF), and the larger of the two.
proc corner_skew {index corner} {
  lassign [lindex $::pairs $index] a b
  return [expr {abs([lindex [dict get $::latency $a] $corner] - [lindex [dict get $::latency $b] $corner])}]
}

proc pair_skew {index} {
  return [expr {max([corner_skew $index 0], [corner_skew $index 1])}]
}

proc skew_summary {label} {
  foreach corner {0 1} name {SS FF} {
    set worst 0.0
    set above 0
    foreach index $::all_indices {
      set skew [corner_skew $index $corner]
      if {$skew > $worst} {
        set worst $skew
      }
      if {$skew > $::bound} {
        incr above
      }
    }
    set values {}
    foreach value [dict values $::latency] {
      lappend values [lindex $value $corner]
    }
    say [format "%s, %s: %d pairs, worst skew %.1f ps (%.1f nominal), %d above %.1f ps; latencies %.1f to %.1f ps" \
           $label $name [llength $::pairs] $worst [expr {$worst / $::late_derate}] $above $::bound \
           [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# The keys whose latency a change of cell can move: every sink below the cell's parent.
proc keys_below {cell} {
  set top [dict get $::parent_of $cell]
  set pins [expr {$top eq "" ? [sinks_below $cell] : [sinks_below $top]}]
  set keys {}
  foreach pin $pins {
    foreach clock {clk cfg_clk tck} {
      if {[dict exists $::pairs_of [list $pin $clock]]} {
        lappend keys [list $pin $clock]
      }
    }
  }
  return $keys
}

# The path iterator reads arrivals as they stand, so the timer is brought up to date first.
proc update_offsets {} {
  sta::find_timing_cmd 0
  set ::offsets {}
  foreach corner $::lib_corners {
    dict set ::offsets $corner [cfg_offset $corner]
  }
}

proc remeasure {keys} {
  update_offsets
  foreach key $keys {
    dict set ::latency $key [measure_key $key]
  }
}

proc pairs_touching {keys} {
  set indices {}
  foreach key $keys {
    lappend indices {*}[dict get $::pairs_of $key]
  }
  return [lsort -integer -unique $indices]
}

# CLOCK PIN SLEW
# A slower cell gives its sinks a slower edge. No sink may get a slower edge than the slowest clock pin of the tree had
# before the balance, so the sign-off limit on clock-pin slew keeps the margin that the tree left it.
proc worst_sink_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# VT STEPS
proc next_master {master} {
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    set next ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set next ${stem}R
  } else {
    return ""
  }
  set found [$::db findMaster $next]
  return [expr {$found eq "NULL" ? "" : $found}]
}

# The faster flavour: LVT to SLVT, RVT to LVT. Only cells that the synthesis left above SLVT (the clock gates, LVT)
# have one, since every buffer of the tree is SLVT.
proc faster_master {master} {
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set next ${stem}SL
  } elseif {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    set next ${stem}L
  } else {
    return ""
  }
  set found [$::db findMaster $next]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc swap {cell master} {
  set inst [$::block findInst $cell]
  if {![$inst swapMaster $master]} {
    utl::error FLW 153 "$cell could not take [$master getName]."
  }
}

# The clock cells that this stage changed, with their master before it.
proc write_changes {} {
  set file [open $::reports/6_vt_balance_cells.txt w]
  dict for {cell original} $::changed {
    puts $file [list $cell $original [[[$::block findInst $cell] getMaster] getName]]
  }
  close $file
}

proc revert {cell} {
  swap $cell [$::db findMaster [dict get $::changed $cell]]
  dict unset ::changed $cell
  dict unset ::sped $cell
}

# Takes back the changes on one side of every path that misses its margin. side is launch (setup) or capture (hold).
# With both corners loaded, a path's slack at FF carries the cfg_clk latency error of LATENCY: on the sixth build's
# routed tile, the hold of scan_in[8] to u_cfg/axi_rdata[0]/SI read -2.5 ps at FF with both corners loaded and +84.3 ps
# with FF alone (runs/eco_judge.rst). A path's slack is therefore corrected by the offset of its launch and capture
# clocks at its corner, the paths read with room for the offset either way.
proc corrected_slack {end} {
  set slack [sta::time_sta_ui [$end slack]]
  if {![regexp {^\S+ (\S+) } [[$end path] tag] -> corner] || ![dict exists $::offsets $corner]} {
    utl::error FLW 167 "No corner in the tag of the path to [get_full_name [$end pin]]."
  }
  set offset [dict get $::offsets $corner]
  set start [[$end path] start_path]
  if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start tag] -> launch_clock] && $launch_clock eq "cfg_clk"} {
    set slack [expr {$slack + ($::delay_sign) * $offset}]
  }
  if {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq "cfg_clk"} {
    set slack [expr {$slack - ($::delay_sign) * $offset}]
  }
  return $slack
}

proc take_back {delay margin side label} {
  set reverted 0
  # A later launch raises hold slack and lowers setup slack.
  set ::delay_sign [expr {$delay eq "min" ? 1 : -1}]
  for {set pass 1} {$pass <= 10} {incr pass} {
    update_offsets
    set room [expr {$margin + abs([dict get $::offsets ff])}]
    set ends {}
    foreach end [find_timing_paths -path_delay $delay -slack_max $room -group_path_count 2000 -endpoint_path_count 1] {
      if {[corrected_slack $end] <= $margin} {
        lappend ends $end
      }
    }
    if {![llength $ends]} break
    set cells {}
    foreach end $ends {
      set start [[$end path] start_path]
      set launch_pin [launch_clock_pin [$start pin]]
      set capture_path [$end target_clk_path]
      set launch_chain [expr {$launch_pin eq "" ? {} : [ancestors [get_full_name $launch_pin]]}]
      set capture_chain [expr {$capture_path eq "NULL" ? {} : [ancestors [get_full_name [$capture_path pin]]]}]
      set mine [expr {$side eq "launch" ? $launch_chain : $capture_chain}]
      set other [expr {$side eq "launch" ? $capture_chain : $launch_chain}]
      # A slowed cell harms the path on its own side, a sped one on the other side.
      foreach cell $mine {
        if {$cell ni $other && [dict exists $::changed $cell] && ![dict exists $::sped $cell]} {
          dict set cells $cell 1
        }
      }
      foreach cell $other {
        if {$cell ni $mine && [dict exists $::sped $cell]} {
          dict set cells $cell 1
        }
      }
    }
    if {![dict size $cells]} break
    foreach cell [dict keys $cells] {
      revert $cell
      incr reverted
    }
  }
  update_offsets
  set ::delay_sign [expr {$delay eq "min" ? 1 : -1}]
  set worst ""
  set room [expr {abs([dict get $::offsets ff]) + 50.0}]
  foreach end [find_timing_paths -path_delay $delay -slack_max $room -group_path_count 2000 -endpoint_path_count 1] {
    set slack [corrected_slack $end]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  say [format "%s: %d changes taken back; worst %s slack %s ps, cfg_clk corrected" $label $reverted $delay \
         [expr {$worst eq "" ? "above [format %.1f $room]" : [format %.1f $worst]}]]
}

proc count_by_master {} {
  set counts {}
  dict for {cell original} $::changed {
    dict incr counts "$original to [[[$::block findInst $cell] getMaster] getName]"
  }
  dict for {step count} $counts {
    say "  $step: $count"
  }
}

# BALANCE
update_offsets
set changed {}
set sped {}
collect_pairs
set all_indices [lsearch -all [lrepeat [llength $pairs] x] x]
set missing [check_keys]
if {$missing} {
  utl::error FLW 158 "$missing clock pins of the register pairs are below no tree cell."
}
skew_summary "Before"
say [format "Before: worst setup %.1f ps, worst hold %.1f ps (derated, both corners)" \
       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set slew_bound [worst_sink_slew [dict keys $sink_driver]]
say [format "Before: slowest clock pin edge %.1f ps" $slew_bound]
set stuck {}
set trials 0
set accepted 0
set kept {strict 0 relaxed 0}
# The loop ends once VT_TIME_LIMIT seconds have passed (default 2400), with the steps kept so far. On the third build's
# tree it had not reached the bound after 70 minutes, while each step still lowered the worst pair a little.
set time_limit [expr {[info exists ::env(VT_TIME_LIMIT)] ? $::env(VT_TIME_LIMIT) : 2400}]
set start_time [clock seconds]
while {1} {
  set worst_index -1
  set worst_skew $bound
  foreach index $all_indices {
    if {[dict exists $stuck $index]} continue
    set skew [pair_skew $index]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_index $index
    }
  }
  if {$worst_index < 0} break
  if {[clock seconds] - $start_time > $time_limit} {
    utl::warn FLW 166 [format "The Vt balance stops at its time limit of %d s with the worst pair at %.1f ps (%.1f nominal)." \
                         $time_limit $worst_skew [expr {$worst_skew / $late_derate}]]
    say [format "Balance: stopped at the time limit, worst pair %.1f ps" $worst_skew]
    break
  }
  # The early register is the early one at the corner where the pair is worse.
  set corner [expr {[corner_skew $worst_index 0] >= [corner_skew $worst_index 1] ? 0 : 1}]
  lassign [lindex $pairs $worst_index] a b
  if {[lindex [dict get $latency $a] $corner] < [lindex [dict get $latency $b] $corner]} {
    set early $a
    set late $b
  } else {
    set early $b
    set late $a
  }
  set shared [ancestors [lindex $late 0]]
  set early_chain [ancestors [lindex $early 0]]
  # Delays on the early side come first. Where none helps, a tree cell above the late register that the early one
  # does not share and that the balance has not changed is made faster (SPEED below).
  set candidates {}
  foreach cell $early_chain {
    if {$cell in $shared} break
    lappend candidates [list $cell slow]
  }
  foreach cell $shared {
    if {$cell in $early_chain} break
    if {![dict exists $changed $cell]} {
      lappend candidates [list $cell fast]
    }
  }
  set done 0
  # A strict step lets no pair that it touches rise above the bound or its skew before. Where no strict step helps the
  # worst pair, a relaxed step lets the pairs it touches rise up to the worst pair's skew, less 0.05 ps, so that the
  # worst skew still falls.
  foreach rule {strict relaxed} {
    foreach candidate $candidates {
      lassign $candidate cell direction
      if {$cell eq [$cfg_gate getName]} continue
      set inst [$block findInst $cell]
      set master [$inst getMaster]
      set next [expr {$direction eq "slow" ? [next_master $master] : [faster_master $master]}]
      if {$next eq ""} continue
      if {[$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
        utl::error FLW 154 "[$next getName] and [$master getName] differ in size."
      }
      set keys [keys_below $cell]
      set indices [pairs_touching $keys]
      set old {}
      foreach index $indices {
        dict set old $index [list [corner_skew $index 0] [corner_skew $index 1]]
      }
      set saved {}
      foreach key $keys {
        dict set saved $key [dict get $latency $key]
      }
      swap $cell $next
      incr trials
      remeasure $keys
      set ok [expr {[pair_skew $worst_index] < $worst_skew - 0.05}]
      if {$ok && $direction eq "slow" && [worst_sink_slew [sinks_below $cell]] > $slew_bound} {
        set ok 0
      }
      set allowed [expr {$rule eq "strict" ? $bound : max($bound, $worst_skew - 0.05)}]
      if {$ok} {
        foreach index $indices {
          foreach corner {0 1} {
            if {[corner_skew $index $corner] > max($allowed, [lindex [dict get $old $index] $corner]) + 0.05} {
              set ok 0
              break
            }
          }
          if {!$ok} break
        }
      }
      if {$ok} {
        if {![dict exists $changed $cell]} {
          dict set changed $cell [$master getName]
        }
        if {$direction eq "fast"} {
          dict set sped $cell 1
        }
        incr accepted
        dict incr kept $rule
        if {$accepted % 25 == 0} {
          say [format "Balance: %d steps kept in %d trials, worst pair %.1f ps" $accepted $trials $worst_skew]
        }
        set done 1
        break
      }
      swap $cell $master
      foreach key $keys {
        dict set latency $key [dict get $saved $key]
      }
    }
    if {$done} break
  }
  if {!$done} {
    dict set stuck $worst_index 1
  }
}
say "Balance: $trials trials, $accepted steps kept ([dict get $kept strict] strict, [dict get $kept relaxed] relaxed) on\
  [dict size $changed] cells, [dict size $stuck] pairs left above the bound"
take_back max $setup_margin launch "Setup"
take_back min $hold_margin capture "Hold"
# Taking changes back moved latencies, so they are read again.
remeasure [dict keys $latency]
skew_summary "After"
count_by_master
write_changes
close $report
write_db $::env(VT_DB_OUT)
