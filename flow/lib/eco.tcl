# ECO stage on the routed database: parasitics, a repair round, fill and the final database

# Parasitics of the routed wires. ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
# extract_parasitics drops the detailed router's patches from the database in memory, so a session that extracts
# either writes no database or has written it already.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
}

proc read_corner_spef {spef} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

# The kit's threshold-voltage twins share every pin and metal shape and differ only in their implant layers, so a
# swap between them moves nothing and keeps every wire
proc eco_vt_twins {old new} {
  set pattern {_ASAP7_75t_(SL|L|R)$}
  return [expr {[regsub $pattern $old {}] eq [regsub $pattern $new {}]}]
}

# A resize into another cell family moves the cell, and the incremental router can stop on a pin near it that the
# round never touched (DRT-1231 on the bank's scan enable). Each such cell is tried as its old cell, then as the
# old cell's twin at the new threshold voltage, and left so while setup and hold keep their margins (ps).
proc eco_keep_footprints {before setup_margin hold_margin} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {[eco_vt_twins $old [$master getName]]} continue
    regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt
    foreach candidate [list $old [regsub {_ASAP7_75t_(SL|L|R)$} $old _ASAP7_75t_$vt]] {
      set twin [[ord::get_db] findMaster $candidate]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin
          && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} {
        incr kept
        break
      }
      $inst swapMaster $master
    }
  }
  puts "eco: $kept resized cells kept in their own footprint"
}

# Repair round on the parasitics that a separate session extracted from this database. Setup, slew and hold are
# repaired with every unchanged cell locked, the wires of each net on a new, resized or moved cell (but not one only
# swapped to its threshold-voltage twin) are taken out, and those nets are routed again incrementally. Returns the
# number of rerouted nets, 0 when nothing needed repair or routing.
proc eco_repair {spef} {
  global eco_hold_margin eco_setup_margin eco_delay_cells slew_margin hold_cells hold_setup_margin
  read_corner_spef $spef
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_misses [sta::max_slew_violation_count]
  puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps, %d slew misses" $setup_slack $hold_slack \
    $slew_misses]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_misses == 0} {
    return 0
  }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The global router's incremental mode takes out the wire of every net that the repair touches, a net of a
  # threshold-voltage swap too, which keeps its wire whole without it. Every signal wire is set aside over the
  # repair and put back after it.
  set kept_wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    dict set kept_wires [$net getName] $wire
  }

  # New and resized nets are estimated from placement, the rest keep their extracted parasitics. The design repair
  # runs only on slew misses of the extracted route: without them it judges the unchanged nets on wire-load models
  # and buffered 35 nets of the bank that the extracted route passes.
  global_route -start_incremental
  if {$slew_misses} {
    repair_design -slew_margin $slew_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
  unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
  eco_hold_windows $eco_hold_margin $eco_setup_margin $eco_delay_cells
  eco_lengthen_delay_cells $eco_hold_margin $eco_setup_margin $eco_delay_cells
  eco_keep_footprints $before $eco_setup_margin $eco_hold_margin

  # Only new and resized cells move, while a swap to a threshold-voltage twin stays in place. The moving cells keep
  # the spares' padding, since the legaliser keeps only a moving cell's own padding clear of its locked neighbours,
  # not the neighbours' padding, and the check after fill fails on a cell inside a spare's padding (DPL-0033).
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [eco_vt_twins [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  if {[llength $changed]} {
    set_placement_padding -instances [lmap inst $changed {get_cells [$inst getName]}] \
      -left $::spare_padding -right $::spare_padding
  }
  detailed_placement {*}[legalizer_reach]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  dict for {name wire} $kept_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
    }
  }

  # Nets of new, resized and moved cells, and of cells only swapped to a threshold-voltage twin
  set nets {}
  set twin_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list $master [$inst getLocation]]} {
      continue
    }
    set twin [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && [eco_vt_twins [lindex [dict get $before $name] 0] $master]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$twin} {
        dict set twin_nets [$net getName] $net
      } else {
        dict set nets [$net getName] $net
      }
    }
  }

  # The global router's incremental end takes out the wires of every net that the repair touched, those of a
  # threshold-voltage swap too. A round of such swaps alone therefore keeps its wires and skips both routes, and
  # any other round routes the swapped cells' nets as well.
  if {![dict size $nets]} {
    puts "eco: [dict size $twin_nets] nets on threshold-voltage swaps keep their wires, no net to route again"
    return 0
  }
  set nets [dict merge $nets $twin_nets]
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental
  eco_detailed_route $::env(BUILD)/reports/6_final.drc.rpt $nets
  return [dict size $nets]
}

