source flow/common.tcl

# READ
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $out/1_synth.v
link_design evt_tile
read_constraints $::env(SDC)

source flow/scan.tcl
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is frozen with the RTL (floorplan section of the specification): 3717 sites by 595 rows, from the frozen
# netlist's cells and macros at 53% utilization and 1.25:1. Tiles abut east to west in a row, so the die width is a
# whole number of the reserved M7 tracks' period (3 x 0.064 um): the west margin is 2.16 um and the east one
# 2.178 um, for a die of 205.056 um, 1068 periods. The die is then trimmed north and south to 1.25:1 on the
# manufacturing grid (205.056 x 164.045 um). The rows must start on a multiple of their height from the die's edge,
# so the south margin is 1.62 um and the north one 1.775 um. The areas are still summed for the report.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_width [expr {3717 * $site_width}]
set core_height [expr {595 * $row_height}]
set margin_x 2.16
set margin_east 2.178
set margin_south 1.62
set margin_north 1.775
set core_x0 $margin_x
set core_y0 $margin_south
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_south + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin_east}] [expr {$core_y1 + $margin_north}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
utl::info FLW 20 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um." \
  $cell_area $macro_area $core_width $core_height]

# TRACKS
# The platform's track offsets were laid out for a core 2.16 um from the die's south edge. The core now starts
# 0.54 um lower, so every horizontal grid moves with it and keeps its place on the rows and the cells' pins.
# Vertical grids keep the platform's offsets, which the chip's M7 mesh links count from the west edge.
set row_shift [expr {$core_y0 - 8 * $row_height}]
set tracks [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
  if {![regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)$} $line \
        -> layer x_offset x_pitch y_offset y_pitch]} continue
  set steps [expr {round(($y_offset + $row_shift) * 1000)}]
  set pitch [expr {round($y_pitch * 1000)}]
  set y_offset [expr {(($steps % $pitch) + $pitch) % $pitch / 1000.0}]
  if {$y_offset == 0} {
    set y_offset $y_pitch
  }
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
close $tracks

# M7 RESERVATION
# Every third M7 track, from the first one at x = 0.016 um, stays free for the mesh links that the chip runs over the
# tile. An obstruction one wire wide covers each of these tracks from edge to edge, so the global router loses their
# capacity and the detailed router keeps off them. The M7 landings of the power grid use the other two tracks.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_pitch
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
for {set track 0} {$track < $m7_count} {incr track 3} {
  set x [expr {$m7_origin + $track * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}

# ROUTING LAYERS
# M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
# Macro pins face west in R0 and east in MY. Each pin side keeps a 6 um channel, which the row halo leaves without rows.
proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc put_macro {name x y orientation} {
  upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
  place_macro -macro_name $name -location [list [snap $x $site_width $core_x0] [snap $y $row_height $core_y0]] \
    -orientation $orientation -exact
}

set column 14.4
set channel 6.0
set crossbar 20.0
set sram_width [expr {ceil(16.72 / $site_width) * $site_width}]
set sram_height 84.0
set regfile_height 33.6
set north_band 20.0

# South-east row, flush with the south and east edges: the scratchpad banks face each other across the crossbar, and the
# instruction cache stands back to back with bank 0, its pins toward fetch and the memory pins.
set bank1_x [expr {floor(($core_x1 - $core_x0 - $sram_width) / $site_width) * $site_width + $core_x0}]
set bank0_x [expr {$bank1_x - $channel - $crossbar - $channel - $sram_width}]
set icache_x [expr {$bank0_x - $sram_width}]
put_macro u_spm/u_bank1/u_macro $bank1_x $core_y0 R0
put_macro u_spm/u_bank0/u_macro $bank0_x $core_y0 MY
put_macro u_fetch/u_icache/u_macro $icache_x $core_y0 R0

# Context row from the west edge under the north band, then the event queue and the two operand buffers, one column
# each. The lanes fill the space between this row and the south-east macros.
set row_names {}
foreach inst [$block getInsts] {
  if {[regexp {^u_context_store/g_ctx\\?\[(\d)\\?\]\.u_ram/u_macro$} [$inst getName] -> k]} {
    dict set row_names $k [$inst getName]
  }
}
dict set row_names 8 u_event_queue/u_evq/u_macro
dict set row_names 9 u_event_queue/u_opb0/u_macro
dict set row_names 10 u_event_queue/u_opb1/u_macro
set row_y [expr {floor(($core_y1 - $north_band - $regfile_height - $core_y0) / $row_height) * $row_height + $core_y0}]
if {$row_y - $core_y0 - $sram_height < $channel} {
  utl::error FLW 25 "The context row leaves no channel above the south-east macros."
}
dict for {k name} $row_names {
  put_macro $name [expr {$core_x0 + $k * $column + $channel}] $row_y R0
}

# MACRO PIN TRACKS
# The 128x64 macros have 24 nm pins on M4 at their west edge, on a 144 nm pitch. Detailed routing reaches them only
# when each pin lies on an M4 track and the macro's edge on an M5 track: with the pins between two M4 tracks it left
# wdata_in[7] unvisited on every macro (DRT-0206), and with the edge 30 nm past an M5 track it found no path into
# three macros (DRT-0255, runs/route.rst). Each macro moves east by whole sites until its edge lies on an M5 track
# (at most 8 sites, since a site is 6 nm more than an M5 pitch), and up by less than an M4 pitch, onto the tracks.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
set site_dbu [expr {round($site_width * $dbu)}]
dict for {k name} $row_names {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set steps 0
  while {($x + $steps * $site_dbu - $m5_origin) % $m5_pitch != 0} {
    incr steps
    if {$steps > 8} {
      utl::error FLW 26 "$name finds no M5 track within 8 sites."
    }
  }
  set pin [[$inst findITerm {wdata_in[7]}] getBBox]
  set y_offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch}]
  set dy [expr {$y_offset == 0 ? 0 : $m4_pitch - $y_offset}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $steps * $site_dbu}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
  utl::info FLW 27 [format "%s moved %d sites east and %d nm up, onto the M5 and M4 tracks." $name $steps $dy]
}

