# Sensor supplies inside the keep-out: VDDA from its two bumps on M9 and M8 only, and the sensor's VSS bars
# carried on M7 out of the keep-out to the core mesh
#
# pdngen builds no strap beyond an instance's own outline, so these shapes are drawn here. The core mesh
# stops at the keep-out, which leaves VDDA with no shape or via that could touch VDD.

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Array of tech vias filling the overlap box (dbu) at pitch (um), with each via's metal inside the box
proc fill_vias {swire via_name box pitch} {
  set via [[ord::get_db_tech] findVia $via_name]
  set extent 0
  foreach via_box [$via getBoxes] {
    set extent [expr {max($extent, -[$via_box xMin], [$via_box xMax], -[$via_box yMin], [$via_box yMax])}]
  }
  set step [dbu $pitch]
  lassign $box x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $extent) / $step + 1}]
  set rows [expr {($y1 - $y0 - 2 * $extent) / $step + 1}]
  if {$columns < 1 || $rows < 1} {
    error "sensor supply: no room for $via_name in [join $box { }]"
  }
  set x_first [expr {($x0 + $x1 - ($columns - 1) * $step) / 2}]
  set y_first [expr {($y0 + $y1 - ($rows - 1) * $step) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $swire $via [expr {$x_first + $column * $step}] [expr {$y_first + $row * $step}] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

proc overlap {a b} {
  return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

# Pin shapes of one sensor terminal in die coordinates (dbu), as {layer x0 y0 x1 y1}. The sensor is placed R0.
proc sensor_pin_boxes {inst pin} {
  if {[$inst getOrient] ne "R0"} {
    error "sensor supply: [$inst getName] is placed [$inst getOrient], the supply wiring expects R0"
  }
  set origin [$inst getBBox]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend boxes [list [[$geometry getTechLayer] getName] \
        [expr {[$origin xMin] + [$geometry xMin]}] [expr {[$origin yMin] + [$geometry yMin]}] \
        [expr {[$origin xMin] + [$geometry xMax]}] [expr {[$origin yMin] + [$geometry yMax]}]]
    }
  }
  return $boxes
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set supply_block [ord::get_db_block]
set supply_tech [ord::get_db_tech]
set sensor_inst [$supply_block findInst u_sensor]
set body [$sensor_inst getBBox]
set margin [dbu $sensor_keepout]
set keepout_box [list [expr {[$body xMin] - $margin}] [expr {[$body yMin] - $margin}] \
  [expr {[$body xMax] + $margin}] [expr {[$body yMax] + $margin}]]

# VDDA
# One M9 strap centred on each of the body's west and east edges carries a bump at the body's mid-height. The
# two pads then lie inside the keep-out with 4 um between them. M8 straps lie on the sensor's three M8 bars and
# run on to both M9 straps.
set vdda [$supply_block findNet VDDA]
$vdda setSpecial
$vdda setSigType POWER
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set half_strap [expr {[dbu $mesh_m9_width] / 2}]
set vdda_straps {}
foreach x [list [$body xMin] [$body xMax]] {
  set strap [list [expr {$x - $half_strap}] [$body yMin] [expr {$x + $half_strap}] [$body yMax]]
  odb::dbSBox_create $vdda_wire [$supply_tech findLayer M9] {*}$strap STRIPE
  lappend vdda_straps $strap
}
set west_strap [lindex $vdda_straps 0]
set east_strap [lindex $vdda_straps 1]
set vdda_vias 0
foreach bar [sensor_pin_boxes $sensor_inst VDDA] {
  lassign $bar layer x0 y0 x1 y1
  set strap [list [lindex $west_strap 0] $y0 [lindex $east_strap 2] $y1]
  odb::dbSBox_create $vdda_wire [$supply_tech findLayer $layer] {*}$strap STRIPE
  foreach m9 $vdda_straps {
    incr vdda_vias [fill_vias $vdda_wire VIA89 [overlap $strap $m9] 0.114]
  }
}
set vdda_bumps {}
foreach m9 $vdda_straps {
  lappend vdda_bumps [list [expr {([lindex $m9 0] + [lindex $m9 2]) / 2}] [expr {([lindex $m9 1] + [lindex $m9 3]) / 2}]]
}

# Sensor VSS
# The sensor's VSS bars are on M7. Each runs on north and south through the keep-out's ring to the first M8 VSS
# strap beyond it, since VSS may not use M8 inside the keep-out.
set vss [$supply_block findNet VSS]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set m8 [$supply_tech findLayer M8]
set south_strap ""
set north_strap ""
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
    if {[$sbox xMin] > [$body xMin] || [$sbox xMax] < [$body xMax]} continue
    set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    if {[$sbox yMax] <= [lindex $keepout_box 1] && ($south_strap eq "" || [$sbox yMax] > [lindex $south_strap 3])} {
      set south_strap $strap
    }
    if {[$sbox yMin] >= [lindex $keepout_box 3] && ($north_strap eq "" || [$sbox yMin] < [lindex $north_strap 1])} {
      set north_strap $strap
    }
  }
}
if {$south_strap eq "" || $north_strap eq ""} {
  error "sensor supply: no M8 VSS strap across the sensor's width on both sides of the keep-out"
}
set vss_vias 0
foreach bar [sensor_pin_boxes $sensor_inst VSS] {
  lassign $bar layer x0 y0 x1 y1
  set strap [list $x0 [lindex $south_strap 1] $x1 [lindex $north_strap 3]]
  odb::dbSBox_create $vss_wire [$supply_tech findLayer $layer] {*}$strap STRIPE
  foreach m8_strap [list $south_strap $north_strap] {
    incr vss_vias [fill_vias $vss_wire VIA78 [overlap $strap $m8_strap] 0.078]
  }
}
# A bar that meets a core M7 strap makes a bent M7 shape and two via arrays closer than the V7 spacing
set m7 [$supply_tech findLayer M7]
set bar_clearance [dbu 0.2]
foreach bar [$vss_wire getWires] {
  if {[$bar isVia] || [$bar getTechLayer] ne $m7} continue
  foreach net [list $vss [$supply_block findNet VDD]] {
    foreach swire [$net getSWires] {
      if {$swire eq $vss_wire} continue
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} continue
        if {[$sbox xMax] + $bar_clearance <= [$bar xMin] || [$sbox xMin] - $bar_clearance >= [$bar xMax]} continue
        if {[$sbox yMax] + $bar_clearance <= [$bar yMin] || [$sbox yMin] - $bar_clearance >= [$bar yMax]} continue
        error [format "sensor supply: the M7 VSS bar at x %.3f um comes within 0.2 um of a %s strap at (%.3f, %.3f)" \
          [um [$bar xMin]] [$net getName] [um [$sbox xMin]] [um [$sbox yMin]]]
      }
    }
  }
}

puts "sensor supply: VDDA on [llength $vdda_straps] M9 and 3 M8 straps with $vdda_vias V8 cuts, VSS bars on M7 to\
  the M8 VSS straps at [format %.3f [um [lindex $south_strap 1]]] and [format %.3f [um [lindex $north_strap 1]]] um\
  with $vss_vias V7 cuts"
