# A level's timing model against flat timing at its ports, at one corner

source flow/lib/kit.tcl

foreach name {CORNER MODEL MARGIN_BELOW MARGIN_ABOVE LIBERTY_ROOT LIBERTY_SDC LIBERTY_TOP LIBERTY_LEVELS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LIBERTY $name is not set"
    puts "LIBERTY FAIL"
    exit 1
  }
}
set corner $::env(CORNER)
set model $::env(MODEL)
set margin_below $::env(MARGIN_BELOW)
set margin_above $::env(MARGIN_ABOVE)
set root $::env(LIBERTY_ROOT)
set sdc $::env(LIBERTY_SDC)
set top $::env(LIBERTY_TOP)
set levels $::env(LIBERTY_LEVELS)
set lower [string tolower $corner]

# Inputs
set libraries [concat [kit_liberty $lower {LVT RVT SLVT}] [kit_macro_liberty fakeram_256x128] views/fst_sensor_$lower.lib]
set files [concat $libraries [list $sdc $model]]
dict for {level instances} $levels {
  lappend files $root/$level/layout/final.v $root/$level/parasitics/$corner.spef
}
set missing 0
foreach file $files {
  if {![file readable $file]} {
    puts "LIBERTY missing file $file"
    incr missing
  }
}
if {$missing} {
  puts "LIBERTY FAIL $corner: $missing inputs missing"
  exit 1
}

# Model arcs
# write_timing_model gives scalar setup and hold constraints and clock-to-output tables over the output load. Any
# other form inside a timing group fails the check, since it would be compared wrongly.
set arcs [dict create]
set failures 0
set channel [open $model]
set text [read $channel]
close $channel

set library_name ""
if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library_name]
    || ![string match -nocase "*_$lower" $library_name]} {
  puts "LIBERTY the model's library is not named for corner $corner"
  incr failures
}

set line_number 0
set pin ""
set in_timing 0
foreach line [split $text "\n"] {
  incr line_number
  set line [string trim $line]
  if {!$in_timing} {
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> pin]} {
      continue
    }
    if {[regexp {^timing\s*\(\s*\)\s*\{$} $line]} {
      set in_timing 1
      set depth 1
      set related ""
      set type ""
      set group ""
      set index {}
      set tables [dict create]
    }
    continue
  }

  if {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> related]} {
  } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
  } elseif {[regexp {^timing_sense\s*:\s*\w+\s*;$} $line]} {
  } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)\s*\{$} \
      $line -> group template]} {
    incr depth
    set index {}
  } elseif {[regexp {^index_1\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ","]
  } elseif {[regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> numbers]} {
    dict set tables $group [list $index [split [string map {" " ""} $numbers] ","]]
  } elseif {$line eq "\}"} {
    incr depth -1
    if {$depth > 0} {
      continue
    }
    set in_timing 0
    switch -- $type {
      setup_rising - hold_rising {
        set class [dict get {setup_rising setup hold_rising hold} $type]
        foreach edge {rise fall} {
          if {![dict exists $tables ${edge}_constraint]} {
            puts "LIBERTY model line $line_number: $pin $class has no ${edge}_constraint"
            incr failures
            continue
          }
          lassign [dict get $tables ${edge}_constraint] axis values
          if {[llength $axis] || [llength $values] != 1} {
            puts "LIBERTY model line $line_number: $pin $class ${edge}_constraint is not a scalar"
            incr failures
            continue
          }
          dict set arcs $pin $class $edge [lindex $values 0]
        }
      }
      rising_edge {
        foreach edge {rise fall} {
          if {![dict exists $tables cell_$edge]} {
            puts "LIBERTY model line $line_number: $pin clock-to-output has no cell_$edge"
            incr failures
            continue
          }
          lassign [dict get $tables cell_$edge] axis values
          if {[llength $axis] < 2 || [llength $axis] != [llength $values]} {
            puts "LIBERTY model line $line_number: $pin cell_$edge is not a table over the output load"
            incr failures
            continue
          }
          dict set arcs $pin output $edge [list $axis $values]
        }
      }
      min_clock_tree_path - max_clock_tree_path {
      }
      default {
        puts "LIBERTY model line $line_number: $pin has a $type arc, which the check does not compare"
        incr failures
      }
    }
    if {$type ni {min_clock_tree_path max_clock_tree_path} && $related ne "clk"} {
      puts "LIBERTY model line $line_number: $pin $type is related to '$related', not clk"
      incr failures
    }
  } else {
    puts "LIBERTY unparsed model line $line_number: $line"
    incr failures
  }
}
puts "LIBERTY model $library_name: [dict size $arcs] ports with arcs"
if {![dict size $arcs]} {
  incr failures
}

# Flat design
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

