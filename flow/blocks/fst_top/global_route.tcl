# Top global route of the placed database: overflow by layer and timing on routed estimates, at each corner
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl

open_top_stage $::env(BUILD)/3_place.odb
set report $::env(BUILD)/reports/3_place_global_route.rpt
file mkdir [file dirname $report]

set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(BUILD)/reports/3_place_congestion.rpt

# Worst setup and hold slack and setup TNS at each corner
estimate_parasitics -global_routing
set lines {}
foreach corner $flow_corners {
  lappend lines [format "%s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps (ideal clocks)" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
