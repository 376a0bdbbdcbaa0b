# ECO ON THE ROUTED DATABASE
# Misses of the extracted tile (setup, hold, slew, capacitance, antennas) are repaired in rounds on the routed
# database. A round repairs, legalises only new and resized cells, reroutes the changed nets incrementally and
# extracts again. Rounds repeat while anything misses and stop when one makes no progress. The best round is kept.
set lib_corners {ss ff}
source flow/common.tcl
source flow/scan_repair.tcl
source flow/groute_repair.tcl
source flow/clock_balance.tcl
read_db $out/6_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable

# WIRE VALUES
# The resizer judges the nets that it visits on placement estimates, not on the extraction: in a round on the second
# build, repair_design found 6 slew misses where the extraction had 137. The tree stage's fitted values are set, so
# that those estimates track extraction as closely as placement can.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance [expr {3.23151E-02 * 2.5}] -capacitance [expr {1.73323E-01 * 1.15}]

# LAYERS
# As in the groute stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1

set block [ord::get_db_block]
set setup_margin 5
set hold_margin 5
set scan_hold_margin 5
set rounds $::env(ECO_ROUNDS)

# The routed database passes on first, and each round that gains replaces it. Every database is written before the
# next extraction, which runs in a session of its own (flow/extract.tcl), since extract_parasitics drops the router's
# patches from the database it works on.
write_db $out/6_eco.odb

# EXTRACTION
proc extract {database tag} {
  set spef $::out/6_eco_$tag.spef
  set log $::out/logs/6_eco_extract_$tag.log
  if {[catch {exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
                openroad -exit -no_init -threads $::env(NUM_THREADS) flow/extract.tcl >& $log} message]} {
    utl::error FLW 85 "Extraction of $database failed ($message), see $log."
  }
  read_extraction $spef
}

# The nets that the resizer changes are then estimated from placement.
proc read_extraction {spef} {
  set ::extraction $spef
  foreach corner $::lib_corners {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
}

# Misses and gains are judged one corner a session (flow/eco_judge.tcl), as the sign-off command times the tile: with
# both corners in this session, cfg_clk takes the slow corner's latency up to its divider at FF as well.
proc judge {database tag} {
  set state {}
  foreach corner $::lib_corners {
    set result $::out/6_eco_judge_${tag}_$corner.txt
    set log $::out/logs/6_eco_judge_${tag}_$corner.log
    file delete $result
    if {[catch {exec env JUDGE_CORNER=$corner JUDGE_DB=$database JUDGE_SPEF=$::out/6_eco_$tag.spef JUDGE_OUT=$result \
                  openroad -exit -no_init -threads $::env(NUM_THREADS) flow/eco_judge.tcl >& $log} message]} {
      utl::error FLW 172 "Timing of $database at $corner failed ($message), see $log."
    }
    set file [open $result]
    set figures [read $file]
    close $file
    foreach key {setup hold tns electrical antennas} {
      if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
        utl::error FLW 173 "$result holds no $key figure."
      }
    }
    dict set state $corner $figures
  }
  return $state
}

proc slack_report {database tag} {
  set judged [judge $database $tag]
  set file [open $::reports/6_eco_$tag.txt w]
  foreach corner $::lib_corners {
    puts $file [format "setup_%s_ps %.1f" $corner [dict get $judged $corner setup]]
    puts $file [format "hold_%s_ps %.1f" $corner [dict get $judged $corner hold]]
  }
  set state [dict create setup 1e30 hold 1e30 tns 0.0 electrical 0 antennas 0]
  foreach corner $::lib_corners {
    foreach key {setup hold tns} {
      dict set state $key [expr {min([dict get $state $key], [dict get $judged $corner $key])}]
    }
    foreach key {electrical antennas} {
      dict set state $key [expr {max([dict get $state $key], [dict get $judged $corner $key])}]
    }
  }
  puts $file [format "setup_tns_ps %.1f" [dict get $state tns]]
  puts $file [format "electrical_violations %d" [dict get $state electrical]]
  puts $file [format "antenna_violations %d" [dict get $state antennas]]
  puts $file [format "instances %d" [llength [$::block getInsts]]]
  close $file
  set file [open $::reports/6_eco_$tag.txt]
  puts [read $file]
  close $file
  return $state
}

