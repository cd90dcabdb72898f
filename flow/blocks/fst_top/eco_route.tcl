# Top ECO on the routed database: the repair round places only its own cells, routes only the nets that it changed,
# and leaves the clock nets as the clock tree stage and the detailed route made them.
#
# The detailed router keeps the wires of a net that has them, but from its fourth pass on it rips up any net near
# a violation, clock nets included. A net whose wires are FIXED is never ripped up, so the clock nets are made
# FIXED for the route and ROUTED again after it, with the same geometry, which the round compares.

# Names of the wire decoder's operations by code
proc wire_operation_names {} {
  set names [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set names [set ::odb::dbWireDecoder_$name] $name
  }
  return $names
}

# A wire as a list of operations. A path or a branch keeps its layer, wire type and layer rule; a branch names the
# operation that it starts from by its index in the list, so that two wires of the same geometry give the same
# list whatever their junction ids. An operation that this code does not know is an error. The decoder gives a
# rectangle's offsets only to C++, so they are read from the wire's own operation stream, where each rectangle is
# an opcode 0x0e (in the low five bits) and three operands, in the order that the decoder meets them.
proc wire_operations {wire} {
  set names [wire_operation_names]
  set rectangles {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      lappend rectangles [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  set index_of [dict create]
  while {1} {
    set code [$decoder next]
    if {![dict exists $names $code]} {
      error "eco: wire of [[$wire getNet] getName] has an operation of code $code"
    }
    set name [dict get $names $code]
    switch -- $name {
      END_DECODE {
        break
      }
      PATH {
        lappend operations [list PATH [[$decoder getLayer] getName] [$decoder getWireType] NULL]
      }
      JUNCTION - SHORT - VWIRE {
        set value [$decoder getJunctionValue]
        if {![dict exists $index_of $value]} {
          error "eco: wire of [[$wire getNet] getName] branches from junction $value, which it has not made"
        }
        lappend operations [list $name [[$decoder getLayer] getName] [$decoder getWireType] NULL \
          [dict get $index_of $value]]
      }
      RULE {
        set last [expr {[llength $operations] - 1}]
        if {$last < 0 || [lindex $operations $last 0] ni {PATH JUNCTION SHORT VWIRE}} {
          error "eco: wire of [[$wire getNet] getName] has a rule outside a path"
        }
        lset operations $last 3 [$decoder getRule]
      }
      POINT {
        if {[$decoder getProperty] != 0} {
          error "eco: wire of [[$wire getNet] getName] has a point with a property"
        }
        dict set index_of [$decoder getJunctionId] [llength $operations]
        lappend operations [list POINT {*}[$decoder getPoint]]
      }
      POINT_EXT {
        dict set index_of [$decoder getJunctionId] [llength $operations]
        lappend operations [list POINT_EXT {*}[$decoder getPoint_ext]]
      }
      VIA {
        dict set index_of [$decoder getJunctionId] [llength $operations]
        lappend operations [list VIA [[$decoder getVia] getName]]
      }
      TECH_VIA {
        dict set index_of [$decoder getJunctionId] [llength $operations]
        lappend operations [list TECH_VIA [[$decoder getTechVia] getName]]
      }
      RECT {
        if {![llength $rectangles]} {
          error "eco: wire of [[$wire getNet] getName] has more rectangles than its operation stream"
        }
        set rectangles [lassign $rectangles offsets]
        lappend operations [list RECT {*}$offsets]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend operations [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend operations [list BTERM [[$decoder getBTerm] getName]]
      }
    }
  }
  if {[llength $rectangles]} {
    error "eco: wire of [[$wire getNet] getName] has rectangles that its decoder did not give"
  }
  return $operations
}

# The operations with every wire type replaced by type
proc wire_operations_typed {operations type} {
  return [lmap operation $operations {
    if {[lindex $operation 0] in {PATH JUNCTION SHORT VWIRE}} {
      lset operation 2 $type
    }
    set operation
  }]
}

# Writes the net's wire again with every path of wire type type, and checks that the geometry is unchanged
proc set_wire_type {net type} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  set operations [wire_operations $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set id_of [dict create]
  set index 0
  foreach operation $operations {
    set arguments [lassign $operation name]
    switch -- $name {
      PATH {
        lassign $arguments layer - rule
        set layer [$tech findLayer $layer]
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      JUNCTION - SHORT - VWIRE {
        lassign $arguments layer - rule from
        set layer [$tech findLayer $layer]
        set junction [dict get $id_of $from]
        set command [dict get {JUNCTION newPath SHORT newPathShort VWIRE newPathVirtualWire} $name]
        set words [expr {$name eq "JUNCTION" ? [list $junction $type] : [list $junction $layer $type]}]
        if {$rule ne "NULL"} {
          lappend words $rule
        }
        $encoder $command {*}$words
      }
      POINT {
        dict set id_of $index [$encoder addPoint {*}$arguments]
      }
      POINT_EXT {
        # three words give the extension, not a property (the decoder reads POINT_EXT back)
        dict set id_of $index [$encoder addPoint {*}$arguments]
      }
      VIA {
        dict set id_of $index [$encoder addVia [$block findVia [lindex $arguments 0]]]
      }
      TECH_VIA {
        dict set id_of $index [$encoder addTechVia [$tech findVia [lindex $arguments 0]]]
      }
      RECT {
        $encoder addRect {*}$arguments
      }
      ITERM {
        $encoder addITerm [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
    }
    incr index
  }
  $encoder end
  set written [wire_operations $wire]
  if {$written ne [wire_operations_typed $operations $type]} {
    error "eco: the wire of [$net getName] changed when written as $type"
  }
}

# Nets of the clock tree: the clock port's net and every net that the tree builder marked as a clock net
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "eco: no clock net found"
  }
  return $nets
}

# {net operations} of the clock nets that have wires
proc clock_wires {nets} {
  set wires [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [wire_operations_typed [wire_operations $wire] ROUTED]
    }
  }
  return $wires
}

# Compares the clock nets' wires with those read before the round; a net changed or without its wires is an error
proc compare_clock_wires {before nets} {
  set after [clock_wires $nets]
  set changed [lmap name [dict keys $before] {
    if {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name]} continue
    set name
  }]
  if {[llength $changed]} {
    error "eco: clock nets changed by the round: [join [lrange $changed 0 9] {, }]"
  }
  return "eco: [dict size $before] clock nets compared before and after the round, none changed"
}

# The router's error carries only its code, so the pins without an access point are read from its output. Their
# nets lose their wires and the route runs again. A clock net named there is an error, since it must keep its
# wires.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    set failed [catch {tee -variable output [list detailed_route -output_drc $report -verbose 1]} message]
    puts [format "eco: detailed route attempt %d took %.1f min" $attempt [expr {([clock seconds] - $start) / 60.0}]]
    if {!$failed} {
      return $attempt
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [dict create]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {![dict size $nets]} {
      error "eco: DRT-1231 on pins not found in the database: [regexp -all -inline {Pin \S+ does not have access point} $output]"
    }
    foreach net [dict values $nets] {
      if {[$net getSigType] eq "CLOCK"} {
        error "eco: DRT-1231 on clock net [$net getName], which keeps its wires"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: DRT-1231 on [join [dict keys $nets] {, }], routing again"
  }
}

# Repair round on the parasitics that a separate session extracted from this database. Setup, slew and hold are
# repaired with the clock nets untouchable and every unchanged cell locked; each new cell keeps pad sites free on
# either side, so that it takes no pin access from its neighbours. The wires of each net on a new, resized or moved
# cell are taken out, and only those nets are routed, with the clock nets FIXED. Writes reports/6_final.eco.rpt and
# returns the number of nets routed again, 0 when nothing needed repair.
proc top_eco_repair {spef slew_margin pad} {
  global eco_hold_margin eco_setup_margin eco_delay_cells hold_cells hold_setup_margin
  set report [open $::env(BUILD)/reports/6_final.eco.rpt w]
  read_corner_spef $spef
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_misses [sta::max_slew_violation_count]
  set line [format "eco: routed setup slack %.1f ps, hold slack %.1f ps, %d slew misses (margins: setup %s ps, hold %s ps)" \
    $setup_slack $hold_slack $slew_misses $eco_setup_margin $eco_hold_margin]
  puts $line
  puts $report $line
  set line "eco: mean register clock arrival at $::flow_corners:\
    [lmap corner $::flow_corners {format %.1f [mean_clock_arrival clk $corner]}] ps on the extracted route"
  puts $line
  puts $report $line
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_misses == 0} {
    puts $report "eco: nothing to repair, no cell added and no net routed"
    close $report
    return 0
  }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The clock nets and the cells that drive them (tree buffers, clock gates) are untouchable for the repair. The
  # flags are set in the database, since escaped names do not all resolve in the timer's commands, and are taken
  # off again after the repair where they were not set before.
  set clocks [clock_nets]
  set untouchable {}
  foreach net $clocks {
    lappend untouchable $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      lappend untouchable [$driver getInst]
    }
  }
  set untouchable [lmap object [lsort -unique $untouchable] {
    if {[$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    set object
  }]
  puts "eco: [llength $clocks] clock nets and the cells that drive them untouchable for the repair"
  set clock_before [clock_wires $clocks]

  # New and resized nets are estimated from placement, the rest keep their extracted parasitics
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
  unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
  eco_hold_windows $eco_hold_margin $eco_setup_margin $eco_delay_cells
  eco_lengthen_delay_cells $eco_hold_margin $eco_setup_margin $eco_delay_cells
  foreach object $untouchable {
    $object setDoNotTouch 0
  }

  # Only new and resized cells move, each with pad sites kept free beside it
  set locked {}
  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new cell keeps at least the spares' padding: the legaliser keeps a new cell's own padding clear of its
  # locked neighbours but not theirs, and the check after fill fails on a cell inside a spare's padding (DPL-0033)
  set pad [expr {max($pad, $::spare_padding)}]
  if {[llength $changed]} {
    set_placement_padding -instances [lmap inst $changed {get_cells [$inst getName]}] -left $pad -right $pad
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {[$net getSigType] eq "CLOCK"} {
          error "eco: the round changed cell $name on clock net [$net getName]"
        }
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set line "eco: $added cells added, $resized resized, [dict size $nets] nets to route again"
  puts $line
  puts $report $line
  global_route -end_incremental

  # The clock nets are FIXED for the route, so that the router never rips them up
  foreach net $clocks {
    if {[$net getWire] ne "NULL"} {
      set_wire_type $net FIXED
    }
  }
  set start [clock seconds]
  set attempts [eco_detailed_route $::env(BUILD)/reports/6_final.drc.rpt]
  set line [format "eco: detailed route in %d attempt(s), %.1f min" $attempts [expr {([clock seconds] - $start) / 60.0}]]
  puts $line
  puts $report $line
  foreach net $clocks {
    if {[$net getWire] ne "NULL"} {
      set_wire_type $net ROUTED
    }
  }

  set line [compare_clock_wires $clock_before $clocks]
  puts $line
  puts $report $line
  close $report
  return [dict size $nets]
}
