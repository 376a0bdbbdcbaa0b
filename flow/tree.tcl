# The tree is built and balanced with SS alone loaded. With two corners in one session a generated clock's latency
# mixes them, which put the cfg_clk mean about 50 ps off the clk mean that this stage aimed at.
source flow/common.tcl
source flow/scan_repair.tcl
source flow/clock_balance.tcl
source flow/groute_repair.tcl
read_db $out/4_scan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5

free_scan_enable

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the registers. Their clock pins
# are taken off the clock nets here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    dict set macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# TREE
# SLVT buffers keep the insertion delay and its share of the derate small. Sinks are clustered within 40 um, so that
# each leaf buffer drives at most 16 clock pins at a slew well inside the 60 ps limit at TT.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# PORT BUFFER
# The tree builder puts its first buffers near the middle of their sinks, so the clk port, whose driving cell is a
# BUFx4, drove 31.5 fF of wire and buffer inputs at 137 ps of slew. A BUFx16f beside the port takes that load: on the
# trial route of the tree stage every clk register arrived about 21 ps earlier (BUFx8: 13 ps).
set port_net [[$block findBTerm clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {set iterm}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_port]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
set port_tree_net [odb::dbNet_create $block clknet_port]
$port_tree_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_tree_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_tree_net
utl::info FLW 49 [format "Port buffer %s at (%.1f, %.1f) um drives %d tree inputs." [$port_buffer getName] \
  [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}] [llength $port_loads]]

