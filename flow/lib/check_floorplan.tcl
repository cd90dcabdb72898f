# Holds a placed level to its floorplan, scan settings and spare cell plan: LEVEL names the level, DATABASE the .odb or .def

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/blocks/$::env(LEVEL)/setup.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Read the database, or a DEF on the kit's LEFs
set_thread_count 4
if {[file extension $::env(DATABASE)] eq ".def"} {
  foreach lef [kit_lefs $place_vts] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
# Placement repair and taps may add up to 8 points to the floorplan's figure; a lower figure means a core larger than asked.
set summary [utilization_summary]
regexp {utilization ([0-9.]+)%} $summary -> measured
set target [expr {100.0 * $utilization}]
puts "utilization: $measured% against $target%"
if {$measured < $target - 2.0 || $measured > $target + 8.0} {
  fail "utilization $measured% lies outside $target% -2/+8 points"
}

# Macros: count, orientation, fixed, inside the core.
# A level may list the orientations it allows for each master in macro_orientations; SRAMs keep R0 and MY.
if {![info exists macro_orientations]} {
  set macro_orientations {}
}
set found 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  incr found
  if {$master ni $macros} {
    fail "macro [$inst getName] is a $master, which the level does not plan"
  }
  set allowed {R0 MY}
  if {[dict exists $macro_orientations $master]} {
    set allowed [dict get $macro_orientations $master]
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro [$inst getName] is placed [$inst getOrient]; $master allows only $allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] extends beyond the core"
  }
}
if {[info exists sram_count] && $found != $sram_count} {
  fail "$found macros placed, $sram_count planned"
}

# Plain channels: the gap beside a macro, up to the next macro or the core edge, is at most plain_channel_limit
# wide where it holds no row that cells could use
set channel_limit [expr {round(([info exists plain_channel_limit] ? $plain_channel_limit : 12.0) * $unit)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}
proc rows_in {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
foreach entry $macro_boxes {
  lassign $entry name box
  foreach side {west east} {
    set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
    foreach other $macro_boxes {
      set other_box [lindex $other 1]
      if {[lindex $other 0] eq $name || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set edge [expr {max($edge, [$other_box xMax])}]
      }
      if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set edge [expr {min($edge, [$other_box xMin])}]
      }
    }
    lassign [expr {$side eq "west" ? [list $edge [$box xMin]] : [list [$box xMax] $edge]}] x0 x1
    if {$x1 - $x0 > $channel_limit && ![rows_in $block $x0 [$box yMin] $x1 [$box yMax]]} {
      fail [format "plain channel %s of %s is %.2f um wide" $side $name [expr {($x1 - $x0) / $unit}]]
    }
  }
}

# Keep-outs: no standard cell in a macro halo or under a hard placement blockage
set keepouts {}
set halo [expr {[info exists sram_halo] ? round($sram_halo * $unit) : 0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout owner x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] lies in the keep-out of $owner"
      }
      break
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in keep-outs"
}

# Pin sides and layers: signal pins on their planned edge at or below the top routing layer, supply pins on it
set layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
set top_index [lsearch $layers $top_routing_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_routing_layer} {
          fail "supply pin $name on $layer, not $top_routing_layer"
        }
        continue
      }
      if {[lsearch $layers $layer] > $top_index} {
        fail "pin $name on $layer, above $top_routing_layer"
      }
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side left }
      if {[$box xMax] >= [$die xMax]} { set side right }
      if {[$box yMin] <= [$die yMin]} { set side bottom }
      if {[$box yMax] >= [$die yMax]} { set side top }
      foreach {pattern planned} $pin_sides {
        if {[string match $pattern $name]} break
      }
      if {$side ne $planned} {
        fail "pin $name is on the [expr {$side eq "" ? "inside" : "$side edge"}], planned $planned"
      }
    }
  }
}
foreach net {VDD VSS} {
  set found_pin 0
  set supply_net [$block findNet $net]
  if {$supply_net ne "NULL"} {
    set found_pin [llength [$supply_net getBTerms]]
  }
  if {!$found_pin} {
    fail "no $net pin"
  }
}

# Global-route guides, where the database has them, stay at or below the top routing layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[lsearch $layers [[$guide getLayer] getName]] > $top_index} {
      fail "net [$net getName] has a route guide on [[$guide getLayer] getName]"
      break
    }
  }
}

# Scan: every scan flop on one of the planned chains, from scan_in[k] to scan_out[k], chains within 1% in length
set enable_sinks {}
set flops {}
set plain [expr {[info exists scan_plain_flops] ? $scan_plain_flops : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }
  if {[scan_master_of $master] ne ""} {
    if {[lsearch -exact [lmap pattern $plain {string match $pattern [$inst getName]}] 1] >= 0} {
      puts "flop [$inst getName] ($master) stays without scan, as planned"
    } else {
      fail "flop [$inst getName] ($master) has no scan"
    }
  }
}
# The next scan flop (by its SI) or the scan output behind a net, searched through repair buffers
proc next_on_chain {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
  }
  return [list none {}]
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_on_chain $net "scan_out\[$chain\]"] kind next
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "none"} break
    if {[dict exists $visited [$next getName]]} {
      fail "chain $chain loops or joins another at [$next getName]"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set on_chains [llength [lsearch -all -glob [lmap inst $flops {dict exists $visited [$inst getName]}] 1]]
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops, $on_chains of [llength $flops] scan flops"
if {$on_chains != [llength $flops]} {
  fail "[expr {[llength $flops] - $on_chains}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.01 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fail "chain lengths differ by more than 1%"
}

# Scan enable: every SE pin of a scan flop or clock gate reaches scan_en through buffers only
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set stray 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_from_port $net scan_en]} {
    if {[incr stray] <= 5} {
      fail "SE of [$inst getName] is not driven from scan_en"
    }
  }
}

# Spare cells
source flow/lib/spares.tcl
source flow/lib/spare_check.tcl
source flow/blocks/$::env(LEVEL)/spares.tcl
source flow/blocks/$::env(LEVEL)/spare_limits.tcl
check_spares $spare_plan $spare_reach [expr {[file extension $::env(DATABASE)] ne ".def"}]

if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] findings on $::env(LEVEL)"
  exit 1
}
puts "CHECK PASS: $::env(LEVEL) floorplan and scan"