# MACRO CHECKS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 21 "[$inst getName] is not placed."
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 22 "[$inst getName] stands in [$inst getOrient], only R0 and MY keep its pins on a long edge toward the logic."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 23 "[$inst getName] lies outside the core."
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      if {[$pin dx] == 0 || [$pin xMin] != [$box xMin]} continue
      if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
        utl::error FLW 28 "[$inst getName]/[$mterm getName] lies off the M4 tracks."
      }
    }
    if {([$box xMin] - $m5_origin) % $m5_pitch != 0} {
      utl::error FLW 29 "[$inst getName] has its west edge off the M5 tracks."
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      utl::error FLW 24 "[$inst getName] overlaps [$other getName]."
    }
  }
}

# PINS
# Message ports on the north edge, memory ports on the south edge west of the instruction cache, and the rest on the west
# edge, each bus in bit order.
proc bus {names} {
  set pins {}
  foreach name $names {
    set bits {}
    foreach port [get_ports $name] {
      lappend bits [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary $bits]
  }
  return $pins
}

# Pins are spread evenly between two points of their edge, in the order given, each on a track of its layer. A pin
# is a stub of wire width, 0.384 um long into the die along the layer's direction.
proc place_edge {edge layer pins from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size {0.384 0.024}
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size {0.024 0.384}
  }
  set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set position $from
  foreach pin $pins {
    set track [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      north { set location [list $track [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $track 0] }
      west { set location [list 0 $track] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set north_pins [bus {msg_in_valid msg_in_ready msg_in_head msg_in_class msg_in_data[*] msg_in_credit[*]
                     msg_out_valid msg_out_ready msg_out_head msg_out_class msg_out_data[*] msg_out_credit[*]}]
set south_pins [bus {mem_req_valid mem_req_ready mem_req_head mem_req_data[*] mem_req_credit
                     mem_rsp_valid mem_rsp_ready mem_rsp_head mem_rsp_data[*] mem_rsp_credit}]
set west_pins [bus {scan_in[*] scan_out[*] scan_en scan_mode
                    tck tms tdi tdo trst_n
                    clk rst_n cfg_phase
                    axi_awvalid axi_awready axi_awaddr[*] axi_wvalid axi_wready axi_wdata[*] axi_wstrb[*]
                    axi_bvalid axi_bready axi_bresp[*] axi_arvalid axi_arready axi_araddr[*]
                    axi_rvalid axi_rready axi_rdata[*] axi_rresp[*]}]

place_edge north M5 $north_pins [expr {$core_x0 + 4}] [expr {$core_x1 - 4}]
place_edge south M5 $south_pins [expr {$core_x0 + 4}] [expr {$icache_x - $channel - 2}]
place_edge west M4 $west_pins [expr {$core_y0 + 4}] [expr {$core_y1 - 4}]

# ROWS AND TAPS
# The x halo is the pin channel. Row pieces under 14 um would get no tap, so they are removed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $channel -halo_width_y 2 -row_min_width 14

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORT
set report [open $reports/2_floorplan.txt w]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core %.3f x %.3f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
set floorplan_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "utilization %.1f%%" $floorplan_utilization]
close $report

# Later stages resize and buffer the cells, so the floorplan's figure is kept in the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_utilization $floorplan_utilization

write_db $out/2_floorplan.odb
