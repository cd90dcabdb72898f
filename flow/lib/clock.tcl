# Clock tree procs: macro clock pins around the tree builder

# Take the clock pins of every instance of a macro off their nets, so that the tree builder does not give the
# macros a tree of their own. Returns {instance net} pairs for attach_macro_clocks.
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [macros_of_master $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Net at the root of a buffered clock net
proc clock_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock buffers that drive register clock pins directly, as {x y inst}
proc clock_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      set box [$inst getBBox]
      lappend leaves [list [$box xMin] [$box yMin] $inst]
    }
  }
  return $leaves
}

# Hang each detached macro clock pin on the register tree: a new buffer, the same cell as the nearest leaf buffer
# of the same clock, driven from that leaf's input, so that the macro sits at the depth of the registers.
# With levels_up, the buffer is driven that many buffers nearer the root, which clocks the macro earlier. With
# levels_up root, all macro buffers of a clock share one buffer at its clock port, so that their long wires do
# not load the port net, which feeds every other branch of the tree.
proc attach_macro_clocks {detached {levels_up 0}} {
  set shared [expr {$levels_up eq "root"}]
  if {$shared} {
    set levels_up 1000
  }
  set roots [dict create]
  set block [ord::get_db_block]
  set leaves [clock_leaf_buffers]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_inst
      set upstream [[$leaf_inst findITerm A] getNet]
      if {[[clock_root_net $upstream] getName] ne $net_name} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_macro_clocks: no leaf buffer of $net_name for $inst_name"
    }

    regsub -all {[^A-Za-z0-9_]+} "${inst_name}_$pin" _ name
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set source [[$best findITerm A] getNet]
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$shared} {
      if {![dict exists $roots [$source getName]]} {
        regsub -all {[^A-Za-z0-9_]+} [$source getName] _ root_name
        set root_buffer [odb::dbInst_create $block [$best getMaster] ${root_name}_macro_root]
        set root_net [odb::dbNet_create $block ${root_name}_macro_root_net]
        $root_net setSigType CLOCK
        [$root_buffer findITerm A] connect $source
        [$root_buffer findITerm Y] connect $root_net
        set anchor [$best getBBox]
        foreach port [$source getBTerms] {
          set anchor [$port getBBox]
        }
        $root_buffer setLocation [$anchor xMin] [$anchor yMin]
        $root_buffer setPlacementStatus PLACED
        dict set roots [$source getName] $root_net
      }
      set source [dict get $roots [$source getName]]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: $inst_name/$pin hangs on [$buffer getName], beside leaf [$best getName]"
  }
}

# Register clock pins below a clock net, through the tree's buffers, as iterms. Clock gates and macros are not
# followed.
proc clock_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[string match BUF* [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Mean late arrival (ps) over a list of clock pins
proc mean_pin_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# Delay each clock gate until its registers' mean arrival meets that of the ungated registers, which include every
# pin register. The tree builder hangs the gates on its macro tree and balances that against the register tree
# only roughly (on the first bank tree, gated registers ran 15 to 50 ps early). Each round puts one buffer of the
# tree's own kind ahead of every gate still early by more than the tolerance (about half a buffer), so the delay
# tracks the tree across corners. A late gate is left alone.
proc balance_clock_gates {root_net buffer_master {tolerance 7.0} {rounds 8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [$block findNet $root_net]
  if {$root eq "NULL"} {
    error "balance_clock_gates: no net $root_net"
  }
  set ungated [clock_register_pins $root]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set added [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_pin_arrival $ungated]
    set early 0
    foreach gate $gates {
      set deficit [expr {$target - [mean_pin_arrival [clock_register_pins [[$gate findITerm GCLK] getNet]]]}]
      if {$deficit <= $tolerance} continue
      incr early

      regsub -all {[^A-Za-z0-9_]+} [$gate getName] _ name
      dict incr added [$gate getName]
      set count [dict get $added [$gate getName]]
      set buffer [odb::dbInst_create $block $master ${name}_delay_$count]
      set net [odb::dbNet_create $block ${name}_delay_${count}_net]
      $net setSigType CLOCK
      set clock_pin [$gate findITerm CLK]
      set source [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      set box [$gate getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    if {!$early} break
  }

  estimate_parasitics -placement
  set target [mean_pin_arrival $ungated]
  puts [format "clock: ungated registers at %.1f ps" $target]
  foreach gate $gates {
    set buffers [expr {[dict exists $added [$gate getName]] ? [dict get $added [$gate getName]] : 0}]
    set mean [mean_pin_arrival [clock_register_pins [[$gate findITerm GCLK] getNet]]]
    puts [format "clock: %s with %d delay buffers, registers at %.1f ps" [$gate getName] $buffers $mean]
  }
}

# Move register clock pins that lie farther than max_distance (um) from their leaf buffer onto a buffer of their own:
# the leaf's cell, driven from the leaf's input and placed at their centre, so that they stay at the leaf's depth. The
# tree builder hangs a few stray registers on a distant leaf; on the first routed bank one of them lay 52 um from its
# buffer and had 69 ps of clock slew at TT, against 60.
proc split_far_clock_sinks {max_distance} {
  set block [ord::get_db_block]
  set limit [expr {$max_distance * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach leaf [clock_leaf_buffers] {
    lassign $leaf leaf_x leaf_y leaf_inst
    set far {}
    foreach iterm [[[$leaf_inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set box [$iterm getBBox]
      if {abs([$box xMin] - $leaf_x) + abs([$box yMin] - $leaf_y) > $limit} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue

    set name [$leaf_inst getName]_far
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $far {
      set box [$iterm getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr moved [llength $far]
    puts "clock: [llength $far] registers of [$leaf_inst getName] moved to $name"
  }
  puts "clock: $moved registers lay over $max_distance um from their leaf buffer"
}
