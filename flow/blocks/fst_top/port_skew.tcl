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
