# Top clock tree procs: partition clock pins timed to their own registers

# Latest register clock arrival behind a partition's clock pin in its timing model at one corner (ps)
proc partition_latency {name corner} {
  global partition_root
  set path $partition_root/$name/abstract/${name}_$corner.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set arc [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
  if {$arc < 0 || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> latency]} {
    error "clock: no max_clock_tree_path on pin clk in $path"
  }
  return $latency
}

# Clock arrival (ps) at one instance pin at a corner, midway between early and late, as sign-off takes the
# registers' mean arrival
proc pin_clock_arrival {inst_name pin_name {corner ss}} {
  set vertex [lindex [[sta::find_pin $inst_name/$pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Put one buffer of the given master in front of an instance pin, beside the pin
proc delay_clock_pin {inst_name pin_name master_name tag} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  regsub -all {[^A-Za-z0-9_]+} "${inst_name}_${pin_name}_$tag" _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Whether a clock net reaches a partition's clock pin through buffers
proc reaches_partition {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fst_sensor"} {
        return 1
      }
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return 0
}

# Put one buffer between the clock port's net and every load on it that does not lead to a partition, which
# delays the whole register tree, clock gates included
proc delay_register_tree {port_net master_name tag} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_register_$tag]
  set net [odb::dbNet_create $block clock_register_${tag}_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_partition [$output getNet]]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$port_net getBTerms] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Drive the detached partition clock pins ({inst pin net} from detach_macro_clocks) from a branch of their own at
# the clock port, so that each partition's registers meet the top's registers. The partition's register arrival
# is its pin arrival plus the latency of its own timing model. While a partition arrives late, the register tree
# gets one more buffer at its root. Then each early partition pin gets one more buffer in front of it while it is
# early by more than half the delay that its last buffer added, so that it ends within half a buffer at SS.
proc time_partition_clocks {detached branch_master delay_master {rounds 40}} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set port_box [$port getBBox]

  set latencies [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name
    dict set latencies $inst_name [partition_latency [[[$block findInst $inst_name] getMaster] getName] ss]
  }
  build_partition_branch $detached $branch_master

  # The register tree waits for the latest partition
  set root_delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    set offsets [partition_offsets $latencies]
    puts "clock: partition offsets [join [lmap {name value} $offsets {format {%s %+.1f} $name $value}] {, }] ps"
    if {[tcl::mathfunc::max {*}[dict values $offsets]] <= 0.0} break
    delay_register_tree $port_net $delay_master delay_$root_delays
    incr root_delays
  }

  # Early partitions get delay in front of their pins
  set steps [dict create]
  dict for {inst_name latency} $latencies {
    dict set steps $inst_name 20.0
  }
  set pin_delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    dict for {inst_name offset} $offsets {
      if {-$offset <= [dict get $steps $inst_name] / 2} continue
      delay_clock_pin $inst_name clk $delay_master delay_$round
      incr added
    }
    if {!$added} break
    incr pin_delays $added
    set previous $offsets
    set offsets [partition_offsets $latencies]
    puts "clock: partition offsets [join [lmap {name value} $offsets {format {%s %+.1f} $name $value}] {, }] ps"
    dict for {inst_name offset} $offsets {
      set change [expr {$offset - [dict get $previous $inst_name]}]
      if {$change > 1.0} {
        dict set steps $inst_name $change
      }
    }
  }

  set target [mean_clock_arrival clk ss]
  puts [format "clock: top registers at %.1f ps at SS, %d root delay buffers, %d partition pin buffers" $target \
    $root_delays $pin_delays]
  dict for {inst_name latency} $latencies {
    set arrival [pin_clock_arrival $inst_name clk]
    puts [format "clock: %s pin at %.1f ps, model latency %.1f ps, registers at %.1f ps (%+.1f ps)" $inst_name \
      $arrival $latency [expr {$arrival + $latency}] [expr {$arrival + $latency - $target}]]
  }
}

