# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 alternate VDD and VSS every 0.6 um, so a bump's pad covers straps of its own net wherever it lands.
# M6 shares the M8 pattern at every third strap of a net, centred under it, for the M7 landings below.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V8 arrays break the GDS trace of the wires, hence the explicit pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Both SRAMs have their supply pins as M4 bars across their full width, so the core M5 straps that run over them
# only need vias.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# REGISTER FILES
# A register file draws about 6.3 mW at virus load (its clock pins' energy and the 1.5 mW that sign-off adds), so 9 mA
# on each net over 8.4 x 33.6 um, five times the density of the lane band. Over each one a second M5 strap of each net
# stands midway between the core straps, with V4 on every supply bar and V5 on every M6 strap of its net, and the M7
# landings below use one free track in 6 instead of 30.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer_m4 [$tech findLayer M4]
set layer_m5 [$tech findLayer M5]
set layer_m6 [$tech findLayer M6]

set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend regfiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# REGISTER-FILE STRAPS
set half_pitch [expr {round(1.35 * $dbu)}]             ;# half the M5 pitch of one net
set bar_margin [expr {round(0.1 * $dbu)}]              ;# V4 pads clear of the bar ends
set added_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps_m5 {}
  set straps_m6 {}
  set bar_vias {}
  set via_56 NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {[$via getBottomLayer] eq $layer_m4 && [$via getTopLayer] eq $layer_m5} {
          lappend bar_vias [list [$box getViaXY] $via]
        } elseif {[$via getBottomLayer] eq $layer_m5 && [$via getTopLayer] eq $layer_m6} {
          set via_56 $via
        }
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $layer_m5} {
        lappend straps_m5 $rect
      } elseif {[$box getTechLayer] eq $layer_m6} {
        lappend straps_m6 $rect
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach regfile $regfiles {
    lassign $regfile rx_lo ry_lo rx_hi ry_hi
    set bars {}
    foreach entry $bar_vias {
      lassign $entry xy via_45
      lassign $xy x y
      if {$x > $rx_lo && $x < $rx_hi && $y > $ry_lo && $y < $ry_hi} {
        dict set bars $y $via_45
      }
    }
    foreach strap $straps_m5 {
      lassign $strap x_lo y_lo x_hi y_hi
      set x [expr {($x_lo + $x_hi) / 2 + $half_pitch}]
      set half [expr {($x_hi - $x_lo) / 2}]
      if {$x - $half < $rx_lo + $bar_margin || $x + $half > $rx_hi - $bar_margin} continue
      odb::dbSBox_create $swire $layer_m5 [expr {$x - $half}] $ry_lo [expr {$x + $half}] $ry_hi STRIPE
      dict for {y via_45} $bars {
        odb::dbSBox_create $swire $via_45 $x $y STRIPE
      }
      foreach upper $straps_m6 {
        lassign $upper x6_lo y6_lo x6_hi y6_hi
        if {$y6_lo >= $ry_lo && $y6_hi <= $ry_hi && $x6_lo < $x && $x6_hi > $x} {
          odb::dbSBox_create $swire $via_56 $x [expr {($y6_lo + $y6_hi) / 2}] STRIPE
        }
      }
      incr added_straps
    }
  }
}
puts "Added $added_straps M5 straps over the register files."

# M7 LANDINGS
# M7 carries no strap, because every third track belongs to the chip's mesh links and the rest to signals. Each M6
# strap reaches the M8 strap above it through stubs one track wide, placed on one free track in every 30 (1.92 um),
# or in every 6 (0.384 um) over a register file. V6 and V7 are 78 nm apart, since pdngen's own spacing of 34 nm
# breaks the deck's 45 nm.
set layer_m7 [$tech findLayer M7]
set layer_m8 [$tech findLayer M8]
set via_67 [$tech findVia VIA67]
set via_78 [$tech findVia VIA78]

lassign [[$block findTrackGrid $layer_m7] getGridPatternX 0] m7_origin m7_count m7_pitch
set mesh_phase 0                                       ;# reserved tracks: index % 3 == 0, from the first track
set landing_step 30
set regfile_step 6                                     ;# a step of 6 keeps index % 3 == 1, off the reserved tracks
set cut_pitch [expr {round(0.078 * $dbu)}]
set pad_half [expr {round(0.027 * $dbu)}]              ;# M7 end of VIA67 and VIA78 beyond the cut centre
set stub_half_width [expr {[$layer_m7 getWidth] / 2}]

set landings 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps_m6 {}
  set straps_m8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $layer_m6} {
        lappend straps_m6 $rect
      } elseif {[$box getTechLayer] eq $layer_m8} {
        lappend straps_m8 $rect
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach lower $straps_m6 {
    lassign $lower x6_lo y6_lo x6_hi y6_hi
    foreach upper $straps_m8 {
      lassign $upper x8_lo y8_lo x8_hi y8_hi
      set room [expr {min($y6_hi, $y8_hi) - max($y6_lo, $y8_lo)}]
      if {$room < 2 * $pad_half} {
        continue
      }
      set y_mid [expr {(min($y6_hi, $y8_hi) + max($y6_lo, $y8_lo)) / 2}]
      set cuts [expr {($room - 2 * $pad_half) / $cut_pitch + 1}]
      set stub_half [expr {(($cuts - 1) * $cut_pitch) / 2 + $pad_half}]
      set x_lo [expr {max($x6_lo, $x8_lo) + $m7_pitch}]
      set x_hi [expr {min($x6_hi, $x8_hi) - $m7_pitch}]
      for {set track [expr {($x_lo - $m7_origin + $m7_pitch - 1) / $m7_pitch}]} \
          {$m7_origin + $track * $m7_pitch <= $x_hi} {incr track} {
        set x [expr {$m7_origin + $track * $m7_pitch}]
        set step $landing_step
        foreach regfile $regfiles {
          lassign $regfile rx_lo ry_lo rx_hi ry_hi
          if {$x > $rx_lo && $x < $rx_hi && $y_mid > $ry_lo && $y_mid < $ry_hi} {
            set step $regfile_step
            break
          }
        }
        if {$track % 3 == $mesh_phase || $track % $step != 1} {
          continue
        }
        odb::dbSBox_create $swire $layer_m7 \
          [expr {$x - $stub_half_width}] [expr {$y_mid - $stub_half}] \
          [expr {$x + $stub_half_width}] [expr {$y_mid + $stub_half}] STRIPE
        for {set cut 0} {$cut < $cuts} {incr cut} {
          set y [expr {$y_mid - $stub_half + $pad_half + $cut * $cut_pitch}]
          odb::dbSBox_create $swire $via_67 $x $y STRIPE
          odb::dbSBox_create $swire $via_78 $x $y STRIPE
        }
        incr landings
      }
    }
  }
}
puts "Placed $landings M7 landings between M6 and M8."