proc misses {state} {
  return [expr {[dict get $state setup] < 0 || [dict get $state hold] < 0 || [dict get $state electrical] > 0 ||
                [dict get $state antennas] > 0}]
}

# A round gains when a worst slack rises by 1 ps or the electrical misses fall, and neither slack falls by more than
# 2 ps.
proc gains {state best} {
  set setup_gain [expr {min(0.0, [dict get $state setup]) - min(0.0, [dict get $best setup])}]
  set hold_gain [expr {min(0.0, [dict get $state hold]) - min(0.0, [dict get $best hold])}]
  set electrical_gain [expr {[dict get $best electrical] - [dict get $state electrical]}]
  if {$setup_gain < -2 || $hold_gain < -2} {
    return 0
  }
  return [expr {$setup_gain >= 1 || $hold_gain >= 1 || $electrical_gain > 0}]
}

# Each net's pins and each cell's master and place, before the edits.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                    [$inst getOrient]]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

# REPAIR ROUND
# Setup first, then the scan inputs' hold with delay cells and hold at both corners, then slew and capacitance. The
# kit has no antenna rules, so antennas are only counted.
# scan_mode is held by case analysis, so repair would skip its net to every clock gate's test enable: it is freed for
# repair_design alone. New and changed nets are estimated from placement until the next extraction.
# EARLY CLOCK PINS
# The tree is balanced by the latest clock pin of each net. A register near the driver of a net whose other pins lie
# tens of microns away arrives early by the net's own wire delay: on the tenth make signoff build u_ingress/rsp_kind[0],
# 2 um from its driver and 30 um from the nine other registers on that net, arrived 13.8 ps (derated) before its net's
# median and 27 to 31 ps before registers that it exchanges data with, which made all three skew figures over 25 ps in
# the own clock tree check. On the
# extraction, a register clock pin more than gap ps (derated, SS) ahead of the median of its net's clock pins gets a
# BUFx2 of its own in front of it. A BUFx2 with one clock pin adds about 15 ps at SS, so with a gap of 10 ps the pin
# ends at most about 5 ps behind the median.
proc delay_early_clock_pins {clock gap round} {
  set dbu [$::block getDbUnitsPerMicron]
  set early {}
  dict for {name entry} [register_sink_nets $clock] {
    set times {}
    foreach iterm [lindex $entry 2] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set time [leaf_pin_latency $pin $clock]
      if {$time ne ""} {
        lappend times [list $iterm $pin $time]
      }
    }
    if {[llength $times] < 2} continue
    set median [latency_quantile [lmap entry $times {lindex $entry 2}] 0.5]
    foreach entry $times {
      lassign $entry iterm pin time
      if {$median - $time > $gap} {
        lappend early [list $iterm $pin [expr {$median - $time}]]
      }
    }
  }
  set index 0
  foreach entry $early {
    lassign $entry iterm pin ahead
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name eco${round}_clkpin_$index \
      -net_name eco${round}_clkpinnet_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    [$iterm getNet] setSigType CLOCK
    utl::info FLW 102 [format "ECO round %d: %s was %.1f ps ahead of its net's median, a BUFx2 now clocks it." \
      $round [get_full_name $pin] $ahead]
    incr index
  }
  utl::info FLW 103 "ECO round $round: $index early clock pins delayed."
}

