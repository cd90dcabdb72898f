# Scan insertion by odb: flop swap after floorplan, stitching by location after global placement

# Scan twin of a plain flop master, or "" when it has none
proc scan_master_of {name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Swap every DFFHQN for the SDFH of the same drive and name, with SE on the enable net and SI open
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_name [scan_master_of [[$inst getMaster] getName]]
    if {$scan_name eq ""} continue

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Scan flops as {along depth inst}: position along the pin edge and distance from it, in dbu
proc scan_flop_places {pin_edge} {
  set core [[ord::get_db_block] getCoreArea]
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $pin_edge {
      bottom { lappend places [list $x [expr {$y - [$core yMin]}] $inst] }
      top { lappend places [list $x [expr {[$core yMax] - $y}] $inst] }
      left { lappend places [list $y [expr {$x - [$core xMin]}] $inst] }
      right { lappend places [list $y [expr {[$core xMax] - $x}] $inst] }
    }
  }
  return $places
}

# Order the flops of a strip away from the pin edge in one half and back in the other, so that the chain starts
# and ends at the pins. Within a band of band_depth (dbu) the order snakes, which keeps each SI wire short.
proc scan_order_strip {places band_depth} {
  set positions [lsort -integer [lmap place $places {lindex $place 0}]]
  set middle [lindex $positions [expr {[llength $positions] / 2}]]
  set outward {}
  set inward {}
  foreach place $places {
    if {[lindex $place 0] < $middle} {
      lappend outward $place
    } else {
      lappend inward $place
    }
  }

  set order {}
  foreach {half direction} [list $outward out $inward in] {
    set bands [dict create]
    foreach place $half {
      dict lappend bands [expr {[lindex $place 1] / $band_depth}] $place
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "in"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -integer -index 0 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      set flip [expr {!$flip}]
      lappend order {*}$band
    }
  }
  return $order
}

# Stitch count chains over strips of equal flop count along the pin edge: scan_in[k] to the first SI, each QN to
# the next SI, and the last QN through a buffer to scan_out[k]. The outputs were tied low until now.
proc scan_stitch_chains {count in_port out_port pin_edge {band_um 10}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set places [lsort -integer -index 0 [scan_flop_places $pin_edge]]
  set total [llength $places]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [scan_order_strip [lrange $places $first $last] [expr {$band_um * $unit}]]

    set source [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach place $order {
      set flop [lindex $place 2]
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
    }

    set port [$block findBTerm "$out_port\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    if {$tie ne "NULL" && [$tie getName] eq [$port getName]} {
      $tie rename "scan_tie_$chain"
    }
    set out_net [odb::dbNet_create $block [$port getName]]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $order end 2] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    remove_idle_tie $tie
    puts "scan: chain $chain of [llength $order] flops"
  }
}

# Drop a tie cell whose net no longer has a load
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} return
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $tie ne ""} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
