# Top scan chains: the partitions' segments as the RTL chains them, then the top's own flops by location
#
# The RTL runs chain k (0 to 3) from scan_in[k] through front-end segment k and segment k of the north banks
# (u_bank0, then u_bank1), and chain k + 4 from scan_in[k + 4] through segment k of the south banks (u_bank2,
# then u_bank3). The last segment drives the scan_out port. Here the port is cut off that net, and the chain's
# share of the top's flops is stitched in between, so no partition scan_in pin changes its driver. The shares
# bring every chain to within one flop of the mean length.

# Flops in one chain segment of a partition, as the partition's own placement stitched it
proc segment_length {master index} {
  global partition_root
  set path $partition_root/$master/logs/place.log
  if {![file exists $path]} {
    error "scan: no $path, so the length of the $master segments is unknown"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^scan: chain $index of (\\d+) flops" $text -> flops]} {
    error "scan: no length of chain $index in $path"
  }
  return $flops
}

# Top flops as {x y inst}, by their centre
proc flop_element {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Segments of a chain from its scan_in port to the partition pin that drives scan_out[chain], as {inst index}.
# The RTL wires them pin to pin, so a link holds at most repeaters.
proc chain_segments {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set segments {}
  while 1 {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      if {$net ne "NULL" && "scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return [lreverse $segments]
      }
      error "scan: chain $chain does not lead back to scan_in\[$chain\] through partition segments"
    }
    set inst [$driver getInst]
    # a repeater that global placement's repair put on a long link
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![[$inst getMaster] isBlock] || ![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
      error "scan: chain $chain is driven by [$inst getName]/[[$driver getMTerm] getName], not a partition segment"
    }
    lappend segments [list $inst $index]
    set net [[$inst findITerm "scan_in\[$index\]"] getNet]
  }
}