# A buffered trunk from the clock port along the spine, with a buffer at each group of partition clock pins that
# share a column (a north and a south bank), with trunk wires up to max_segment (um). The east banks' pins must
# see the clock about 190 ps after the port at SS, their model latency before the top's registers. The tree
# builder's own repair of long clock wires left them at 370 ps, and 80 um segments at 290 ps.
proc build_partition_branch {detached master_name {max_segment 130.0}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[$block findBTerm clk] getBBox]

  set groups [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    dict lappend groups [expr {round([$box xMin] / double($unit))}] $iterm
  }

  # Trunk buffers along the port's row, every max_segment up to the farthest group
  set trunk_y [$port_box yMin]
  set trunk_x [list [$port_box xMin]]
  set reach [tcl::mathfunc::max {*}[dict keys $groups]]
  for {set x [expr {[$port_box xMin] / double($unit) + $max_segment}]} {$x < $reach - $max_segment / 2} \
    {set x [expr {$x + $max_segment}]} {
    lappend trunk_x [expr {round($x * $unit)}]
  }
  set trunk_nets {}
  set source $port_net
  foreach x $trunk_x {
    set index [llength $trunk_nets]
    set buffer [odb::dbInst_create $block $master clock_partition_trunk_$index]
    set net [odb::dbNet_create $block clock_partition_trunk_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $trunk_y
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $net
    set source $net
  }

  # Each group hangs on the last trunk buffer west of it
  dict for {column iterms} $groups {
    set index 0
    for {set k 0} {$k < [llength $trunk_x]} {incr k} {
      if {[lindex $trunk_x $k] <= $column * $unit} {
        set index $k
      }
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set buffer [odb::dbInst_create $block $master clock_partition_column_$column]
    set net [odb::dbNet_create $block clock_partition_column_${column}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $trunk_nets $index]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock: partition branch of [llength $trunk_x] trunk buffers and [dict size $groups] column buffers"
}

# Register arrival of each partition less the top's mean register arrival at SS (ps), on placement parasitics
proc partition_offsets {latencies} {
  estimate_parasitics -placement
  set target [mean_clock_arrival clk ss]
  set offsets [dict create]
  dict for {inst_name latency} $latencies {
    dict set offsets $inst_name [expr {[pin_clock_arrival $inst_name clk] + $latency - $target}]
  }
  return $offsets
}

# A small tree of the tree's own cells for flops at an edge of the die: a root buffer, reached from the clock
# port by trunk buffers along the port's row at most trunk_um apart, a branch buffer for the flops in the spine
# (spine, south and north edge in um), one for those north of it and one for those south of it, and a leaf
# buffer for every group of flops. A group holds at most group_size flops of one column_um column within span_um
# of its first. Returns the root buffer.
# With only north and south branches, and groups that ran on from one column into the next, the export link's
# registers in the spine hung on branches 75 um away and a leaf drove flops 100 um apart, 70 ps after the port
# registers' mean and with 84 ps of clock slew at SS.
proc build_edge_tree {flops name root_x_um spine root_master leaf_master {trunk_um 130.0} {group_size 16}
    {column_um 10.0} {span_um 20.0}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set source [$port getNet]
  set x [$port_box xMin]
  set root_x [expr {round($root_x_um * $unit)}]
  set trunk 0
  while {$root_x - $x > round($trunk_um * $unit)} {
    set x [expr {$x + round($trunk_um * $unit)}]
    set source [[[clock_buffer $root_master ${name}_trunk_$trunk $source $x [$port_box yMin]] findITerm Y] getNet]
    incr trunk
  }
  set root [clock_buffer $root_master ${name}_root $source $root_x [$port_box yMin]]

  set branches [dict create]
  lassign [lmap edge $spine {expr {round($edge * $unit)}}] spine_south spine_north
  foreach flop $flops {
    set box [$flop getBBox]
    set y [$box yMin]
    set branch [expr {$y < $spine_south ? "south" : ($y > $spine_north ? "north" : "middle")}]
    dict lappend branches $branch [list [expr {[$box xMin] / round($column_um * $unit)}] [$box yMin] [$box xMin] $flop]
  }
  set span [expr {round($span_um * $unit)}]
  set leaves 0
  dict for {branch places} $branches {
    set centre [centroid [lmap place $places {list [lindex $place 2] [lindex $place 1]}]]
    set branch_buffer [clock_buffer $root_master ${name}_$branch [[$root findITerm Y] getNet] {*}$centre]
    set groups {}
    set group {}
    foreach place [lsort -integer -index 0 [lsort -integer -index 1 $places]] {
      set first [lindex $group 0]
      if {[llength $group] == $group_size || ($group ne "" && ([lindex $place 0] != [lindex $first 0] ||
          [lindex $place 1] - [lindex $first 1] > $span))} {
        lappend groups $group
        set group {}
      }
      lappend group $place
    }
    lappend groups $group
    foreach group $groups {
      set points [lmap place $group {list [lindex $place 2] [lindex $place 1]}]
      set leaf [clock_buffer $leaf_master ${name}_${branch}_$leaves [[$branch_buffer findITerm Y] getNet] \
        {*}[centroid $points]]
      foreach place $group {
        [[lindex $place 3] findITerm CLK] connect [[$leaf findITerm Y] getNet]
      }
      incr leaves
    }
  }
  puts "clock: $name tree of $trunk trunk buffers, [dict size $branches] branch buffers and $leaves leaf buffers"
  return $root
}

# Delay each leaf of an edge tree while its registers are earlier than those of the tree's latest leaf by more
# than the tolerance (ps), at SS. Leaves far from their branch buffer, such as the export counters 120 um west of
# the east root, came 40 to 60 ps after the leaves beside it, and every register of an edge tree is a port register.
proc balance_edge_leaves {root master {tolerance 8.0} {rounds 8}} {
  set prefix [string map {_root {}} [$root getName]]
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(north|south|middle)_\\d+\$" [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach leaf $leaves {
      lappend arrivals [mean_pin_arrival [clock_register_pins [[$leaf findITerm Y] getNet]]]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest - $earliest <= $tolerance} break
    foreach leaf $leaves arrival $arrivals {
      if {$latest - $arrival > $tolerance} {
        delay_clock_pin [$leaf getName] A $master delay_$round
        incr added
      }
    }
  }
  puts [format "clock: %s leaves within %.1f ps at SS after %d delay buffers" $prefix [expr {$latest - $earliest}] \
    $added]
}

