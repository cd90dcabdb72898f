# Top power grid: rails and M5 straps for the top's rows, a VDD and VSS mesh on M6 to M9, the partitions joined
# from M6, then the sensor's own supplies and the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_sensor$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# West and east edge (dbu) of the sensor's signal corridor through the keep-out: its signal pins with 0.2 um
# either side
proc sensor_corridor_span {sensor} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  if {![llength $xs]} {
    error "power: the sensor has no signal pins"
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - round(0.2 * $unit)}] \
    [expr {[tcl::mathfunc::max {*}$xs] + round(0.2 * $unit)}]]
}

# Keep-out and core, in um
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set sensor_box [[$block findInst u_sensor] getBBox]
set core_box [$block getCoreArea]
set sensor_west [expr {[$sensor_box xMin] / $unit}]
set keepout_north [expr {[$sensor_box yMax] / $unit + $sensor_keepout}]
set core_west [expr {[$core_box xMin] / $unit}]
set core_north [expr {[$core_box yMax] / $unit}]

# M9 offset and bump rows
# pdngen puts the VSS strap of each pair first, centred at the offset. The M9 VSS straps line up with the
# sensor's west edge, and bumps.tcl counts its rows down from the middle of the band between the keep-out and the
# core's north edge, so that it finds VDD and VSS bump sites on all four sides of the keep-out.
set m9_offset [expr {fmod($sensor_west - $core_west, $mesh_m9_pitch)}]
if {$m9_offset < $mesh_m9_width / 2} {
  set m9_offset [expr {$m9_offset + $mesh_m9_pitch}]
}
set bump_north_row [expr {($keepout_north + $core_north) / 2}]
set mesh_m9_spacing [expr {$mesh_m9_pitch / 2 - $mesh_m9_width}]

# Core mesh
# The V6 and V8 arrays get a cut pitch because the default arrays break the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $mesh_m6_width -spacing $mesh_m6_spacing -pitch $mesh_m6_pitch \
  -offset $mesh_m6_offset
add_pdn_stripe -grid core -layer M7 -width $mesh_m7_width -spacing $mesh_m7_spacing -pitch $mesh_m7_pitch \
  -offset $mesh_m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing [expr {$mesh_m8_pitch / 2 - $mesh_m8_width}] \
  -pitch $mesh_m8_pitch -offset $mesh_m8_width
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing $mesh_m9_spacing -pitch $mesh_m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# The analysis draws a partition's whole current at the middle of each of its M5 supply pins, so a band of two
# VDD and two VSS straps of the widest M6 crosses every partition there, with the regular M6 pairs half a pitch
# either side of it. The dense M7 carries the band's current up to the nearest M8 strap of each net.
foreach master_name $partitions {
  set pins_south ""
  set pins_north ""
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pins_south [expr {$pins_south eq "" ? [$box yMin] : min($pins_south, [$box yMin])}]
        set pins_north [expr {$pins_north eq "" ? [$box yMax] : max($pins_north, [$box yMax])}]
      }
    }
  }
  set middle [expr {($pins_south + $pins_north) / 2 / $unit}]
  set band_step [expr {$band_width + $band_spacing}]
  define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name -grid_over_pg_pins \
    -halo [lrepeat 4 $partition_grid_halo]
  add_pdn_stripe -grid $master_name -layer M6 -width $band_width -spacing $band_spacing \
    -pitch [expr {2 * $band_step}] -offset [expr {$middle - 1.5 * $band_step}] -number_of_straps 2
  add_pdn_stripe -grid $master_name -layer M6 -width $mesh_m6_width -spacing $mesh_m6_spacing -pitch $mesh_m6_pitch \
    -offset [expr {fmod($middle + ($mesh_m6_pitch - $mesh_m6_width - $mesh_m6_spacing) / 2, $mesh_m6_pitch)}]
  add_pdn_stripe -grid $master_name -layer M7 -width $mesh_m7_width -spacing \
    [expr {$partition_m7_pitch / 2 - $mesh_m7_width}] -pitch $partition_m7_pitch -offset $mesh_m7_offset
  add_pdn_connect -grid $master_name -layers {M5 M6}
  add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master_name -layers {M7 M8}
}

