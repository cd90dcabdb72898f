# The top's timing model at CORNER from flat timing across both levels, into OUT/fst_top_CORNER.lib
#
# The model is written from the partitions' own netlists and parasitics, not from their timing models. Their
# models take scalar setup and hold at an ideal input edge, and the scan inputs reach the south banks through
# 17 fF at 140 ps of slew, so a model written on them read setup 48 ps early against flat timing.
source flow/lib/kit.tcl

foreach name {CORNER LEVELS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_model: $name is not set"
  }
}
set corner $::env(CORNER)
set lower [string tolower $corner]

# Each level as {module netlist parasitics instances}; the top's instance is empty
set levels $::env(LEVELS)
foreach library [concat [kit_liberty $lower {LVT RVT SLVT}] [kit_macro_liberty fakeram_256x128] \
    views/fst_sensor_$lower.lib] {
  read_liberty $library
}
foreach {module netlist parasitics instances} $levels {
  read_verilog $netlist
}
link_design fst_top
foreach {module netlist parasitics instances} $levels {
  foreach instance $instances {
    if {$instance eq ""} {
      read_spef $parasitics
    } else {
      read_spef -path $instance $parasitics
    }
  }
}

# Functional mode without the driving cell, which the model would otherwise add to every arc. Delays are nominal
# from the clock port, since the chip adds its own latency, derates and uncertainty.
set ::SIGNOFF_MODE func
set ::abstract_views 1
read_sdc constraints/fst_top.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
puts [format "top_model: fst_top at %s from flat timing, mean register clock arrival %.1f ps" $lower \
  [mean_clock_arrival clk]]
write_timing_model -library_name fst_top_$lower $::env(OUT)/fst_top_$lower.lib
