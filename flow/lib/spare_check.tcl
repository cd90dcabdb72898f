# Spare cells held to the level's plan, for the floorplan check and the final database check

# Spare cells of the database by cluster: {cluster {spare {cells} tie {cells}}}
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(.+)_tie_(low|high)$} $name -> cluster]} {
      set kind tie
    } elseif {[regexp {^spare_(.+)_(\d+)$} $name -> cluster]} {
      set kind spare
    } else {
      continue
    }
    if {![dict exists $clusters $cluster]} {
      dict set clusters $cluster [dict create spare {} tie {}]
    }
    dict with clusters $cluster {
      lappend $kind $inst
    }
  }
  return $clusters
}

# Driver of a net searched upward through buffers, as an iterm or bterm, or NULL
proc spare_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Whether a net reaches a scan input (SI of a scan flop, a partition's scan_in pin or a scan_out port) through
# buffers
proc spare_reaches_scan {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || \
          ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        return 1
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Hard placement blockages as boxes {x0 y0 x1 y1} (dbu)
proc spare_keepouts {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
    set area [$blockage getBBox]
    lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  return $boxes
}

# Wire length (dbu) between two points: the Manhattan distance, plus the way round a hard blockage that stands
# across every shortest path. Each blockage is taken alone, which is exact for the top's single keep-out.
proc spare_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  set low_x [expr {min($ax, $bx)}]
  set high_x [expr {max($ax, $bx)}]
  set low_y [expr {min($ay, $by)}]
  set high_y [expr {max($ay, $by)}]
  set distance [expr {$high_x - $low_x + $high_y - $low_y}]
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 < $low_x && $x1 > $high_x && $y0 < $high_y && $y1 > $low_y} {
      incr distance [expr {2 * min($low_x - $x0, $x1 - $high_x)}]
    } elseif {$y0 < $low_y && $y1 > $high_y && $x0 < $high_x && $x1 > $low_x} {
      incr distance [expr {2 * min($low_y - $y0, $y1 - $high_y)}]
    }
  }
  return $distance
}

