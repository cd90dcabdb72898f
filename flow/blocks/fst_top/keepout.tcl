# Routing blockage of the sensor keep-out on M1 to M7, after the power grid
# The body has its own obstructions, so the blockage covers the ring around it. The sensor's own nets keep
# their way through: its signal pins by a corridor on M5 in front of them, and its VSS by openings round the
# VSS wiring that sensor_supply.tcl drew on M7. A foreign net that enters an opening gains nothing, since
# each one ends at the sensor, and the top-level check finds it if one does.

# Pieces of a list of boxes {x0 y0 x1 y1} left after taking out one box
proc cut_out {pieces hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set left {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend left $piece
      continue
    }
    if {$hy0 > $y0} { lappend left [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend left [list $x0 $hy1 $x1 $y1] }
    set middle_south [expr {max($y0, $hy0)}]
    set middle_north [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend left [list $x0 $middle_south $hx0 $middle_north] }
    if {$hx1 < $x1} { lappend left [list $hx1 $middle_south $x1 $middle_north] }
  }
  return $left
}

set keepout_block [ord::get_db_block]
set sensor_inst [$keepout_block findInst u_sensor]
set body [$sensor_inst getBBox]
set margin [dbu $sensor_keepout]
lassign [list [$body xMin] [$body yMin] [$body xMax] [$body yMax]] body_west body_south body_east body_north
set ring [list \
  [list [expr {$body_west - $margin}] [expr {$body_south - $margin}] $body_west [expr {$body_north + $margin}]] \
  [list $body_east [expr {$body_south - $margin}] [expr {$body_east + $margin}] [expr {$body_north + $margin}]] \
  [list $body_west $body_north $body_east [expr {$body_north + $margin}]] \
  [list $body_west [expr {$body_south - $margin}] $body_east $body_south]]

# Signal corridor
lassign [sensor_corridor_span $sensor_inst] corridor_west corridor_east
set corridor [list $corridor_west [expr {$body_south - $margin}] $corridor_east $body_south]

# VSS openings, with room for the spacing rule round the wires
set openings [dict create M6 {} M7 {}]
set clearance [dbu 0.1]
foreach swire [[$keepout_block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} continue
    set layer [[$sbox getTechLayer] getName]
    if {![dict exists $openings $layer]} continue
    if {[$sbox xMax] <= $body_west - $margin || [$sbox xMin] >= $body_east + $margin} continue
    if {[$sbox yMax] <= $body_south - $margin || [$sbox yMin] >= $body_north + $margin} continue
    dict lappend openings $layer [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox yMin] - $clearance}] \
      [expr {[$sbox xMax] + $clearance}] [expr {[$sbox yMax] + $clearance}]]
  }
}

set blocked 0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set pieces $ring
  if {$layer_name eq $sensor_corridor_layer} {
    set pieces [cut_out $pieces $corridor]
  }
  if {[dict exists $openings $layer_name]} {
    foreach opening [dict get $openings $layer_name] {
      set pieces [cut_out $pieces $opening]
    }
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach piece $pieces {
    odb::dbObstruction_create $keepout_block $layer {*}$piece
    incr blocked
  }
}
puts "keep-out: $blocked routing blockages on M1 to M7, [llength [dict get $openings M6]] VSS openings on M6 and\
  [llength [dict get $openings M7]] on M7"