proc repair_round {round} {
  set signatures [net_signatures]
  set masters [cell_masters]

  # Fillers are removed ahead of reading the extraction again, since a change after it leaves the parasitics
  # inconsistent for the resizer (EST-0104).
  remove_fillers
  read_extraction $::extraction

  # The incremental global route starts before the repair, so that it sees the nets that the repair creates. Started
  # after it, it gave those nets no guides and the detailed router left them unrouted (FLW-0083). The routed check
  # is hidden during the repair, because on a routed database repair_timing then hands the changed nets to the
  # global router, and the first resized cell crashes it (Signal 11).
  global_route -start_incremental
  rename design_is_routed design_is_routed_kept
  proc design_is_routed {args} {return 0}
  delay_early_clock_pins clk 10 $round
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_gate_cloning
  rename estimate_parasitics estimate_parasitics_kept
  proc estimate_parasitics {args} {}
  repair_scan_hold $::scan_hold_margin 4 "" eco${round}_scan_hold
  rename estimate_parasitics ""
  rename estimate_parasitics_kept estimate_parasitics
  # In shift mode the cfg registers are clocked by clk, and their AXI inputs count from the clk mean rather than the
  # cfg_clk mean. This session times the functional mode alone, and on the tenth make signoff build, whose cfg_clk
  # mean stands 1.7 ps from the clk mean, sign-off read hold in shift at FF -7.5 ps from axi_awvalid to
  # u_cfg/aw_full and -2.9 ps from axi_wvalid to u_cfg/w_full. So the hold repair sees cfg_clk with 15 ps more hold
  # uncertainty than the SDC's 8 ps.
  set_clock_uncertainty -hold 23 [get_clocks cfg_clk]
  repair_timing -hold -hold_margin $::hold_margin
  set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
  rename design_is_routed ""
  rename design_is_routed_kept design_is_routed

  legalize_changed_cells $masters
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
  global_connect
  check_supply_pins

  # Each changed net is marked for the global router by connecting its pins again, and its wires are taken out.
  set changed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 82 "ECO round $round: wires taken out of $changed new or changed nets."
  global_route -end_incremental

  # The router can stop with DRT-1231 on a pin without an access point, on a net that the round did not touch. The
  # net's wires are taken out and the route is run again, at most four times. On the tenth make signoff build every
  # such pin was a scan flop's SE pin, a new one at each of three attempts, so when one is named the wires of every net
  # that reaches an SE pin are taken out at once.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $::reports/6_eco_drc_$round.rpt \
        -or_seed 42 \
        -droute_end_iter $::env(ROUTE_END_ITER) \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $pins]} {
      error $message
    }
    set scan_enable 0
    foreach {line pin} $pins {
      set iterm [$::block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which is on no net."
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 89 "ECO round $round: no access point on $pin, wires of [[$iterm getNet] getName] taken out."
      if {[[$iterm getMTerm] getName] eq "SE"} {
        set scan_enable 1
      }
    }
    if {$scan_enable} {
      set nets {}
      foreach inst [$::block getInsts] {
        set se [$inst findITerm SE]
        if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
        dict set nets [[$se getNet] getName] [$se getNet]
      }
      dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 91 "ECO round $round: wires of [dict size $nets] nets that reach SE pins taken out."
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 83 "The design has unrouted nets after ECO round $round."
  }
}

# ROUNDS
extract $out/6_eco.odb round0
set best [slack_report $out/6_eco.odb round0]
set best_round 0
if {!$::env(ECO_REPAIR)} {
  utl::info FLW 84 "ECO repair is off: the routed database passes on unchanged."
} elseif {![misses $best]} {
  utl::info FLW 80 "The routed tile meets timing, slew, capacitance and antenna rules: no ECO."
} else {
  for {set round 1} {$round <= $rounds} {incr round} {
    utl::info FLW 81 [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d slew or capacitance, %d antenna violations." \
      $round [dict get $best setup] [dict get $best hold] [dict get $best electrical] [dict get $best antennas]]
    # A round that stops on an error leaves the database kept so far in place, and the stage goes on with it.
    if {[catch {
      repair_round $round
      write_db $out/6_eco_round$round.odb
      extract $out/6_eco_round$round.odb round$round
    } message]} {
      utl::warn FLW 88 "ECO round $round stopped: $message. Round $best_round is kept."
      break
    }
    set state [slack_report $out/6_eco_round$round.odb round$round]
    if {![gains $state $best]} {
      utl::info FLW 86 "ECO round $round made no progress; round $best_round is kept."
      break
    }
    file copy -force $out/6_eco_round$round.odb $out/6_eco.odb
    set best $state
    set best_round $round
    if {![misses $state]} break
  }
}
file copy -force $reports/6_eco_round$best_round.txt $reports/6_eco_final.txt
utl::info FLW 87 "ECO stage keeps round $best_round."
