# Capture-bus stages: port halves, their flops by connectivity, and their placement beside the pins

# Ports of one half of a capture bus, data and control. The upper half runs over the north row of banks.
proc capture_half {prefix upper} {
  set ports {}
  foreach bus [list ${prefix}_data ${prefix}_ctrl] {
    set width [llength [get_ports $bus\[*\]]]
    set first [expr {$upper ? $width / 2 : 0}]
    for {set bit $first} {$bit < $first + $width / 2} {incr bit} {
      lappend ports $bus\[$bit\]
    }
  }
  return $ports
}

# Export link outputs, whose flops stand beside their pins like capture stage 2
proc export_ports {} {
  set ports [list exp_valid]
  foreach port [get_ports exp_data[*]] {
    lappend ports [get_property $port name]
  }
  return $ports
}

# The flop that an input port loads or that drives an output port, through buffers and inverters
proc capture_flop {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  set downstream [expr {[$port getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] != $downstream} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm [expr {$downstream ? "Y" : "A"}]] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "capture: no flop behind port $port_name"
}

# Place each flop of a bus on a free site in the row of its pin, or the nearest row with room, and fix it.
# Stage 1 stands just inside the port buffers at the west edge and stage 2 at the east edge, so each bit
# runs straight east between them. The flops go in before global placement, which then builds the rest round them.
# With lanes above one, successive flops start at evenly spaced points across reach_um, so that the stage covers
# the whole width of its area rather than a strip at the edge.
proc place_capture_flops {ports edge_x side reach_um {lanes 1} {partner {}}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {round(0.27 * $unit)}]
  set site [expr {round(0.054 * $unit)}]
  set reach [expr {round($reach_um * $unit)}]
  set lane_step [expr {($reach / $lanes / $site) * $site}]
  set edge [expr {round($edge_x * $unit)}]
  set strip [expr {$side eq "west" ? [list $edge [expr {$edge + $reach}]] : [list [expr {$edge - $reach}] $edge]}]

  # sites already taken in the strip, by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $strip 0] || [$box xMin] >= [lindex $strip 1]} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken [expr {($y - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [lindex $strip 0] && [$box xMax] >= [lindex $strip 1]} {
      dict set rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [$row getOrient]
    }
  }

  set count 0
  set flops {}
  foreach port_name $ports {
    set flop [capture_flop $port_name]
    lappend flops [list $port_name $flop]
    if {$partner ne ""} {
      lappend flops [list $port_name [{*}$partner $flop]]
    }
  }
  foreach entry $flops {
    lassign $entry port_name flop
    set width [[$flop getMaster] getWidth]
    set pin [[$block findBTerm $port_name] getBBox]
    set wanted [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height}]
    set start [expr {($count % $lanes) * $lane_step}]
    incr count
    set placed 0
    for {set step 0} {$step < 40 && !$placed} {incr step} {
      set row [expr {$wanted + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {![dict exists $rows $row]} continue
      set used [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      for {set offset $start} {$offset + $width <= $reach} {incr offset $site} {
        set x [expr {$side eq "west" ? $edge + $offset : $edge - $offset - $width}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
        set clear 1
        foreach span $used {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          $flop setOrient [dict get $rows $row]
          $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
          $flop setPlacementStatus FIRM
          dict lappend taken $row [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "capture: no free site near the pin of $port_name"
    }
  }
  puts [format "capture: %d flops fixed beside their pins on the %s edge, in %d lanes over %.1f um" [llength $flops] $side $lanes $reach_um]
}

# The skid entry that feeds an export output flop, found through the output flop's D input
proc export_skid_flop {flop} {
  set name [$flop getName]
  if {![regexp {^(.*)\.out_(data|valid)(.*)$} $name -> prefix field rest]} {
    error "capture: $name is not an output flop of the export skid buffer"
  }
  set block [ord::get_db_block]
  regsub {\$.*} $rest {} index
  foreach inst [$block getInsts] {
    set other [$inst getName]
    if {[string first "$prefix.skid_$field$index" $other] == 0 && [string match *DF* [[$inst getMaster] getName]]} {
      set tail [string range $other [string length "$prefix.skid_$field$index"] end]
      if {$tail eq "" || [string index $tail 0] eq "\$"} {
        return $inst
      }
    }
  }
  error "capture: no skid entry for $name"
}

# Repeater plan of one half of the bus. Between its two stages a bit crosses two banks, and cells can stand only
# west of the banks, in the gap between them and east of them. Each bit gets two drivers, both fixed before global
# placement: the inverter behind its stage 1 flop (SDFH has only QN) at the west edge of the banks,
# and a repeater in the gap, both in the row where the bit crosses the gap. The crossing rows are shared out in bit
# order over the gap's free rows between south and north (um), so a bit whose stage 2 row lies in the keep-out's
# band passes on the nearer free side, and the bus fills the whole gap. The two long nets of each bit are kept from
# repair, because a buffer that repair puts at a bend of such a net lands in whatever row is nearest, which was the
# far side of the keep-out for some bits. Only the net from the stage 1 flop to its inverter, which stays west of
# the banks, is left to repair.
# No bit crosses in the bands of avoid ({south north} in um each): there M6 is taken by wide supply straps, and a
# bit that crossed between them wove between two M6 tracks over the whole bank, 61.8 fF and 424 ps of slew where
# its neighbours outside the band had about 130 ps.
proc place_capture_repeaters {ports x0 x1 lanes south north exit_x {avoid {}}} {
  global capture_inverter capture_repeater
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster $capture_repeater]
  set inverter_master [[ord::get_db] findMaster $capture_inverter]
  set height [$repeater_master getHeight]
  set site [expr {round(0.054 * $unit)}]
  set west [expr {round($x0 * $unit)}]
  set east [expr {round($x1 * $unit)}]
  set exit_east [expr {round($exit_x * $unit)}]
  set lane_step [expr {($east - $west - [$repeater_master getWidth]) / ($lanes - 1)}]

  # rows of the gap and of the column west of the banks, and what already stands in them
  set gap_rows [dict create]
  set exit_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($south * $unit) || [$box yMax] > round($north * $unit)} continue
    set banded 0
    foreach band $avoid {
      if {[$box yMax] > round([lindex $band 0] * $unit) && [$box yMin] < round([lindex $band 1] * $unit)} {
        set banded 1
      }
    }
    if {!$banded && [$box xMin] <= $west && [$box xMax] >= $east} {
      dict set gap_rows [$box yMin] [$row getOrient]
    }
    if {[$box xMin] <= $exit_east - [$inverter_master getWidth] && [$box xMax] >= $exit_east} {
      dict set exit_rows [$box yMin] [$row getOrient]
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set crossing_rows [lsort -integer [dict keys $gap_rows]]
  if {[llength $crossing_rows] == 0} {
    error "capture: no free row in the gap between $south and $north um"
  }

  # first free site of width in row y from x going in direction (1 east, -1 west) within low..high (dbu)
  proc free_site {taken y x width direction low high site} {
    set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set try $x} {$try >= $low && $try + $width <= $high} {incr try [expr {$direction * $site}]} {
      set clear 1
      foreach span $used {
        if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $try
      }
    }
    return ""
  }

  set bits [llength $ports]
  set index 0
  set north_side 0
  foreach port_name $ports {
    set flop [capture_flop $port_name]
    set data [$flop findITerm D]
    set net [$data getNet]
    set inverter ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inverter [$iterm getInst]
      }
    }
    if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "capture: the stage 2 flop of $port_name is not fed by a single inverter"
    }

    # repeater in front of the stage 2 flop
    regsub -all {[^A-Za-z0-9_]+} $port_name _ name
    set repeater [odb::dbInst_create $block $repeater_master capture_repeater_$name]
    set repeated [odb::dbNet_create $block capture_repeated_$name]
    $data disconnect
    $data connect $repeated
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $inverter swapMaster $inverter_master

    # crossing row in bit order, then the first row from there with room
    set row_index [expr {int(($index + 0.5) * [llength $crossing_rows] / $bits)}]
    set origin [[$block getCoreArea] xMin]
    set start [expr {$west + ($index % $lanes) * $lane_step}]
    set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    set last [expr {$origin + (($east - [$repeater_master getWidth] - $origin) / $site) * $site}]
    set start [expr {min($start, $last)}]
    set x ""
    for {set step 0} {$step < 2 * [llength $crossing_rows] && $x eq ""} {incr step} {
      set candidate [expr {$row_index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$candidate < 0 || $candidate >= [llength $crossing_rows]} continue
      set y [lindex $crossing_rows $candidate]
      set x [free_site $taken $y $start [$repeater_master getWidth] 1 $west $east $site]
      if {$x eq ""} {
        set x [free_site $taken $y $start [$repeater_master getWidth] -1 $west $east $site]
      }
    }
    if {$x eq ""} {
      error "capture: no room in the gap for the repeater of $port_name"
    }
    dict lappend taken $y [list $x [expr {$x + [$repeater_master getWidth]}]]
    $repeater setOrient [dict get $gap_rows $y]
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    if {[$flop getBBox] ne "" && $y > [[$flop getBBox] yMin]} {
      incr north_side
    }

    # inverter at the west edge of the banks, in the same row or the nearest one with room
    set inverter_width [$inverter_master getWidth]
    set exit_x [expr {$exit_east - $inverter_width}]
    set exit_x [expr {[[$block getCoreArea] xMin] + (($exit_x - [[$block getCoreArea] xMin]) / $site) * $site}]
    set placed ""
    for {set step 0} {$step < 400 && $placed eq ""} {incr step} {
      set row_y [expr {$y + ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $height}]
      if {![dict exists $exit_rows $row_y]} continue
      set placed [free_site $taken $row_y $exit_x $inverter_width -1 [expr {$exit_x - 40 * $site}] $exit_east $site]
    }
    if {$placed eq ""} {
      error "capture: no room west of the banks for the inverter of $port_name"
    }
    dict lappend taken $row_y [list $placed [expr {$placed + $inverter_width}]]
    $inverter setOrient [dict get $exit_rows $row_y]
    $inverter setLocation $placed $row_y
    $inverter setPlacementStatus FIRM

    $net setDoNotTouch 1
    $repeated setDoNotTouch 1
    incr index
  }
  puts "capture: $index bits planned, repeaters in the gap between $south and $north um and inverters west of\
    [format %.3f [expr {$exit_east / double($unit)}]] um, $north_side crossing north of their stage 2 row"
}

# Free the capture and export flops, the skid entries and the planned drivers again after global placement, so
# that repair can size them. Legalisation then moves a cell only where a larger size overlaps its neighbour.
proc release_edge_flops {} {
  foreach prefix {cap_in cap_out} {
    foreach upper {1 0} {
      foreach port_name [capture_half $prefix $upper] {
        [capture_flop $port_name] setPlacementStatus PLACED
      }
    }
  }
  foreach port_name [export_ports] {
    set flop [capture_flop $port_name]
    $flop setPlacementStatus PLACED
    [export_skid_flop $flop] setPlacementStatus PLACED
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match capture_repeater_* [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    [[[[$inst findITerm A] getNet] getFirstOutput] getInst] setPlacementStatus PLACED
  }
}
