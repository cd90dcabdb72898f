# Spare cell clusters: placed by query after global placement, held to the level's plan by the checks

# Cells of one cluster, as master and count
set spare_mix {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# The AND-OR cells take their inputs from the high tie and the rest from the low one, so that both constants stand
# in every cluster and neither tie drives more than 24 pins
set spare_high_masters {AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
# Free sites each side of a spare, kept by every stage that legalises, for pin access of the later wiring
set spare_padding 2
# Rows a cluster spans before legalisation
set spare_rows 4
# Largest distance (um) of any spare from its cluster's centre
set spare_spread 12.0

# Matching cells of a query, by instance name with its escapes removed: the level's own standard cells only
proc spare_query_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name] || [[$inst getMaster] isBlock]} continue
    if {[regexp -- $pattern $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc spare_is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cluster sites (dbu) for count clusters, chosen to bring every register of the group close to a cluster, since
# an ECO rewires the logic at a register. Seeds are taken farthest point first, and each site then moves to the
# centre of the registers nearest it, which never lengthens the longest Manhattan distance. Means over all cells
# left a few registers by the SRAM read data 76 um from every cluster in the bank. A group with fewer registers
# than clusters is sited over all its cells.
proc spare_sites {cells count} {
  set registers [lmap inst $cells {expr {[spare_is_flop $inst] ? $inst : [continue]}}]
  if {[llength $registers] < $count} {
    set registers $cells
  }
  set points [lmap inst $registers {spare_centre $inst}]

  # Farthest point seeds, starting from the point nearest the mean
  set mean [spare_mean $points]
  set sites [list [lindex $points [lindex [spare_nearest $mean $points] 0]]]
  while {[llength $sites] < $count} {
    set far_point ""
    set far_distance -1
    foreach point $points {
      set distance [lindex [spare_nearest $point $sites] 1]
      if {$distance > $far_distance} {
        set far_point $point
        set far_distance $distance
      }
    }
    lappend sites $far_point
  }

  for {set round 0} {$round < 20} {incr round} {
    set groups [dict create]
    foreach point $points {
      dict lappend groups [lindex [spare_nearest $point $sites] 0] $point
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      if {[dict exists $groups $k]} {
        lappend moved [spare_middle [dict get $groups $k]]
      } else {
        lappend moved [lindex $sites $k]
      }
    }
    if {$moved eq $sites} break
    set sites $moved
  }
  return $sites
}

# Point of least Manhattan distance to the farthest of the points: the middle of their bounding box in the
# coordinates turned by 45 degrees (x + y, x - y)
proc spare_middle {points} {
  set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

proc spare_mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Index of the site nearest a point and its Manhattan distance
proc spare_nearest {point sites} {
  set best {}
  for {set k 0} {$k < [llength $sites]} {incr k} {
    set distance [expr {abs([lindex $point 0] - [lindex $sites $k 0]) + abs([lindex $point 1] - [lindex $sites $k 1])}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $k $distance]
    }
  }
  return $best
}

# Macros with their halos, hard placement blockages and the clusters placed so far, as boxes {x0 y0 x1 y1}, and
# rows as {x0 y0 x1 y1}
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
    set area [$blockage getBBox]
    lappend obstacles [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    set halo [$inst getHalo]
    set margin {0 0 0 0}
    if {$halo ne "NULL"} {
      set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend obstacles [list [expr {[$area xMin] - [lindex $margin 0]}] [expr {[$area yMin] - [lindex $margin 1]}] \
      [expr {[$area xMax] + [lindex $margin 2]}] [expr {[$area yMax] + [lindex $margin 3]}]]
  }
  if {[info exists ::spare_taken]} {
    lappend obstacles {*}$::spare_taken
  }
  set rows [lmap row [$block getRows] {
    set area [$row getBBox]
    list [$area xMin] [$area yMin] [$area xMax] [$area yMax]
  }]
  return [list $obstacles $rows]
}

# Whether a box {x0 y0 x1 y1} lies on rows and clear of every obstacle
proc spare_box_free {box obstacles rows} {
  lassign $box x0 y0 x1 y1
  foreach area $obstacles {
    lassign $area ax0 ay0 ax1 ay1
    if {$ax0 < $x1 && $ax1 > $x0 && $ay0 < $y1 && $ay1 > $y0} {
      return 0
    }
  }
  set covered 0
  foreach area $rows {
    lassign $area ax0 ay0 ax1 ay1
    if {$ax0 <= $x0 && $ax1 >= $x1 && $ay0 < $y1 && $ay1 > $y0} {
      incr covered [expr {min($ay1, $y1) - max($ay0, $y0)}]
    }
  }
  return [expr {$covered >= $y1 - $y0}]
}

# West edge (dbu) of a box moved sideways into the rows under it where they are narrower than the search step,
# as in the bank's strip between its SRAMs
proc spare_slide_into_rows {x0 y0 width height rows} {
  set low ""
  set high ""
  foreach area $rows {
    lassign $area ax0 ay0 ax1 ay1
    if {$ay0 >= $y0 + $height || $ay1 <= $y0 || $ax1 <= $x0 || $ax0 >= $x0 + $width} continue
    set low [expr {$low eq "" ? $ax0 : max($low, $ax0)}]
    set high [expr {$high eq "" ? $ax1 : min($high, $ax1)}]
  }
  if {$low eq "" || $high - $low < $width} {
    return $x0
  }
  return [expr {min(max($x0, $low), $high - $width)}]
}

# Lower left corner (dbu) of the free box of the given size nearest a point, found on rings of growing radius
proc spare_clear_spot {x y width height {step_um 1.0} {reach_um 200.0}} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($step_um * $unit)}]
  lassign [spare_obstacles] obstacles rows
  for {set ring 0} {$ring * $step_um <= $reach_um} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set x0 [expr {$x + $i * $step - $width / 2}]
        set y0 [expr {$y + $j * $step - $height / 2}]
        set x0 [spare_slide_into_rows $x0 $y0 $width $height $rows]
        if {![spare_box_free [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] $obstacles $rows]} continue
        set distance [expr {hypot($x0 + $width / 2 - $x, $y0 + $height / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x0 $y0]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "spares: no free spot within $reach_um um of ([expr {$x / $unit}], [expr {$y / $unit}])"
}

# One cluster at a site: its tie cells and spares in spare_rows rows from the free spot nearest the site.
# Returns the cells.
proc place_spare_cluster {name site clock_net enable_net} {
  global spare_mix spare_tie_low spare_tie_high spare_high_masters spare_padding spare_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # global_connect skips dont_touch cells, so the supplies are joined here, before dont_touch is set
  set power [$block findNet VDD]
  set ground [$block findNet VSS]

  set low [odb::dbNet_create $block spare_${name}_low]
  set high [odb::dbNet_create $block spare_${name}_high]
  set cells {}
  foreach {master_name net level} [list $spare_tie_low $low low $spare_tie_high $high high] {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_tie_$level]
    [spare_output_iterm $tie] connect $net
    lappend cells $tie
  }

  set index 0
  dict for {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    set tie [expr {$master_name in $spare_high_masters ? $high : $low}]
    for {set k 0} {$k < $count} {incr k} {
      set spare [odb::dbInst_create $block $master spare_${name}_$index]
      incr index
      foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        # The stitcher carries the chain on from a flop's QN net, so a spare flop gets one
        if {[$iterm isOutputSignal]} {
          if {[spare_is_flop $spare]} {
            $iterm connect [odb::dbNet_create $block [$spare getName]_[[$iterm getMTerm] getName]]
          }
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI {}
          default { $iterm connect $tie }
        }
      }
      lappend cells $spare
    }
  }

  # Rows of equal width round the free spot
  set total 0
  foreach cell $cells {
    incr total [expr {[[$cell getMaster] getWidth] + 2 * $spare_padding * $site_width}]
  }
  set row_width [expr {($total / $spare_rows / $site_width + 4) * $site_width}]
  set height [expr {$spare_rows * $row_height}]
  lassign [spare_clear_spot {*}$site $row_width $height] x0 y0
  lappend ::spare_taken [list $x0 $y0 [expr {$x0 + $row_width}] [expr {$y0 + $height}]]
  set row_y [spare_row_at $y0]
  set x $x0
  foreach cell $cells {
    set width [expr {[[$cell getMaster] getWidth] + 2 * $spare_padding * $site_width}]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      set row_y [expr {$row_y + $row_height}]
    }
    set row [spare_row_containing $row_y]
    set row_y [lindex [$row getOrigin] 1]
    set origin [lindex [$row getOrigin] 0]
    $cell setOrient [$row getOrient]
    $cell setLocation [expr {$origin + ($x + $spare_padding * $site_width - $origin) / $site_width * $site_width}] $row_y
    $cell setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect $power }
        GROUND { $iterm connect $ground }
      }
    }
    $cell setDoNotTouch [expr {![spare_is_flop $cell]}]
    set x [expr {$x + $width}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $cells
}

proc spare_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

# Lowest row at or above y (dbu)
proc spare_row_at {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_y >= $y && ($best eq "" || $row_y < $best)} {
      set best $row_y
    }
  }
  return $best
}

# The row nearest y (dbu)
proc spare_row_containing {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

# Every cluster of the plan ({group pattern clusters} triples), named after the group with a number
proc place_spares {plan} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set placed {}
  foreach {name pattern count} $plan {
    set cells [spare_query_cells $pattern]
    if {![llength $cells]} {
      error "spares: no cell matches $pattern for $name"
    }
    set k 0
    foreach site [spare_sites $cells $count] {
      set cluster [place_spare_cluster ${name}_$k $site $clock_net $enable_net]
      lappend placed {*}$cluster
      set box [[lindex $cluster 0] getBBox]
      puts [format "spares: cluster %s_%d of %d cells at (%.1f, %.1f) um for %d cells of %s" $name $k [llength $cluster] \
        [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [llength $cells] $name]
      incr k
    }
  }

  pad_spares
  puts "spares: [llength $placed] cells in [expr {[llength $plan] / 3}] groups"
}

# The database does not keep placement padding, so every stage that legalises sets it again on the spares
proc pad_spares {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left $::spare_padding -right $::spare_padding
  }
}
