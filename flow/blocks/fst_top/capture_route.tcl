# Capture bus: planned guides from the gap repeater to the second stage, and the length gate after global route

# GCell box (dbu) round a point
proc gcell_box {x y} {
  set block [ord::get_db_block]
  set tile [lindex [[$block getGCellGrid] getGridX] 1]
  set die [$block getDieArea]
  set x0 [expr {($x / $tile) * $tile}]
  set y0 [expr {($y / $tile) * $tile}]
  return [list $x0 $y0 [expr {min($x0 + $tile, [$die xMax])}] [expr {min($y0 + $tile, [$die yMax])}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Capture nets of two pins, {net driver load}: the inverter behind stage 1 to the gap repeater, and the gap
# repeater to stage 2
proc capture_nets {} {
  set found {}
  foreach repeater [[ord::get_db_block] getInsts] {
    if {![string match capture_repeater_* [$repeater getName]]} continue
    foreach pin {A Y} {
      set net [[$repeater findITerm $pin] getNet]
      set driver [$net getFirstOutput]
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      if {$driver eq "NULL" || $load eq "" || [llength [$net getITerms]] != 2} {
        error "capture route: [$net getName] is not a net of one driver and one load"
      }
      lappend found [list $net $driver $load]
    }
  }
  return $found
}

# Wire length of a net's guides (um): each wire guide less one GCell, since a guide covers whole GCells
proc guide_length {net} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set tile [lindex [[$block getGCellGrid] getGridX] 1]
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getViaLayer] ne "NULL" && [[$guide getViaLayer] getName] ne [[$guide getLayer] getName]} continue
    set box [$guide getBox]
    incr length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) - $tile}]
  }
  return [expr {$length / double($unit)}]
}

# Wire length of a net's guides on M4 and below (um)
proc low_guide_length {net} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set tile [lindex [[$block getGCellGrid] getGridX] 1]
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getViaLayer] ne "NULL" && [[$guide getViaLayer] getName] ne [[$guide getLayer] getName]} continue
    if {[[$guide getLayer] getRoutingLevel] > 4} continue
    set box [$guide getBox]
    incr length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) - $tile}]
  }
  return [expr {$length / double($unit)}]
}

proc pin_distance {driver load} {
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $load] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_guide {net layer via_layer box {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# A via stack from M1 up to top in one GCell, the M1 guide on the pin
proc add_stack {net box top {term 0}} {
  set level [string range $top 1 end]
  for {set index 1} {$index < $level} {incr index} {
    add_guide $net M$index M[expr {$index + 1}] $box [expr {$term && $index == 1}]
  }
}

# Guides of one net from the gap repeater to stage 2: M6 east in the repeater's row to the second stage's column,
# then M5 or M7 in that column to the flop's row. The global router sent such nets round the die's south edge
# (623 um for 188 um), because the turn could not be made over the bank at the rows that M6 power straps narrow.
proc plan_capture_net {net driver load} {
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $load] x1 y1
  set start [gcell_box $x0 $y0]
  set corner [gcell_box $x1 $y0]
  set end [gcell_box $x1 $y1]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  add_stack $net $start M6 1
  add_guide $net M6 M6 [list [lindex $start 0] [lindex $start 1] [lindex $corner 2] [lindex $corner 3]]
  add_guide $net M5 M6 $corner
  add_guide $net M6 M7 $corner
  set column [list [lindex $end 0] [expr {min([lindex $corner 1], [lindex $end 1])}] [lindex $end 2] \
    [expr {max([lindex $corner 3], [lindex $end 3])}]]
  add_guide $net M5 M5 $column
  add_guide $net M7 M7 $column
  add_stack $net $end M7 1
}

# Repeated capture nets whose guides run longer than factor times their pin distance, or longer than low_limit um
# on M4 and below, get planned guides. Returns the number of nets planned.
proc plan_capture_guides {factor low_limit} {
  set planned {}
  foreach entry [capture_nets] {
    lassign $entry net driver load
    if {![string match capture_repeater_* [[$driver getInst] getName]]} continue
    set length [guide_length $net]
    set low [low_guide_length $net]
    set distance [pin_distance $driver $load]
    if {$length <= $factor * $distance && $low <= $low_limit} continue
    plan_capture_net $net $driver $load
    lappend planned [format "%s (%.0f um for %.0f um, %.0f um on M4 and below)" [$net getName] $length $distance $low]
  }
  puts [format "capture route: %d nets over %.1f times their pin distance or %.0f um on M4 and below get planned guides" \
    [llength $planned] $factor $low_limit]
  foreach line [lrange $planned 0 9] {
    puts "capture route: planned $line"
  }
  return [llength $planned]
}

# Every capture net's guides within factor times its pin distance, into reports/NAME.capture.rpt. Returns the
# number of nets over, naming the worst ten.
proc check_capture_lengths {name factor} {
  set rows {}
  foreach entry [capture_nets] {
    lassign $entry net driver load
    set distance [pin_distance $driver $load]
    set length [guide_length $net]
    lappend rows [list [expr {$length / max($distance, 1.0)}] $length $distance [$net getName]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $factor} {
      incr over
    }
  }
  set lines [list [format "%s: %d capture nets, %d over %.1f times their pin distance, worst %.2f" $name \
    [llength $rows] $over $factor [lindex $rows 0 0]]]
  foreach row [lrange $rows 0 9] {
    lassign $row ratio length distance net_name
    lappend lines [format "%s: %s %.0f um for %.0f um (%.2f)" $name $net_name $length $distance $ratio]
  }
  set path $::env(BUILD)/reports/$name.capture.rpt
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  return $over
}
