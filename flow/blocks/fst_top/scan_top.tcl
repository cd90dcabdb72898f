# Top scan chains: the top's own flops and the partitions' chain segments stitched by location into eight
# chains of equal length
#
# Chain k (0 to 3) holds front-end segment k and segment k of the two north banks, chain k + 4 segment k of the
# two south banks. The top's flops fill every chain up to the mean length: the westmost go to chains 0 to 3,
# and the rest are shared among chains 4 to 7 in bands from north to south. Each chain then visits its flops
# and segments from west to east, so it starts at its scan_in on the west edge and ends at its scan_out on
# the east edge.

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

# Chain elements as {x y kind object}: a top flop by its centre, a segment by its scan_in pin
proc flop_element {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] flop $inst]
}

proc segment_element {inst index} {
  set box [[$inst findITerm "scan_in\[$index\]"] getBBox]
  return [list [$box xMin] [$box yMin] segment [list $inst $index]]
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

# A flop whose data input comes straight from a top input port (through buffers) is the first stage behind that
# port, such as the reset's input register. No chain may end on one, so it swaps places with the element before.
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

proc keep_off_chain_end {elements} {
  set last [lindex $elements end]
  if {[llength $elements] > 1 && [lindex $last 2] eq "flop" && [samples_input_port [lindex $last 3]]} {
    set elements [lreplace $elements end-1 end $last [lindex $elements end-1]]
  }
  return $elements
}

# Connect the elements in order from scan_in[chain] to scan_out[chain]
proc stitch_top_chain {chain elements} {
  set block [ord::get_db_block]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach element $elements {
    lassign $element x y kind object
    if {$kind eq "flop"} {
      [$object findITerm SI] connect $source
      set source [[$object findITerm QN] getNet]
      continue
    }
    lassign $object inst index
    set scan_in [$inst findITerm "scan_in\[$index\]"]
    $scan_in disconnect
    $scan_in connect $source
    set scan_out [$inst findITerm "scan_out\[$index\]"]
    set source [$scan_out getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_[$inst getName]_$index"]
      $scan_out connect $source
    }
  }

  # The RTL ties scan_out low through a buffer, which now drives the port from the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set tie [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $source
  remove_idle_tie $tie
}

# Chain order for the scan shift simulation: one line per chain, then one per element in shift order
proc write_chain_report {path chains} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# fst_top scan chains in shift order, from scan_in\[K\] to scan_out\[K\]"
  puts $channel "# chain K LENGTH: flops on the chain, the partitions' segments included"
  puts $channel "# K POSITION flop INSTANCE: a top flop; its SI takes the previous element's output and its QN drives the next"
  puts $channel "# K POSITION segment INSTANCE SEGMENT LENGTH: from INSTANCE/scan_in\[SEGMENT\] to INSTANCE/scan_out\[SEGMENT\]"
  puts $channel "# INSTANCE is the database name, with its brackets escaped; the netlist writes it as an escaped identifier"
  dict for {chain elements} $chains {
    set length 0
    foreach element $elements {
      lassign $element x y kind object
      incr length [expr {$kind eq "flop" ? 1 : [lindex $object 2]}]
    }
    puts $channel "chain $chain $length"
    set position 0
    foreach element $elements {
      lassign $element x y kind object
      incr position
      if {$kind eq "flop"} {
        puts $channel "$chain $position flop [$object getName]"
      } else {
        lassign $object inst index flops
        puts $channel "$chain $position segment [$inst getName] $index $flops"
      }
    }
  }
  close $channel
}

proc stitch_top_scan {} {
  global scan_chains
  set block [ord::get_db_block]
  set front [lindex [macros_of_master fst_front] 0]
  lassign [macros_of_master fst_bank] bank0 bank1 bank2 bank3

  set top_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend top_flops [flop_element $inst]
    }
  }

  # Segments of each chain, with their lengths
  set segments [dict create]
  for {set index 0} {$index < 4} {incr index} {
    dict set segments $index [list [list $front $index] [list $bank0 $index] [list $bank1 $index]]
    dict set segments [expr {$index + 4}] [list [list $bank2 $index] [list $bank3 $index]]
  }
  set total [llength $top_flops]
  set segment_flops [dict create]
  dict for {chain list} $segments {
    set flops 0
    foreach segment $list {
      lassign $segment inst index
      incr flops [segment_length [[$inst getMaster] getName] $index]
    }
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

  set by_x [lsort -integer -index 0 $top_flops]
  set west_count [expr {[dict get $shares 0] + [dict get $shares 1] + [dict get $shares 2] + [dict get $shares 3]}]
  set west [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$west_count - 1}]]]
  set rest [lsort -integer -decreasing -index 1 [lrange $by_x $west_count end]]
  set chains [dict create]
  set lengths {}
  set first 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share [dict get $shares $chain]
    if {$chain < 4} {
      set flops [lrange $west $first [expr {$first + $share - 1}]]
    } else {
      set flops [lrange $rest [expr {$first - $west_count}] [expr {$first - $west_count + $share - 1}]]
    }
    incr first $share
    set elements $flops
    foreach segment [dict get $segments $chain] {
      lassign $segment inst index
      lappend elements [segment_element $inst $index]
    }
    set order [keep_off_chain_end [order_west_to_east $elements 10.0]]
    stitch_top_chain $chain $order
    set listed {}
    foreach element $order {
      if {[lindex $element 2] eq "segment"} {
        lassign [lindex $element 3] inst index
        lset element 3 [list $inst $index [segment_length [[$inst getMaster] getName] $index]]
      }
      lappend listed $element
    }
    dict set chains $chain $listed
    lappend lengths [expr {$share + [dict get $segment_flops $chain]}]
  }
  if {$first != [llength $top_flops]} {
    error "scan: $first of [llength $top_flops] top flops stitched"
  }
  write_chain_report $::env(BUILD)/reports/scan_chains.txt $chains
  puts "scan: 8 top chains of [join $lengths {, }] flops, [llength $top_flops] of them the top's own"
  return $lengths
}