# Constraints as the model was written: the functional mode, no driving cell, no derate, uncertainty or source
# latency, and every port delay zero from the clock edge at the clock port. The SDC is read before the tree counts
# as built, so its port delays take no reference pin and can be replaced here.
set ::SIGNOFF_MODE func
set ::abstract_views 1
read_sdc $sdc

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]

# Port loads from the SDC, for the clock-to-output tables
proc output_load {port} {
  return [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  set i 0
  while {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A port without a constrained path reads a slack of exactly zero, so a zero is confirmed by a path search
proc slack {port side edge} {
  set value [get_property $port slack_${side}_$edge]
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return ""
  }
  if {$value == 0} {
    set from [expr {[get_property $port direction] eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    if {![llength [find_timing_paths $from $port -path_delay $side -group_path_count 1]]} {
      return ""
    }
  }
  return $value
}

# Model against flat timing, port by port. For every class a model that reads below flat timing is optimistic, so
# it may do so by MARGIN_BELOW only, and read above by MARGIN_ABOVE.
set labels {setup "input setup" hold "input hold" output "clock-to-output"}
set spread [dict create]
set compared [dict create]
proc compare {port class edge model_value flat_value} {
  global margin_below margin_above spread compared failures labels corner
  set difference [expr {$model_value - $flat_value}]
  dict incr compared $class
  foreach side {low high} {
    if {![dict exists $spread $class $side]
        || ($side eq "low" ? $difference < [lindex [dict get $spread $class $side] 0]
                           : $difference > [lindex [dict get $spread $class $side] 0])} {
      dict set spread $class $side [list $difference "$port $edge"]
    }
  }
  if {$difference < -$margin_below || $difference > $margin_above} {
    if {[incr failures] <= 40} {
      puts [format "LIBERTY %s %s %s %s: model %.1f ps, flat %.1f ps, %+.1f ps outside the margin" $corner $port \
        [dict get $labels $class] $edge $model_value $flat_value $difference]
    }
  }
}

# The model holds one clock-to-output figure, the late one, so the earliest change at an output is only reported
set early_gap {0 ""}
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set flat [dict create setup [slack $port max $edge] hold [slack $port min $edge]]
      foreach class {setup hold} {
        set has_arc [dict exists $arcs $name $class $edge]
        set flat_slack [dict get $flat $class]
        if {$has_arc && $flat_slack ne ""} {
          set flat_value [expr {$class eq "setup" ? $period - $flat_slack : -$flat_slack}]
          compare $name $class $edge [dict get $arcs $name $class $edge] $flat_value
        } elseif {$has_arc} {
          puts "LIBERTY $corner $name [dict get $labels $class] $edge: the model has an arc, flat timing no path"
          incr failures
        } elseif {$flat_slack ne ""} {
          puts "LIBERTY $corner $name [dict get $labels $class] $edge: flat timing has a path, the model no arc"
          incr failures
        }
      }
    } else {
      set late [slack $port max $edge]
      set early [slack $port min $edge]
      set has_arc [dict exists $arcs $name output $edge]
      if {$has_arc && $late ne ""} {
        lassign [dict get $arcs $name output $edge] axis values
        set model_value [interpolate $axis $values [output_load $port]]
        compare $name output $edge $model_value [expr {$period - $late}]
        if {$early ne "" && $model_value - $early > [lindex $early_gap 0]} {
          set early_gap [list [expr {$model_value - $early}] "$name $edge"]
        }
      } elseif {$has_arc} {
        puts "LIBERTY $corner $name clock-to-output $edge: the model has an arc, flat timing no path"
        incr failures
      } elseif {$late ne ""} {
        puts "LIBERTY $corner $name clock-to-output $edge: flat timing has a path, the model no arc"
        incr failures
      }
    }
  }
}

# Summary by arc class
foreach class {setup hold output} {
  if {![dict exists $compared $class]} {
    puts "LIBERTY $corner [dict get $labels $class]: no arc compared"
    incr failures
    continue
  }
  lassign [dict get $spread $class low] low low_at
  lassign [dict get $spread $class high] high high_at
  puts [format "LIBERTY %s %s: %d arcs, model minus flat from %+.1f ps (%s) to %+.1f ps (%s), margin -%s to +%s ps" \
    $corner [dict get $labels $class] [dict get $compared $class] $low $low_at $high $high_at $margin_below $margin_above]
}
if {[lindex $early_gap 1] ne ""} {
  puts [format "LIBERTY %s note: the earliest output change comes %.1f ps before the model's figure (%s)" $corner \
    {*}$early_gap]
}

if {$failures} {
  puts "LIBERTY FAIL $corner: $failures findings"
  exit 1
}
puts "LIBERTY PASS $corner"
