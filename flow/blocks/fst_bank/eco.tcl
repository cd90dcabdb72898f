# Bank ECO on the routed database: a repair round on the parasitics of the extract step, then fill
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl
source flow/blocks/fst_bank/setup.tcl
source flow/lib/spares.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD)/5_detail.odb
pad_spares
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment

# Delay cells for the last hold endpoints, shortest first (into a small load at FF and SS: about 15 and 28, 18 and
# 36, 22 and 41, 26 and 54 ps). LVT comes first, because its delay grows less from FF to SS.
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}
eco_repair $::env(BUILD)/5_extract.spef
eco_finish
