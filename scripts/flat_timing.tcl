# Flat timing of the top and its partitions on their extracted parasitics, one mode and corner a session

source flow/lib/kit.tcl

foreach name {MODE CORNER FLAT_ROOT FLAT_SDC FLAT_TOP FLAT_LEVELS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set root $::env(FLAT_ROOT)
set sdc $::env(FLAT_SDC)
set top $::env(FLAT_TOP)
# Each level with the instances that carry it; the top's own parasitics have no path
set levels $::env(FLAT_LEVELS)
set check [dict get {SS setup FF hold} $corner]

# Inputs: every file must be there before anything is read
set lower [string tolower $corner]
set libraries [concat [kit_liberty $lower {LVT RVT SLVT}] [kit_macro_liberty fakeram_256x128] views/fst_sensor_$lower.lib]
set files [concat $libraries [list $sdc]]
dict for {level instances} $levels {
  lappend files $root/$level/layout/final.v $root/$level/parasitics/$corner.spef
}
set missing 0
foreach file $files {
  if {![file readable $file]} {
    puts "FLAT missing file $file"
    incr missing
  }
}
if {$missing} {
  puts "FLAT FAIL $mode $corner: $missing inputs missing"
  exit 1
}

# Design
foreach library $libraries {
  read_liberty $library
}
dict for {level instances} $levels {
  read_verilog $root/$level/layout/final.v
}
link_design $top

dict for {level instances} $levels {
  foreach instance $instances {
    if {$instance eq ""} {
      read_spef $root/$level/parasitics/$corner.spef
    } else {
      read_spef -path $instance $root/$level/parasitics/$corner.spef
    }
  }
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAM has only a typical view, so it keeps the doubled derate that the bank's own constraints give it.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Every loaded net must carry parasitics from one of the files. Drivers without loads (unused inputs, the tree's
# dummy loads) are listed by the report too, so each listed driver's net is looked up.
proc load_count {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net eq "NULL"} {
    return 0
  }
  if {$net eq ""} {
    return -1
  }
  return [llength [sta::net_load_pins $net]]
}

set failures 0
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set kind ""
set counted 0
set unloaded 0
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set kind [expr {$partially eq "" ? "unannotated" : "partially annotated"}]
    incr counted
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set loads [load_count $driver]
    if {$loads == 0 && $kind eq "unannotated"} {
      incr unloaded
      continue
    }
    if {[incr failures] <= 20} {
      puts "FLAT $kind net at $driver ([expr {$loads < 0 ? "not found" : "$loads loads"}])"
    }
  } elseif {[regexp {^  \S+$} $line] || $line eq ""} {
    continue
  } else {
    puts "FLAT unparsed annotation line: $line"
    incr failures
  }
}
if {$counted != 2} {
  puts "FLAT unreadable annotation report"
  incr failures
}
puts "FLAT annotation: $failures loaded nets without full parasitics, $unloaded unloaded drivers passed over"

# Register clock arrivals by level, to show how well the top's tree meets the partitions' registers
# A register without a rising clock arrival is not timed in this mode, so it fails the check.
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength [get_property $pin clocks]] || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e6} {
    if {[incr unclocked] <= 20} {
      puts "FLAT register without a clock arrival: $name"
    }
    continue
  }
  set where $top
  dict for {level instances} $levels {
    foreach instance $instances {
      if {$instance ne "" && [string match "$instance/*" $name]} {
        set where $instance
      }
    }
  }
  dict lappend arrivals $where $arrival
}
if {$unclocked} {
  puts "FLAT $unclocked registers without a clock arrival"
  incr failures $unclocked
}
dict for {where values} $arrivals {
  puts [format "FLAT %s %s clock arrival at %d registers: %.1f / %.1f / %.1f ps (least / mean / most, late, derated)" \
    $corner $where [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Slack
set path_delay [dict get {setup max hold min} $check]
report_checks -path_delay $path_delay -group_path_count 10 -format full_clock_expanded -digits 1
set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
puts [format "FLAT %s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $corner $check $worst $total]
if {$worst < 0} {
  incr failures
}

if {$failures} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
