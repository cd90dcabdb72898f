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

# One repeater for each bit at the sensor gap, where the bus crosses the only free rows between the banks. It
# drives the stage 2 flop's D and stands in that flop's row, in one of lanes columns between x0 and x1 (um). A bit
# whose row lies in the keep-out's band gets its repeater in the nearest rows on the nearer side of the keep-out.
# The repeaters go in before global placement, fixed.
proc place_capture_repeaters {ports x0 x1 lanes keepout_south keepout_north} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [expr {round(0.054 * $unit)}]
  set lane_step [expr {($x1 - $x0 - $width / double($unit)) / ($lanes - 1)}]
  set west [expr {round($x0 * $unit)}]
  set east [expr {round($x1 * $unit)}]

  # rows of the gap with their orientation, and taps and anything else already in it
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $west && [$box xMax] >= $east} {
      dict set orients [$box yMin] [$row getOrient]
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set band_south [expr {round($keepout_south * $unit)}]
  set band_north [expr {round($keepout_north * $unit)}]
  set below [lindex [lsort -integer [lmap y [dict keys $orients] {
    expr {$y + $height <= $band_south ? $y : -1}
  }]] end]
  set above [lindex [lsort -integer [lmap y [dict keys $orients] {
    expr {$y >= $band_north ? $y : 1 << 40}
  }]] 0]

  set placed 0
  foreach port_name $ports {
    set flop [capture_flop $port_name]
    set y [[$flop getBBox] yMin]
    set step [expr {-$height}]
    if {$y + $height > $band_south && $y < $band_north} {
      if {$y - $band_south > $band_north - $y && $above < (1 << 40)} {
        set y $above
        set step $height
      } else {
        set y $below
      }
    } elseif {$y >= $band_north} {
      set step $height
    }
    set data [$flop findITerm D]
    set net [$data getNet]
    regsub -all {[^A-Za-z0-9_]+} $port_name _ name
    set repeater [odb::dbInst_create $block $master capture_repeater_$name]
    set repeated [odb::dbNet_create $block capture_repeated_$name]
    $data disconnect
    $data connect $repeated
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated

    # the first free site from the bit's lane eastward, in its row or the next ones away from the keep-out
    set start [expr {min(round(($x0 + ($placed % $lanes) * $lane_step) * $unit / $site) * $site, \
      ($east - $width) / $site * $site)}]
    set x ""
    while {$x eq ""} {
      if {![dict exists $orients $y]} {
        error "capture: no row in the gap for the repeater of $port_name"
      }
      set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      for {set try $start} {$try + $width <= $east} {incr try $site} {
        set clear 1
        foreach span $used {
          if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set x $try
          break
        }
      }
      if {$x eq ""} {
        set y [expr {$y + $step}]
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $repeater setOrient [dict get $orients $y]
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    incr placed
  }
  puts "capture: $placed repeaters in the gap"
}

# Free the capture and export flops, the skid entries and the repeaters again after global placement, so that repair can size them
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
    if {[string match capture_repeater_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
