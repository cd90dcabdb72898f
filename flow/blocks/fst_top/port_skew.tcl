# Port registers and their clock arrival against the mean of the top's registers

# Clock pins of the top's registers on paths from a data input or to an output. scan_en is a constant in the
# functional mode, and the partitions count as macros, as in the registers' mean.
proc port_register_pins {} {
  set inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] {
    set name [get_property $port name]
    if {$name eq "scan_en"} continue
    set name
  }]]
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict set found [$inst getName] $clock
  }
  return [dict values $found]
}

# Arrival (ps) of the rising clock at a register pin at a corner, midway between early and late
proc register_clock_arrival {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Worst port register off the mean at each corner of the flow, into reports/NAME.port_skew.rpt. Returns the worst
# figure over the corners (ps). A port register without an arrival is an error, since it would go unmeasured.
proc report_port_skew {name limit} {
  set pins [port_register_pins]
  if {![llength $pins]} {
    error "port skew: no port registers found"
  }
  set lines {}
  set worst_all 0.0
  foreach corner $::flow_corners {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    set earliest 1e9
    set latest -1e9
    foreach iterm $pins {
      set arrival [register_clock_arrival $iterm $corner]
      if {$arrival eq ""} {
        error "port skew: no clock arrival at [$iterm getInst] at $corner"
      }
      set off [expr {$arrival - $mean}]
      set earliest [expr {min($earliest, $off)}]
      set latest [expr {max($latest, $off)}]
      if {abs($off) > $limit} {
        incr over
      }
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin [[$iterm getInst] getName]
      }
    }
    set worst_all [expr {max($worst_all, abs($worst))}]
    lappend lines [format "%s: %s port skew %.1f ps at %s, %d port registers from %+.1f to %+.1f ps round the mean of %.1f ps, %d over %.1f ps" \
      $name $corner [expr {abs($worst)}] $worst_pin [llength $pins] $earliest $latest $mean $over $limit]
  }
  set path $::env(BUILD)/reports/$name.port_skew.rpt
  file mkdir [file dirname $path]
  set channel [open $path w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  return $worst_all
}

# Clock arrival (ps) at any pin of the clock network at a corner, midway between early and late
proc clock_pin_arrival {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    error "port skew: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Delay (ps) of a clock buffer at each corner of the flow, as a dict
proc clock_buffer_delays {inst} {
  set delays [dict create]
  foreach corner $::flow_corners {
    dict set delays $corner [expr {[clock_pin_arrival [$inst findITerm Y] $corner] - \
      [clock_pin_arrival [$inst findITerm A] $corner]}]
  }
  return $delays
}

# Retune the delay chains in front of the edge trees' leaves on global-route estimates. The leaves were balanced at
# the clock tree stage on placement estimates, where a wire's layer is unknown; once routed, the root and trunk
# nets of the edge trees, 130 to 340 um long, move their leaves by tens of ps against the mean of the top's
# registers. Each round, a leaf whose registers are later than the mean by more than limit (ps) at a corner loses
# the delay buffer in front of it, and one earlier by more than limit gains a buffer of master, each only where
# the move keeps the leaf within limit at every corner of the flow. Runs inside an incremental global route and
# returns the number of buffers taken out and put in.
proc retune_edge_leaves {limit master {rounds 6}} {
  set block [ord::get_db_block]
  set leaves [lmap inst [$block getInsts] {
    if {![regexp {^clock_(west|east)_(north|south|middle)_\d+$} [$inst getName]]} continue
    set inst
  }]
  if {![llength $leaves]} {
    error "port skew: no edge tree leaves found"
  }
  set removed 0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    set means [dict create]
    foreach corner $::flow_corners {
      dict set means $corner [mean_clock_arrival clk $corner]
    }
    # a delay buffer's delays as the estimate of a new one
    set sample ""
    set changes 0
    foreach leaf $leaves {
      set pins [clock_register_pins [[$leaf findITerm Y] getNet]]
      if {![llength $pins]} continue
      set late -1e9
      set early 1e9
      set offsets [dict create]
      foreach corner $::flow_corners {
        set high -1e9
        set low 1e9
        foreach iterm $pins {
          set offset [expr {[clock_pin_arrival $iterm $corner] - [dict get $means $corner]}]
          set high [expr {max($high, $offset)}]
          set low [expr {min($low, $offset)}]
        }
        dict set offsets $corner [list $low $high]
        set late [expr {max($late, $high)}]
        set early [expr {min($early, $low)}]
      }
      set driver [[[$leaf findITerm A] getNet] getFirstOutput]
      set chain ""
      if {$driver ne "NULL" && [string match "[$leaf getName]_A_delay_*" [[$driver getInst] getName]]} {
        set chain [$driver getInst]
        if {$sample eq ""} {
          set sample [clock_buffer_delays $chain]
        }
      }
      if {$late > $limit && $chain ne ""} {
        # out: every register earlier by the buffer's delay
        set delays [clock_buffer_delays $chain]
        set fits 1
        foreach corner $::flow_corners {
          if {[lindex [dict get $offsets $corner] 0] - [dict get $delays $corner] < -$limit} {
            set fits 0
          }
        }
        if {!$fits} continue
        set source [[$chain findITerm A] getNet]
        set inner [[$chain findITerm Y] getNet]
        set sink [$leaf findITerm A]
        $sink disconnect
        [$chain findITerm A] disconnect
        odb::dbInst_destroy $chain
        odb::dbNet_destroy $inner
        $sink connect $source
        incr removed
        incr changes
      } elseif {$early < -$limit && $sample ne ""} {
        set fits 1
        foreach corner $::flow_corners {
          if {[lindex [dict get $offsets $corner] 1] + [dict get $sample $corner] > $limit} {
            set fits 0
          }
        }
        if {!$fits} continue
        delay_clock_pin [$leaf getName] A $master retune_$round
        incr added
        incr changes
      }
    }
    puts "port skew: retune round $round, $changes leaves changed"
    if {!$changes} break
    detailed_placement {*}[legalizer_reach]
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
  }
  puts "port skew: edge tree leaves retuned with $removed delay buffers out and $added in"
  return [list $removed $added]
}
