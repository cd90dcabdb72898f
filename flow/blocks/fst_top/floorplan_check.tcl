# Holds the placed top to its floorplan, scan targets and spare cell plan. DATABASE names the .odb or .def; a DEF is read on the
# kit's LEFs, the sensor's and those in LEFS (by default the partition abstracts).

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/empty_area.tcl
source flow/blocks/fst_top/scan_top.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

set_thread_count 4
set database $::env(DATABASE)
if {[file extension $database] eq ".def"} {
  set lefs [lmap name $partitions {string cat $partition_root/$name/abstract/$name.lef}]
  if {[info exists ::env(LEFS)]} {
    set lefs $::env(LEFS)
  }
  foreach lef [concat [kit_lefs $place_vts] $lefs [list $sensor_views/fst_sensor.lef]] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / $::unit}]]
}

# Outline and utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: die %s x %s um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
  fail [format "die aspect %.2f lies outside %.2f to %.2f" $aspect $low $high]
}
set summary [utilization_summary]
puts $summary
regexp {utilization ([0-9.]+)%} $summary -> measured
lassign $utilization_range low high
if {$measured < $low || $measured > $high} {
  fail "utilization $measured% lies outside $low% to $high%"
}

# Macros: each planned instance once, at its orientation, fixed, inside the core, overlapping no other
set found [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $macro_orientations $name]} {
    fail "macro $name ([[$inst getMaster] getName]) is not planned"
    continue
  }
  dict set found $name 1
  set planned [dict get $macro_orientations $name]
  if {[$inst getOrient] ne $planned} {
    fail "macro $name is placed [$inst getOrient], planned $planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name extends beyond the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name [dict keys $macro_orientations] {
  if {![dict exists $found $name]} {
    fail "planned macro $name is missing"
  }
}

# Sensor keep-out: a hard placement blockage over it, routing blockages on M1 to M7, no cell centre inside
set sensor [$block findInst u_sensor]
if {$sensor ne "NULL"} {
  set body [$sensor getBBox]
  set margin [expr {round($sensor_keepout * $unit)}]
  set keepout [list [expr {[$body xMin] - $margin}] [expr {[$body yMin] - $margin}] \
    [expr {[$body xMax] + $margin}] [expr {[$body yMax] + $margin}]]
  lassign $keepout kx0 ky0 kx1 ky1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard placement blockage covers the sensor keep-out"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fail "no routing blockage on $layer in the sensor keep-out"
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      if {[incr inside] <= 5} {
        fail "cell [$inst getName] has its centre in the sensor keep-out"
      }
    }
  }
}

# Pins: signal pins on their planned edge at or below the top routing layer, supply bumps on M9
set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set top_index [lsearch $layers $top_routing_layer]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M9"} {
          fail "supply pin $name on $layer, not M9"
        }
        continue
      }
      if {[lsearch $layers $layer] > $top_index} {
        fail "pin $name on $layer, above $top_routing_layer"
      }
      set side inside
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      set planned ""
      foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
          set planned $edge
          break
        }
      }
      if {$planned ne "" && $side ne $planned} {
        if {[incr misplaced] <= 10} {
          fail "pin $name is on the $side edge, planned $planned"
        }
      }
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins off their planned edge"
}

# Routing layers: no signal wire, via or route guide above the top routing layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set highest ""
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[lsearch $layers $layer] > $top_index} {
      set highest $layer
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {[lsearch $layers $layer] > $top_index} {
          set highest $layer
        }
      }
    }
  }
  if {$highest ne ""} {
    fail "net [$net getName] is routed on $highest, above $top_routing_layer"
  }
}

# Widest area without top logic
lassign [widest_empty_square] side east_x north_y
puts [format "empty area: widest %.0f um square, north-east corner at (%.1f, %.1f)" $side $east_x $north_y]
if {$side > $widest_empty} {
  fail [format "an area of %.0f um without top logic, north-east corner at (%.1f, %.1f), is wider than %.0f um" \
    $side $east_x $north_y $widest_empty]
}

# Scan: scan_in[k] to scan_out[k] for each of the planned chains, through top flops and partition segments,
# every top scan flop and every segment on exactly one chain, and chains within 1% in length
proc next_on_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list segment "[$inst getName]/$index" [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
      if {[regexp {^(BUF|INV)} [$master getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        return [list port [$bterm getName] NULL]
      }
    }
  }
  return [list none {} NULL]
}

set top_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr top_flops
  }
}
set segments [dict create]
foreach name [dict keys $macro_orientations] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] findMTerm "scan_in\[0\]"] eq "NULL"} continue
  for {set index 0} {$index < $scan_segments_per_partition} {incr index} {
    dict set segments $name/$index [[$inst getMaster] getName]
  }
}
set visited [dict create]
set lengths {}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0.0
  set end ""
  while {$net ne "NULL"} {
    lassign [next_on_chain $net] kind element net
    if {$kind eq "port"} {
      set end $element
      break
    }
    if {$kind eq "none"} break
    set key [expr {$kind eq "flop" ? [$element getName] : $element}]
    if {[dict exists $visited $key]} {
      fail "chain $chain loops or joins another at $key"
      break
    }
    dict set visited $key $chain
    if {$kind eq "flop"} {
      set length [expr {$length + 1}]
    } else {
      set length [expr {$length + [segment_length [dict get $segments $element] [lindex [split $element /] end]]}]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at [expr {$end eq "" ? "no scan output" : $end}], not scan_out\[$chain\]"
  }
  lappend lengths [expr {round($length)}]
}
puts "scan: $chains chains of [join $lengths {, }] flops"
if {$chains != $scan_chains} {
  fail "$chains scan chains, planned $scan_chains"
}
set on_chains 0
dict for {key chain} $visited {
  if {![dict exists $segments $key]} {
    incr on_chains
  }
}
if {$on_chains != $top_flops} {
  fail "[expr {$top_flops - $on_chains}] of $top_flops top scan flops are on no chain"
}
dict for {key master} $segments {
  if {![dict exists $visited $key]} {
    fail "partition segment $key is on no chain"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.01 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fail "chain lengths differ by more than 1%"
}

# Spare cells
source flow/lib/spares.tcl
source flow/lib/spare_check.tcl
source flow/blocks/fst_top/spares.tcl
source flow/blocks/fst_top/spare_limits.tcl
check_spares $spare_plan $spare_reach [expr {[file extension $database] ne ".def"}]

if {$failures} {
  puts "CHECK FAIL: $failures findings on the top floorplan"
  exit 1
}
puts "CHECK PASS: top floorplan and scan"
