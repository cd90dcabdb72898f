# Top ECO on the routed database: a repair round on the parasitics of the extract stage, fill, the final database
# and DEF, then its parasitics and netlist
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_detail.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

read_corner_spef $::env(BUILD)/5_extract.spef
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$routed_setup >= $eco_setup_floor} {
  eco_repair $::env(BUILD)/5_extract.spef
} else {
  puts [format "eco: routed setup slack %.1f ps is below the ECO floor of %.1f ps, no repair round" $routed_setup \
    $eco_setup_floor]
}
eco_finish
write_verilog $::env(BUILD)/6_final.v