# Nearest of a list of points to a point, as {distance index}
proc spare_closest {point points} {
  set best {}
  set index 0
  foreach other $points {
    set distance [spare_distance $point $other]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  return $best
}

# Holds the database's spares to the plan; calls fail for each finding and returns the figures per group. A DEF
# carries no dont_touch, so the caller clears dont_touch_stored for one and the check says so instead of judging.
proc check_spares {plan reach_um {dont_touch_stored 1}} {
  global spare_mix spare_tie_low spare_tie_high spare_spread
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set ::spare_keepouts [spare_keepouts]
  set ::spare_dont_touch_stored $dont_touch_stored
  if {![info exists ::spare_used]} {
    set ::spare_used {}
  }
  set clusters [spare_clusters]
  set planned {}
  set total 0
  set centres [dict create]

  foreach {name pattern count} $plan {
    for {set k 0} {$k < $count} {incr k} {
      set cluster ${name}_$k
      lappend planned $cluster
      if {![dict exists $clusters $cluster]} {
        fail "cluster $cluster has no spare cells"
        continue
      }
      set members [dict get $clusters $cluster]
      set spares [dict get $members spare]
      set ties [dict get $members tie]
      incr total [llength $spares]

      # Mix, the flops by family since the resizer may size them
      set found [dict create]
      foreach spare $spares {
        set master [[$spare getMaster] getName]
        if {[spare_is_flop $spare]} {
          if {![regexp {^SDFHx\d_ASAP7_75t_[LR]$} $master]} {
            fail "spare [$spare getName] is a $master, not an SDFH of the R or L flavour"
          }
          set master $::spare_flop_master
        }
        dict incr found $master
      }
      dict for {master want} $spare_mix {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$have != $want} {
          fail "cluster $cluster has $have $master, planned $want"
        }
      }
      dict for {master have} $found {
        if {![dict exists $spare_mix $master]} {
          fail "cluster $cluster has $have $master, which the mix does not plan"
        }
      }
      set tie_masters [lsort [lmap tie $ties {[$tie getMaster] getName}]]
      if {$tie_masters ne [lsort [list $spare_tie_low $spare_tie_high]]} {
        fail "cluster $cluster has tie cells [join $tie_masters {, }], planned one $spare_tie_low and one $spare_tie_high"
      }

      # Placement
      set points {}
      set placed {}
      foreach inst [concat $spares $ties] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
          fail "spare [$inst getName] is [$inst getPlacementStatus]"
          continue
        }
        lappend points [spare_centre $inst]
        lappend placed $inst
      }
      if {[llength $points]} {
        set centre [spare_mean $points]
        dict set centres $cluster $centre
        puts [format "spares: cluster %s of %d spares and %d ties, centre (%.1f, %.1f) um" $cluster \
          [llength $spares] [llength $ties] [expr {[lindex $centre 0] / $unit}] [expr {[lindex $centre 1] / $unit}]]
        foreach point $points inst $placed {
          set distance [expr {[spare_distance $point $centre] / $unit}]
          if {$distance > $spare_spread} {
            fail [format "spare %s lies %.1f um from its cluster's centre, over %.1f um" [$inst getName] $distance \
              $spare_spread]
          }
        }
      }

      # Supplies
      foreach inst [concat $spares $ties] {
        spare_check_supplies $inst
      }

      # Connections
      foreach inst $spares {
        spare_check_pins $inst $cluster
      }
      foreach tie $ties {
        set net [[spare_output_iterm $tie] getNet]
        if {$net eq "NULL"} {
          fail "tie cell [$tie getName] drives no net"
        }
        if {!$dont_touch_stored} continue
        if {![$tie isDoNotTouch]} {
          fail "tie cell [$tie getName] is not dont_touch"
        }
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          fail "tie net [$net getName] is not dont_touch"
        }
      }
    }
  }

  dict for {cluster members} $clusters {
    if {$cluster ni $planned} {
      fail "cluster $cluster is not in the plan"
    }
  }

  # Reach, each register of a group to the nearest cluster and each cluster to the nearest register of its group
  set figures {}
  set worst 0.0
  set points [dict values $centres]
  foreach {name pattern count} $plan {
    set registers {}
    foreach inst [spare_query_cells $pattern] {
      if {[spare_is_flop $inst]} {
        lappend registers $inst
      }
    }
    if {![llength $registers]} {
      fail "no register matches $pattern for $name"
      continue
    }
    set register_points [lmap register $registers {spare_centre $register}]
    set farthest 0.0
    set far_name ""
    if {[llength $points]} {
      foreach register $registers point $register_points {
        set distance [expr {[lindex [spare_closest $point $points] 0] / $unit}]
        if {$distance > $farthest} {
          set farthest $distance
          set far_name [$register getName]
        }
      }
    }
    set loosest 0.0
    for {set k 0} {$k < $count} {incr k} {
      set cluster ${name}_$k
      if {![dict exists $centres $cluster]} continue
      lassign [spare_closest [dict get $centres $cluster] $register_points] distance index
      set distance [expr {$distance / $unit}]
      set loosest [expr {max($loosest, $distance)}]
      if {$distance > $reach_um} {
        fail [format "cluster %s lies %.1f um from the nearest register of %s (%s), over %.1f um" $cluster $distance \
          $name [[lindex $registers $index] getName] $reach_um]
      }
    }
    lappend figures $name [llength $registers] $farthest
    puts [format "spares: %s, %d registers, farthest %.1f um from a cluster (%s), every cluster within %.1f um of a register" \
      $name [llength $registers] $farthest $far_name $loosest]
    if {$farthest > $reach_um} {
      fail [format "register %s of %s lies %.1f um from the nearest cluster, over %.1f um" $far_name $name $farthest \
        $reach_um]
    }
    set worst [expr {max($worst, $farthest)}]
  }

  spare_report_clock
  if {[llength $::spare_used]} {
    puts "spares: [llength $::spare_used] spares used by the ECO, their ties, outputs and dont_touch not held"
  }
  if {!$dont_touch_stored} {
    puts "spares: dont_touch NOT CHECKED, because a DEF does not store it"
  }
  puts [format "spares: %d spare cells in %d clusters, farthest register %.1f um from a cluster (limit %.1f um, Manhattan, round %d hard blockages)" \
    $total [dict size $clusters] $worst $reach_um [llength $::spare_keepouts]]
  return $figures
}

