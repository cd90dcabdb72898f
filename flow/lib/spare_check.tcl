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

# Holds the database's spares to the plan; calls fail for each finding and returns the figures per group
proc check_spares {plan reach_um} {
  global spare_mix spare_tie_low spare_tie_high spare_spread
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set clusters [spare_clusters]
  set planned {}
  set total 0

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

      # mix, the flops by family since the resizer may size them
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

      # placement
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
      if {![llength $points]} continue
      set centre [spare_mean $points]
      dict set ::spare_centres $cluster $centre
      puts [format "spares: cluster %s of %d spares and %d ties, centre (%.1f, %.1f) um" $cluster [llength $spares] \
        [llength $ties] [expr {[lindex $centre 0] / $unit}] [expr {[lindex $centre 1] / $unit}]]
      foreach point $points inst $placed {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) / $unit}]
        if {$distance > $spare_spread} {
          fail [format "spare %s lies %.1f um from its cluster's centre, over %.1f um" [$inst getName] $distance $spare_spread]
        }
      }

      # connections
      foreach inst $spares {
        spare_check_pins $inst
      }
      foreach tie $ties {
        if {![$tie isDoNotTouch]} {
          fail "tie cell [$tie getName] is not dont_touch"
        }
      }
    }
  }

  dict for {cluster members} $clusters {
    if {$cluster ni $planned} {
      fail "cluster $cluster is not in the plan"
    }
  }

  # Reach: each register of the groups' queries to its nearest cluster
  set centres [expr {[info exists ::spare_centres] ? [dict values $::spare_centres] : {}}]
  set figures {}
  set worst 0.0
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
    set farthest 0.0
    set far_name ""
    foreach register $registers {
      if {![llength $centres]} break
      set point [spare_centre $register]
      set nearest [lindex $centres [spare_nearest $point $centres]]
      set distance [expr {hypot([lindex $point 0] - [lindex $nearest 0], [lindex $point 1] - [lindex $nearest 1]) / $unit}]
      if {$distance > $farthest} {
        set farthest $distance
        set far_name [$register getName]
      }
    }
    lappend figures $name [llength $registers] $farthest
    puts [format "spares: %s, %d registers, farthest %.1f um from a cluster (%s)" $name [llength $registers] $farthest $far_name]
    if {$farthest > $reach_um} {
      fail [format "register %s of %s lies %.1f um from the nearest cluster, over %.1f um" $far_name $name $farthest $reach_um]
    }
    set worst [expr {max($worst, $farthest)}]
  }
  spare_report_clock
  puts [format "spares: %d spare cells in %d clusters, farthest register %.1f um from a cluster (limit %.1f um)" \
    $total [dict size $clusters] $worst $reach_um]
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
      lassign [spare_centre [$driver getInst]] x0 y0
      lassign [spare_centre $inst] x1 y1
      set farthest [expr {max($farthest, hypot($x1 - $x0, $y1 - $y0) / $unit)}]
    }
  }
  puts [format "spares: %d spare flops, clocked from %s, farthest %.1f um from its clock driver" $flops \
    [join [lmap {kind count} $drivers {string cat "$count by $kind"}] {, }] $farthest]
}

# Inputs tied, outputs open, flops on the clock, scan enable and a chain
proc spare_check_pins {inst} {
  global spare_tie_low spare_tie_high
  set name [$inst getName]
  set flop [spare_is_flop $inst]
  if {!$flop && ![$inst isDoNotTouch]} {
    fail "spare $name is not dont_touch"
  }
  if {$flop && [$inst isDoNotTouch]} {
    fail "spare flop $name is dont_touch, which stops the clock tree builder"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$flop && $pin eq "QN"} {
        if {![spare_reaches_scan $net]} {
          fail "spare flop $name: QN does not reach the next scan flop or scan_out"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [$net getBTermCount] > 1} {
        fail "spare $name: output $pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "spare $name: input $pin is open"
      continue
    }
    set source [spare_source $net]
    switch $pin {
      CLK {
        if {[$net getFirstOutput] eq "NULL" && [$net getBTermCount] == 0} {
          fail "spare flop $name: CLK has no clock"
        }
      }
      SE {
        if {$source eq "NULL" || [$source getName] ne "scan_en"} {
          fail "spare flop $name: SE is not driven from scan_en"
        }
      }
      SI {
        if {$source eq "NULL"} {
          fail "spare flop $name: SI is not on a chain"
        }
      }
      default {
        if {$source eq "NULL" || [catch {$source getInst} driver] ||
            [[$driver getMaster] getName] ni [list $spare_tie_low $spare_tie_high]} {
          fail "spare $name: input $pin is not tied"
        }
      }
    }
  }
}