# MACROS ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF, as much as a whole cluster of flops, so each SRAM gets a leaf buffer of its own. It is
# driven from the net above the register leaf nearest its clock pins, and so stands at the same depth as the registers
# around it. The search follows buffers down from the SRAM's old net and keeps nets that clock flops.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_pins {}
dict for {key net_name} $macro_clocks {
  dict lappend macro_pins [list [lindex $key 0] $net_name] [lindex $key 1]
}
set index 0
dict for {key pin_names} $macro_pins {
  lassign $key name net_name
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set root [$block findNet $net_name]
  set best $root
  set best_distance 1e12
  foreach leaf [register_leaves $root] {
    set d [distance $leaf $x $y]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  set above $root
  if {$best ne $root} {
    set above [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  utl::info FLW 50 [format "%s clocked by %s from %s, beside leaf %s." $name [$buffer getName] [$above getName] [$best getName]]
  incr index
}

# DIVIDER GATE
# The latency balancer puts a chain of delay buffers ahead of the divider's clock gate, which sets every cfg_clk
# register about 450 ps after the clk registers. cfg_clk is synchronous to clk and its ports are timed against the
# clk mean, so the chain is taken out and the gate's clock pin joins the net above it.
set gate_clock [[$block findInst u_clock_div/u_gate/u_icg] findITerm CLK]
set chain {}
set net [$gate_clock getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {![string match *delaybuf* [$inst getName]] || [llength [$net getITerms]] != 2} break
  lappend chain $inst
  set net [[$inst findITerm A] getNet]
}
if {[llength $chain]} {
  $gate_clock disconnect
  $gate_clock connect $net
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}
utl::info FLW 51 "Removed [llength $chain] delay buffers ahead of the divider's clock gate."

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
estimate_parasitics -placement

# LEGALIZE THE TREE
detailed_placement
check_placement -verbose

# TRIAL GLOBAL ROUTE
# The tree is balanced on global-route parasitics with the fitted layer values, which is what the routed tree follows.
# On the ninth make signoff build the clock arrival at each register moved from the placement estimate to extraction by
# 44.5 ps on average with a deviation of 13.8 ps (5% to 95%: 21.6 to 69.0 ps), and from the groute stage's global
# route to extraction by 27.9 ps with a deviation of 4.1 ps (22.1 to 35.8 ps), so a balance on placement estimates
# left 47 ps between the 5th and 95th percentile registers on the routed tile (runs/clock_tree_groute.rst). The
# route is the groute stage's, with its layers; that stage routes the tile again from scratch.
source $platform/setRC.tcl
source flow/layer_rc.tcl
source flow/route_layers.tcl
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# Each change is followed by a new global route of the whole tile (25 s) and its estimate. A whole route is nearer to
# the groute stage's, which routes the tile from scratch, than the global router's incremental mode.
proc reroute {} {
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}

# SRAM CLOCK BUFFERS ON THE TRIAL ROUTE
# An SRAM's clock buffer stands at its clock pins and hangs from the net above the register leaf nearest them, so that
# net carries a wire of tens of microns to it. On the trial route the latest clk sinks were these buffers' nets (438 ps
# against 396 ps at the 95th percentile of register-sink nets, derated, with the port buffer) and the register leaves
# that share their parent net (435 ps). Moved one buffer level higher, the SRAM buffers came within 10 ps of the
# percentile, but the wires then moved to that net made the leaves under it up to 62 ps late. So an SRAM buffer later
# than the percentile is moved one level up behind a BUFx16f isolation buffer beside that level's driver, which carries
# the long wires apart from the leaves. A later round moves the isolation buffer up again. A move that leaves the SRAM
# later than before is taken back. One that ends early is delayed by the balance below.
proc lift_macro_buffers {quantile tolerance rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set refused {}
  set isolation_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [register_sink_nets clk]
    set target [latency_quantile [lmap entry [dict values $nets] {lindex $entry 0}] $quantile]
    # Each move takes one input (an SRAM buffer's, or the isolation buffer in front of it) from its net to the net
    # one level up; moves to the same net share one new isolation buffer.
    set moves {}
    dict for {name entry} $nets {
      if {![string match clknet_macro_* $name] || $name in $refused} continue
      set gap [expr {[lindex $entry 0] - $target}]
      if {$gap <= $tolerance} continue
      set input [[[[$block findNet $name] getFirstOutput] getInst] findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clkiso_* [[$driver getInst] getName]]} {
        set input [[$driver getInst] findITerm A]
        set driver [[$input getNet] getFirstOutput]
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set above [[[$driver getInst] findITerm A] getNet]
      if {[lsearch -exact -index 0 $moves $input] >= 0} continue
      lappend moves [list $input [$input getNet] $above $name $gap]
    }
    utl::info FLW 97 [format "SRAM buffer round %d: target %.1f ps, %d inputs moved one level up." $round $target \
      [llength $moves]]
    if {![llength $moves]} break
    set before [instance_names]
    set isolation {}
    foreach move $moves {
      lassign $move input old above
      set key [$above getName]
      if {![dict exists $isolation $key]} {
        lassign [[[$above getFirstOutput] getInst] getLocation] x y
        set index [llength [dict keys $isolation]]
        set buffer [odb::dbInst_create $block $isolation_master clkiso_${round}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set iso_net [odb::dbNet_create $block clkisonet_${round}_$index]
        $iso_net setSigType CLOCK
        [$buffer findITerm A] connect $above
        [$buffer findITerm Y] connect $iso_net
        dict set isolation $key $iso_net
      }
      $input disconnect
      $input connect [dict get $isolation $key]
    }
    legalize_new_cells $before
    reroute
    set nets [register_sink_nets clk]
    foreach move $moves {
      lassign $move input old above name gap
      set now [expr {[lindex [dict get $nets $name] 0] - $target}]
      if {$now >= $gap} {
        $input disconnect
        $input connect $old
        lappend refused $name
        utl::info FLW 98 [format "%s moved back: %.1f ps after the target, %.1f one level up." $name $gap $now]
      } else {
        utl::info FLW 98 [format "%s now clocked from %s behind an isolation buffer: %.1f ps after the target, was %.1f." \
          $name [$above getName] $now $gap]
      }
    }
    # An isolation buffer that no move kept is taken out.
    dict for {key iso_net} $isolation {
      set loads 0
      foreach iterm [$iso_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        set buffer [[$iso_net getFirstOutput] getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $iso_net
      }
    }
    reroute
  }
}
lift_macro_buffers 0.95 5 3

# REGISTER-SINK BALANCE
# The tree builder balances gated branches against free ones coarsely. On the trial route, early register-sink nets
# get delay buffers up to a late percentile (flow/clock_balance.tcl); each round's new nets are routed again before
# the next is timed.
balance_register_sinks clk 0.95 5 5 reroute

# CFG_CLK BALANCE
# The cfg_clk tree has two levels more than a clk branch, clock gates included, and its registers are not register
# sinks of clk, so the balance above leaves them where they were: on the ninth make signoff build, where this step came
# before the balance and on placement estimates, cfg_clk reached its registers 46 ps ahead of the clk mean once
# extracted. Here the divider's gate takes its clock from one buffer level higher at a time while the cfg_clk mean is
# later than the clk mean at SS, and then from BUFx2 delay buffers ahead of its clock pin while each brings the two
# means closer.
proc clock_offset {} {
  reroute
  return [expr {[mean_clock_arrival cfg_clk] - [mean_clock_arrival clk]}]
}
set offset [clock_offset]
utl::info FLW 52 [format "cfg_clk mean arrival is %.1f ps after the clk mean." $offset]
while {$offset > 0} {
  set net [$gate_clock getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set above [[[$driver getInst] findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $above
  set offset [clock_offset]
  utl::info FLW 53 [format "Divider gate clocked from %s, cfg_clk now %.1f ps after the clk mean." [$above getName] $offset]
}
set gate_inst [$gate_clock getInst]
lassign [$gate_inst getLocation] gate_x gate_y
for {set index 0} {$index < 6 && $offset < 0} {incr index} {
  set net [$gate_clock getNet]
  set before [instance_names]
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins u_clock_div/u_gate/u_icg/CLK] \
    -buffer_name clkcfg_delay_$index -net_name clkcfgnet_$index \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
  [$gate_clock getNet] setSigType CLOCK
  legalize_new_cells $before
  set moved [clock_offset]
  if {abs($moved) >= abs($offset)} {
    set buffer [$block findInst clkcfg_delay_$index]
    set new_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    set offset [clock_offset]
    break
  }
  set offset $moved
  utl::info FLW 54 [format "Delay buffer %d ahead of the divider gate, cfg_clk now %.1f ps after the clk mean." $index $offset]
}

check_placement -verbose
sink_spread clk final [register_sink_nets clk]
utl::info FLW 55 [format "cfg_clk mean arrival is %.1f ps after the clk mean on the trial route." \
  [expr {[mean_clock_arrival cfg_clk] - [mean_clock_arrival clk]}]]
report_clock_skew -digits 1 > $reports/5_tree_skew.rpt

# SCAN ORDER BY CLOCK LEAF
# The chain list of the scan stage is replaced, so the scan flush reads the order that the netlist holds from here on.
restitch_by_clock_leaf $reports/scan_chains.tsv

# ELECTRICAL REPAIR
# The platform's signal wire values read the tile about 300 ps too fast against the fitted global-route estimate,
# which tracks extraction; at 2.5 times the resistance and 1.15 times the capacitance the placement estimate gives the
# same total negative slack (runs/rc_correlation.rst, section Placement estimate). repair_design works on these values.
# scan_mode is held by case analysis, and repair_design skips a net so held: it is freed for repair_design alone, so
# that its tree to every clock gate's test enable is repaired. Built at placement on the platform's values alone, that
# tree read 935 ps of slew on these values and 386 ps extracted, against 320 ps (second make signoff build,
# runs/signoff_run2.rst). It follows the scan order, whose walk along the chains stops at a buffer that repair_design
# puts on a scan net. The timing repair follows in the cts stage, on a global route.
set_wire_rc -signal -resistance [expr {3.23151E-02 * 2.5}] -capacitance [expr {1.73323E-01 * 1.15}]
# New and resized cells are legalised, every other cell locked (flow/groute_repair.tcl).
estimate_parasitics -placement
set masters [cell_masters]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
legalize_changed_cells $masters

write_db $out/5_tree.odb
