# Top ECO on the routed database: a repair round on the parasitics of the extract stage, fill, the final database
# and DEF, then its parasitics and netlist
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/routing.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_detail.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_thread_count 8

# Delay cells for the last hold endpoints, shortest first, LVT ahead of RVT as in the partitions
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}

eco_repair $::env(BUILD)/5_extract.spef
eco_finish
write_verilog $::env(BUILD)/6_final.v