# Sensor: pdngen builds no grid over the keep-out, because a routing blockage covers it on every layer until
# the mesh is built. Its VDDA and VSS wiring is drawn by sensor_supply.tcl, and keepout.tcl puts back the
# blockage that routing needs.
# On M3 to M5 the blockage stands back from the keep-out by the M5 spacing to a wide strap, and the straps still
# end outside it. Exactly at the keep-out, the rail of the row along its south edge got no via from M5.
# Under the signal corridor the M5 straps end sensor_landing um short of the keep-out, so that the corridor's nets
# can leave M5 there. Ending at the keep-out, a strap left one M5 spacing marker beside the via stack of a sensor
# command driver that placement put in the row along the keep-out's south edge.
set keepout_margin [expr {round($sensor_keepout * $unit)}]
set mesh_blockages {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set inset [expr {$layer_name in {M3 M4 M5} ? round(0.072 * $unit) : 0}]
  lappend mesh_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {[$sensor_box xMin] - $keepout_margin + $inset}] [expr {[$sensor_box yMin] - $keepout_margin + $inset}] \
    [expr {[$sensor_box xMax] + $keepout_margin - $inset}] [expr {[$sensor_box yMax] + $keepout_margin - $inset}]]
}
lassign [sensor_corridor_span [$block findInst u_sensor]] corridor_west corridor_east
lappend mesh_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [expr {$corridor_west - round(0.072 * $unit)}] \
  [expr {[$sensor_box yMin] - $keepout_margin - round($sensor_landing * $unit)}] \
  [expr {$corridor_east + round(0.072 * $unit)}] [expr {[$sensor_box yMin] - $keepout_margin + round(0.072 * $unit)}]]

# The sensor's VSS bars leave the keep-out on M7 to the first M8 VSS strap beyond it (sensor_supply.tcl), so no
# core M7 strap may run in line with a bar as far as that strap. pdngen leaves out an M8 strap that passes close to
# the keep-out, and the bar then runs on to the next VSS strap, so the gap spans two M8 pitches and a strap.
set sensor_inst [$block findInst u_sensor]
set bar_reach [expr {round((2 * $mesh_m8_pitch + $mesh_m8_width) * $unit)}]
set bar_margin [expr {round(0.2 * $unit)}]
foreach mpin [[[$sensor_inst getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] ne "M7"} continue
    set bar_west [expr {[$sensor_box xMin] + [$box xMin] - $bar_margin}]
    set bar_east [expr {[$sensor_box xMin] + [$box xMax] + $bar_margin}]
    foreach {bar_south bar_north} [list \
      [expr {[$sensor_box yMin] - $keepout_margin - $bar_reach}] [expr {[$sensor_box yMin] - $keepout_margin}] \
      [expr {[$sensor_box yMax] + $keepout_margin}] [expr {[$sensor_box yMax] + $keepout_margin + $bar_reach}]] {
      lappend mesh_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
        $bar_west $bar_south $bar_east $bar_north]
    }
  }
}

pdngen

foreach blockage $mesh_blockages {
  odb::dbObstruction_destroy $blockage
}

# Where an M7 strap ends less than a cut inside an M8 strap (at a partition's halo), pdngen still places a via
# array there, with its cuts outside the M8 metal. Those arrays are removed, since each strap reaches M8 through
# its other vias.
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      set params [[$sbox getBlockVia] getViaParams]
      if {min([$params getXBottomEnclosure], [$params getYBottomEnclosure], [$params getXTopEnclosure], \
        [$params getYTopEnclosure]) >= 0} continue
      odb::dbSBox_destroy $sbox
      incr removed_vias
    }
  }
}
puts "power: $removed_vias via arrays with cuts outside their metal removed"

source flow/blocks/fst_top/sensor_supply.tcl
source flow/blocks/fst_top/bumps.tcl
