# Bump map: VDD and VSS bumps on a square lattice of sites, and the two VDDA bumps on the sensor. Each bump
# becomes a pin on M9 under its pad, and its feed points are written as the power.sources of the sign-off
# configuration.
#
# The lattice has a site every bump_pitch in both directions, and VDD and VSS alternate along every row and
# column. Its rows count down from the middle of the band between the keep-out and the core's north edge, and
# its first row starts with VSS on the sensor's west edge. Every second row moves by half the M9 pitch, which puts
# each site on an M9 strap of its own net. A site is left out where its pad would leave the core, enter the
# keep-out or meet a VDDA pad, or where no M9 strap of its net runs under the pad.

proc bump_pin {net_name x y} {
  global mesh_m9_width bump_pad
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  set half_width [expr {[dbu $mesh_m9_width] / 2}]
  set half_pad [expr {[dbu $bump_pad] / 2}]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] [expr {$x - $half_width}] [expr {$y - $half_pad}] \
    [expr {$x + $half_width}] [expr {$y + $half_pad}]
  $pin setPlacementStatus FIRM
}

proc pad_box {x y} {
  global bump_pad
  set half_pad [expr {[dbu $bump_pad] / 2}]
  return [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
}

# Boxes that overlap or touch
proc meets {a b} {
  return [expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
    [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}]
}

# M9 straps of one net as {x_centre y0 y1}
proc m9_straps {net_name} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
      lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
    }
  }
  return $straps
}

set bump_block [ord::get_db_block]
set core [$bump_block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set step [dbu $bump_pitch]
set half_pad [dbu [expr {$bump_pad / 2}]]
set column_origin [$body xMin]
set row_origin [dbu $bump_north_row]
set vdda_pads [lmap site $vdda_bumps {pad_box {*}$site}]
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]

# Lattice sites
set bumps [dict create VDD {} VSS {} VDDA $vdda_bumps]
set first_column [expr {-(($column_origin - [lindex $core_box 0]) / $step)}]
set last_column [expr {([lindex $core_box 2] - $column_origin) / $step}]
set last_row [expr {($row_origin - [lindex $core_box 1]) / $step}]
set row_shift [dbu [expr {$mesh_m9_pitch / 2}]]
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set row 0} {$row <= $last_row} {incr row} {
    set x [expr {$column_origin + $column * $step + ($row % 2) * $row_shift}]
    set y [expr {$row_origin - $row * $step}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VSS" : "VDD"}]
    set pad [pad_box $x $y]
    if {[lindex $pad 0] < [lindex $core_box 0] || [lindex $pad 1] < [lindex $core_box 1] ||
        [lindex $pad 2] > [lindex $core_box 2] || [lindex $pad 3] > [lindex $core_box 3]} continue
    if {[lindex $pad 0] < [lindex $keepout_box 2] && [lindex $keepout_box 0] < [lindex $pad 2] &&
        [lindex $pad 1] < [lindex $keepout_box 3] && [lindex $keepout_box 1] < [lindex $pad 3]} continue
    set clear 1
    foreach vdda_pad $vdda_pads {
      if {[meets $pad $vdda_pad]} {
        set clear 0
      }
    }
    if {!$clear} continue
    set under 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x strap_south strap_north
      if {$strap_x == $x && $strap_south < [lindex $pad 3] && $strap_north > [lindex $pad 1]} {
        set under 1
        break
      }
    }
    if {$under} {
      dict lappend bumps $net_name [list $x $y]
    }
  }
}

# Both rails on every side of the keep-out, within two sites of its edge
set reach [expr {2 * $step}]
lassign $keepout_box edge_west edge_south edge_east edge_north
foreach net_name {VDD VSS} {
  set sides {}
  foreach site [dict get $bumps $net_name] {
    lassign $site x y
    set along_x [expr {$x > $edge_west && $x < $edge_east}]
    set along_y [expr {$y > $edge_south && $y < $edge_north}]
    if {$along_x && $y > $edge_north && $y - $edge_north <= $reach} { lappend sides north }
    if {$along_x && $y < $edge_south && $edge_south - $y <= $reach} { lappend sides south }
    if {$along_y && $x < $edge_west && $edge_west - $x <= $reach} { lappend sides west }
    if {$along_y && $x > $edge_east && $x - $edge_east <= $reach} { lappend sides east }
  }
  foreach side {north south west east} {
    if {$side ni $sides} {
      error "bumps: no $net_name bump on the $side side of the sensor's keep-out"
    }
  }
}

dict for {net_name sites} $bumps {
  if {[llength $sites] == 0} {
    error "bumps: no bump site on $net_name"
  }
  foreach site $sites {
    bump_pin $net_name {*}$site
  }
}
if {[llength [dict get $bumps VDDA]] != 2} {
  error "bumps: VDDA has [llength [dict get $bumps VDDA]] bumps, the sensor has two"
}

# power.sources for sign-off: a few points along the strap under each pad
set path $::env(BUILD)/reports/power_sources.toml
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel "# Bump feed points of fst_top, from flow/blocks/fst_top/bumps.tcl: layer, x, y in um"
puts $channel "\[power\]"
dict for {net_name sites} $bumps {
  set points {}
  foreach site $sites {
    lassign $site x y
    foreach offset $bump_feed_offsets {
      lappend points [format {["M9", %.3f, %.3f]} [um $x] [expr {[um $y] + $offset}]]
    }
  }
  puts $channel "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $channel
puts "bumps: [llength [dict get $bumps VDD]] VDD, [llength [dict get $bumps VSS]] VSS and\
  [llength [dict get $bumps VDDA]] VDDA, feed points in $path"