# West to east in columns of column_um, snaking north and south from one column to the next
proc order_west_to_east {elements column_um} {
  set column_width [expr {round($column_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns [dict create]
  foreach element $elements {
    dict lappend columns [expr {[lindex $element 0] / $column_width}] $element
  }
  set order {}
  set southward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {$southward} {
      set column [lreverse $column]
    }
    set southward [expr {!$southward}]
    lappend order {*}$column
  }
  return $order
}

# A band of flops, visited westward along the half nearer start_y and back eastward along the other half. The
# chain enters from a bank's scan_out pin on the spine and leaves at a scan_out port on the east edge, so both
# ends of the order lie east.
proc order_out_and_back {flops start_y column_um} {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    if {[lindex $flop 1] >= $middle} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  if {$start_y >= $middle} {
    set near $north
    set far $south
  } else {
    set near $south
    set far $north
  }
  return [concat [lreverse [order_west_to_east $near $column_um]] [order_west_to_east $far $column_um]]
}

# A flop whose data input comes straight from a top input port (through buffers) is the first stage behind that
# port, such as the reset's input register. No chain may end on one, so it swaps places with the flop before.
proc samples_input_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc keep_off_chain_end {flops} {
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [samples_input_port [lindex $last 2]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  return $flops
}

# Cut scan_out[chain] off the last segment's net and stitch the flops in between. A buffer at the chain's end
# drives the port.
proc stitch_top_chain {chain flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [$port getNet]
  $port disconnect
  $tail rename "scan_tail_$chain"
  set out_net [odb::dbNet_create $block [$port getName]]
  $port connect $out_net

  set source $tail
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net
  if {[llength $flops]} {
    set box [[lindex $flops end 2] getBBox]
  } else {
    set box [$port getBBox]
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Chain order for the scan shift simulation: one line per chain, then one per element in shift order
proc write_chain_report {path chains} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# fst_top scan chains in shift order, from scan_in\[K\] to scan_out\[K\]"
  puts $channel "# chain K LENGTH: flops on the chain, the partitions' segments included"
  puts $channel "# K POSITION segment INSTANCE SEGMENT LENGTH: from INSTANCE/scan_in\[SEGMENT\] to INSTANCE/scan_out\[SEGMENT\]"
  puts $channel "# K POSITION flop INSTANCE: a top flop; its SI takes the previous element's output and its QN drives the next"
  puts $channel "# INSTANCE is the database name, with its brackets escaped; the netlist writes it as an escaped identifier"
  dict for {chain elements} $chains {
    set length 0
    foreach element $elements {
      incr length [expr {[lindex $element 0] eq "flop" ? 1 : [lindex $element 3]}]
    }
    puts $channel "chain $chain $length"
    set position 0
    foreach element $elements {
      incr position
      lassign $element kind inst index flops
      if {$kind eq "flop"} {
        puts $channel "$chain $position flop [$inst getName]"
      } else {
        puts $channel "$chain $position segment [$inst getName] $index $flops"
      }
    }
  }
  close $channel
}

proc stitch_top_scan {} {
  global scan_chains
  set block [ord::get_db_block]

  set top_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend top_flops [flop_element $inst]
    }
  }

  # Segments of each chain, with their lengths
  set segments [dict create]
  set segment_flops [dict create]
  set total [llength $top_flops]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set listed {}
    set flops 0
    foreach segment [chain_segments $chain] {
      lassign $segment inst index
      set length [segment_length [[$inst getMaster] getName] $index]
      lappend listed [list segment $inst $index $length]
      incr flops $length
    }
    dict set segments $chain $listed
    dict set segment_flops $chain $flops
    incr total $flops
  }

  # The top's flops bring every chain to within one flop of the mean
  set shares [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains - [dict get $segment_flops $chain]}]
    if {$share < 0} {
      error "scan: the segments of chain $chain alone are longer than the mean chain"
    }
    dict set shares $chain $share
  }

  # Chains 4 to 7 have two segments each, so they carry most of the top's flops, in slabs from west to east.
  # Chains 0 to 3 share the eastmost flops (the capture bus's second stage and the export register) in bands
  # from north to south. Only the westmost slab reaches the capture bus's first stage, so only one chain runs
  # out past the banks and back. Bands across the whole die made every chain do so.
  set by_x [lsort -integer -index 0 $top_flops]
  set pieces [dict create]
  set first 0
  for {set chain 4} {$chain < $scan_chains} {incr chain} {
    set last [expr {$first + [dict get $shares $chain] - 2}]
    dict set pieces $chain [lrange $by_x $first $last]
    set first [expr {$last + 1}]
  }
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $first end]]

  set tails [dict create]
  # Chains 4 to 7 end on the east flop nearest their scan_out port. The last flop of a chain drives scan_out, so
  # in the functional mode it is a port register and hangs on the east edge tree. Left at the east end of its
  # slab, 160 um inside the die, it came 58 ps after the registers' mean at SS and 73 ps at FF.
  for {set chain 4} {$chain < $scan_chains} {incr chain} {
    set port_y [[[$block findBTerm "scan_out\[$chain\]"] getBBox] yMin]
    set nearest ""
    for {set index 0} {$index < [llength $east]} {incr index} {
      if {[samples_input_port [lindex $east $index 2]]} continue
      if {$nearest eq "" || abs([lindex $east $index 1] - $port_y) < abs([lindex $east $nearest 1] - $port_y)} {
        set nearest $index
      }
    }
    dict set tails $chain [lindex $east $nearest]
    set east [lreplace $east $nearest $nearest]
  }
  set first 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set last [expr {$first + [dict get $shares $chain] - 1}]
    dict set pieces $chain [lrange $east $first $last]
    set first [expr {$last + 1}]
  }

  # Each piece from its last segment's pin to its port. Columns of 2 um hold few flops each, so every step of
  # the snake stays short. Columns of 10 um nearly doubled the total link length on the placed top.
  set chains [dict create]
  set lengths {}
  set stitched 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tail_pin [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    set order [keep_off_chain_end [order_out_and_back [dict get $pieces $chain] [[$tail_pin getBBox] yMin] 2.0]]
    if {[dict exists $tails $chain]} {
      lappend order [dict get $tails $chain]
    }
    stitch_top_chain $chain $order
    incr stitched [llength $order]

    set listed [dict get $segments $chain]
    foreach flop $order {
      lappend listed [list flop [lindex $flop 2]]
    }
    dict set chains $chain $listed
    lappend lengths [expr {[llength $order] + [dict get $segment_flops $chain]}]
  }
  if {$stitched != [llength $top_flops]} {
    error "scan: $stitched of [llength $top_flops] top flops stitched"
  }
  write_chain_report $::env(BUILD)/reports/scan_chains.txt $chains
  puts "scan: $scan_chains top chains of [join $lengths {, }] flops, [llength $top_flops] of them the top's own"
  return $lengths
}