# Hold endpoints that repair_timing leaves get one delay cell at the pin. On input pins the window between setup at
# SS and hold at FF is often narrower than the step of one cell, so each cell of the list (shortest first) is tried
# in place and timed, and the shortest that brings hold to margin (ps) is kept. Setup keeps priority: a cell is kept
# only while setup stays at floor (ps) or more, and a second round adds another cell where hold is still short.
# insert_buffer stops in the legaliser here (signal 8 in pointOffMacro), so the cells are connected by odb.
proc eco_hold_windows {margin floor cells {rounds 2}} {
  set block [ord::get_db_block]
  set masters [lmap name $cells {[ord::get_db] findMaster $name}]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_delay_(\d+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
    set placed 0
    foreach name $endpoints {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < $floor} continue
      set iterm [sta::sta_to_db_pin $pin]
      set source [$iterm getNet]
      set cell [odb::dbInst_create $block [lindex $masters 0] eco_delay_$index]
      set net [odb::dbNet_create $block eco_delay_${index}_net]
      incr index
      $iterm disconnect
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $net
      $iterm connect $net
      set box [$iterm getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED

      set chosen ""
      foreach master $masters {
        $cell swapMaster $master
        if {[get_property $pin slack_max] < $floor} break
        set chosen $master
        if {[get_property $pin slack_min] >= $margin} break
      }
      if {$chosen eq ""} {
        $iterm disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $iterm connect $source
        continue
      }
      $cell swapMaster $chosen
      incr added
      incr placed
    }
    if {!$placed} break
  }
  puts "eco: $added delay cells at hold endpoints"
}

# A whole cell is a larger step than the window of some input pins (on the bank, 13 to 22 ps of setup at SS against
# a hold miss of 2 to 10 ps at FF). Endpoints still short of hold therefore get the delay cells already on their
# path lengthened one size of the list at a time, while setup stays at floor (ps).
proc eco_lengthen_delay_cells {margin floor cells} {
  set masters [lmap name $cells {[ord::get_db] findMaster $name}]
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
    -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  set swapped 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set delays {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(HB|BUF)} $master]} break
      if {[lsearch $cells $master] >= 0} {
        lappend delays $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    foreach inst $delays {
      if {[get_property $pin slack_min] >= $margin} break
      set size [lsearch $cells [[$inst getMaster] getName]]
      foreach master [lrange $masters [expr {$size + 1}] end] {
        set previous [$inst getMaster]
        $inst swapMaster $master
        if {[get_property $pin slack_max] < $floor} {
          $inst swapMaster $previous
          break
        }
        incr swapped
        if {[get_property $pin slack_min] >= $margin} break
      }
    }
  }
  puts "eco: $swapped delay cells lengthened"
}

# The incremental detailed route can stop with DRT-1231 (a pin without an access point) on nets that the round did
# not touch. The router's error carries only its code, so the pins come from its output. Their nets lose their
# wires, and so do the round's own nets, since the stopped route has left some of them half routed with shorts
# that no later route of the other nets clears. Then the route runs again.
proc eco_detailed_route {report round_nets} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable output [list detailed_route -output_drc $report -verbose 1]} message]
    if {!$failed} {
      return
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
    puts "eco: DRT-1231 on [join [dict keys $nets] {, }], routing again with the round's nets"
    foreach net [concat [dict values $nets] [dict values $round_nets]] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

# Fill, the final database and DEF, then parasitics and the stage report
proc eco_finish {} {
  global fill_cells
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage 6_final
  write_def $::env(BUILD)/6_final.def

  extract_routed $::env(BUILD)/6_final.spef
  read_corner_spef $::env(BUILD)/6_final.spef
  report_stage 6_final extracted
}