# Whether an instance is a given buffer or drives it through buffers
proc leads_to {inst target} {
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    if {$inst eq $target} {
      return 1
    }
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
  }
  return 0
}

# A clock buffer driven from a net, placed at x y (dbu), with a new output net; returns the buffer
proc clock_buffer {master_name name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Bring the registers below own_root to the mean of every other register at SS. While they are later than the
# others by more than the tolerance (ps), the other trees get one buffer of others_master at the port; while
# earlier, own_root gets one buffer of own_master in front. A buffer of its own that turns it late ends the loop,
# so that it stays within one small buffer.
proc align_clock_trees {own_root others_master own_master {tolerance 10.0} {rounds 30}} {
  set name [$own_root getName]
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set offset 0.0
  set delayed_own 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set own [clock_register_pins [[$own_root findITerm Y] getNet]]
    set own_names [lmap iterm $own {$iterm getName}]
    set others {}
    foreach iterm [clock_register_pins $port_net] {
      if {[$iterm getName] ni $own_names} {
        lappend others $iterm
      }
    }
    set offset [expr {[mean_pin_arrival $own] - [mean_pin_arrival $others]}]
    puts [format "clock: %s tree %+.1f ps from the other registers" $name $offset]
    if {abs($offset) <= $tolerance || ($delayed_own && $offset > 0)} break
    if {$offset < 0} {
      delay_clock_pin [$own_root getName] A $own_master delay_$round
      set delayed_own 1
      continue
    }
    set port_box [[lindex [$port_net getBTerms] 0] getBBox]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![leads_to [$iterm getInst] $own_root]} {
        lappend loads $iterm
      }
    }
    set buffer [clock_buffer $others_master ${name}_others_delay_$round $port_net [$port_box xMin] [$port_box yMin]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }
  puts [format "clock: %s tree %+.1f ps from the other registers after %d rounds" $name $offset $round]
}

# Insertion delay and skew of the top's registers, and each partition's registers by its pin arrival and model
# latency, at SS and FF, into reports/NAME.clock.rpt. Means are sign-off's, midway between early and late
# arrival, and the spread of the top's registers is that of their late arrivals at SS and early ones at FF.
proc report_clock_tree {name} {
  global partitions
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set pins [clock_register_pins [[$block findBTerm clk] getNet]]
  set lines {}
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set mean [mean_clock_arrival clk $corner]
    set arrivals [lsort -real [lmap iterm $pins {
      get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property
    }]]
    lappend lines [format "%s: %s top registers: mean arrival %.1f ps; %d ungated registers from %.1f to %.1f ps, skew %.1f ps" \
      $name $corner $mean [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    foreach master $partitions {
      set latency [partition_latency $master $corner]
      foreach inst [macros_of_master $master] {
        set arrival [pin_clock_arrival [$inst getName] clk $corner]
        lappend lines [format "%s: %s %s clock pin %.1f ps, model latency %.1f ps, registers %.1f ps (%+.1f ps from the top's mean)" \
          $name $corner [$inst getName] $arrival $latency [expr {$arrival + $latency}] [expr {$arrival + $latency - $mean}]]
      }
    }
    foreach inst [macros_of_master fst_sensor] {
      set arrival [pin_clock_arrival [$inst getName] clk $corner]
      lappend lines [format "%s: %s %s clock pin %.1f ps (%+.1f ps from the top's mean)" $name $corner [$inst getName] \
        $arrival [expr {$arrival - $mean}]]
    }
  }
  set path $::env(BUILD)/reports/$name.clock.rpt
  set channel [open $path w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
