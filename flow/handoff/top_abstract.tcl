# The top's timing model at CORNER, and with LEF=1 its abstract LEF, from DATABASE and its parasitics SPEF
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl

foreach name {CORNER DATABASE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_abstract: $name is not set"
  }
}

# One corner a session, partitions and sensor included, as for the partitions' own views
set corner $::env(CORNER)
set flow_corners [list $corner]
set_thread_count 4
read_kit $flow_corners $place_vts {}
read_top_views
read_db $::env(DATABASE)

# The SDC is read without its driving cell, which the timing model would otherwise add to every arc
set ::clock_tree_built 1
set ::abstract_views 1
set ::SIGNOFF_MODE func
read_constraints

set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_kit_rc
  estimate_parasitics -placement
}

# Nominal delays from the clock port, since the chip adds its own latency, derates and uncertainty
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
puts [format "abstract: %s at %s, mean register clock arrival %.1f ps" $design $corner [mean_clock_arrival clk]]
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib

if {[info exists ::env(LEF)] && $::env(LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