# Clock driver of each spare flop: the port before the tree is built, a leaf buffer after
proc spare_report_clock {} {
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set drivers [dict create]
  set farthest 0.0
  set flops 0
  dict for {cluster members} [spare_clusters] {
    foreach inst [dict get $members spare] {
      if {![spare_is_flop $inst]} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} continue
      incr flops
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        dict incr drivers port
        continue
      }
      dict incr drivers [expr {[regexp {^(BUF|CKBUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]] ? "buffer" : "other"}]
      set distance [spare_distance [spare_centre [$driver getInst]] [spare_centre $inst]]
      set farthest [expr {max($farthest, $distance / $unit)}]
    }
  }
  puts [format "spares: %d spare flops, clocked from %s, farthest %.1f um from its clock driver" $flops \
    [join [lmap {kind count} $drivers {string cat "$count by $kind"}] {, }] $farthest]
}

# Supply pins on VDD and VSS
proc spare_check_supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { set want VDD }
      GROUND { set want VSS }
      default { continue }
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]: supply pin $pin is open"
    } elseif {[$net getName] ne $want} {
      fail "[$inst getName]: supply pin $pin is on [$net getName], not $want"
    }
  }
}

# Port at the root of a clock net, searched upward through buffers and inverters, or an empty string
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Driver of a net, by instance and pin or port, for the messages
proc spare_driver_name {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  if {[$net getBTermCount] > 0} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  return "nothing"
}

# Whether a scan source (iterm, bterm or NULL) is a flop's QN, a scan_in port or a partition's scan_out pin
proc spare_scan_source {source} {
  if {$source eq "NULL"} {
    return 0
  }
  if {[catch {$source getInst} driver]} {
    return [string match scan_in* [$source getName]]
  }
  set pin [[$source getMTerm] getName]
  if {[[$driver getMaster] isBlock]} {
    return [string match scan_out* $pin]
  }
  return [expr {[spare_is_flop $driver] && $pin eq "QN"}]
}

# Inputs on the cluster's own tie of the planned level, outputs open, flops on the clock tree, scan enable and a
# chain. A spare that the ECO used (spare_used) keeps only its clock and scan rules.
proc spare_check_pins {inst cluster} {
  global spare_tie_low spare_tie_high spare_high_masters
  set name [$inst getName]
  set flop [spare_is_flop $inst]
  set used [expr {$name in $::spare_used}]
  if {$::spare_dont_touch_stored && !$used} {
    if {!$flop && ![$inst isDoNotTouch]} {
      fail "spare $name is not dont_touch"
    }
    if {$flop && [$inst isDoNotTouch]} {
      fail "spare flop $name is dont_touch, which stops the clock tree builder"
    }
  }
  set level [expr {[[$inst getMaster] getName] in $spare_high_masters ? "high" : "low"}]
  set tie spare_${cluster}_tie_$level

  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$flop && $pin eq "QN"} {
        if {![spare_reaches_scan $net]} {
          fail "spare flop $name: QN does not reach the next scan flop or scan_out"
        }
      } elseif {!$used && $net ne "NULL" && [llength [$net getITerms]] + [$net getBTermCount] > 1} {
        fail "spare $name: output $pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "spare $name: input $pin is open"
      continue
    }

    switch $pin {
      CLK {
        if {[spare_clock_root $net] ne "clk"} {
          fail "spare flop $name: CLK is on [$net getName] from [spare_driver_name $net], not on the clock tree of clk"
        }
      }
      SE {
        set source [spare_source $net]
        if {$source eq "NULL" || [$source getName] ne "scan_en"} {
          fail "spare flop $name: SE is not driven from scan_en"
        }
      }
      SI {
        if {![spare_scan_source [spare_source $net]]} {
          fail "spare flop $name: SI is on [$net getName] from [spare_driver_name $net], not on a flop's QN or a scan_in port"
        }
      }
      default {
        if {$used} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [list $spare_tie_low $spare_tie_high]} {
          fail "spare $name: input $pin is not tied"
        } elseif {[[$driver getInst] getName] ne $tie} {
          fail "spare $name: input $pin is tied by [[$driver getInst] getName], planned $tie"
        }
      }
    }
  }
}
