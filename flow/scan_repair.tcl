# SCAN PATHS IN THE FLOW
# From the clock tree on, scan_en is left free, so that the shift paths from each QN to the next SI get hold repair.
# The scan enable's fan-out and the scan inputs are timed in shift mode at 10 ns by sign-off, so their setup paths at
# 1111 ps are left out of repair here.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}

# SCAN HOLD
# A shift path runs from a flop's QN straight to the next SI, so it is short and often misses hold at FF. It is mended
# at the SI pin with delay cells of its own, so that the functional loads of that QN keep their timing. Each round adds
# one cell in front of every SI still short of the margin.
proc repair_scan_hold {margin rounds parasitics prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack < $margin} {
        lappend short [list $pin $slack]
      }
    }
    utl::info FLW 54 "Scan hold round $round: [llength $short] SI pins below $margin ps."
    if {![llength $short]} break
    foreach entry $short {
      lassign $entry pin slack
      set cell [expr {$margin - $slack > 30 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
    estimate_parasitics $parasitics
  }
  utl::info FLW 55 "Added $added delay cells in front of scan inputs."
}
