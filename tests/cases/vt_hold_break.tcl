# Delays the capture side of hold paths at FF: the clock tree cells above a capture register that are not also above
# its launch register are changed to RVT. The Vt balance stage's timing of its result must then stop on hold
# at FF.
set ::lib_corners {ff}
source flow/common.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set db [ord::get_db]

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

# The buffers and clock gates above a clock pin, nearest first.
proc tree_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $cells
}

# Hold paths between registers are taken from the worst, and the tree cells of each capture register that its launch
# register does not share are changed to RVT, until hold at FF is negative.
# The pairs are read before any change, since a change frees the timer's paths.
set pairs {}
foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1] {
  if {[[$end pin] is_top_level_port]} continue
  set launch [launch_clock_pin [[[$end path] start_path] pin]]
  if {$launch eq ""} continue
  lappend pairs [list [get_full_name $launch] [get_full_name [[$end target_clk_path] pin]]]
}
set changed 0
foreach pair $pairs {
  lassign $pair launch capture
  set shared [tree_cells [get_pins $launch]]
  foreach inst [tree_cells [get_pins $capture]] {
    if {$inst in $shared} break
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base
    if {[[$inst getMaster] getName] eq "${base}_ASAP7_75t_R"} continue
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    puts "Changed [$inst getName] to ${base}_ASAP7_75t_R, above $capture"
    incr changed
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} break
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%d tree cells changed, hold at FF %.1f ps" $changed $hold]
if {$hold >= 0} {
  error "Changing the capture side of the 200 worst hold paths left hold at FF positive."
}
write_db $::env(BAD)
