# Bank global route
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/repair.tcl
source flow/blocks/fst_bank/setup.tcl
source flow/lib/spares.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD)/4_cts.odb
pad_spares

# Global route on M2 to the partition's top layer, clocks on M4 and above
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/reports/5_route.congestion.rpt

# Repair on routed estimates, rerouting only what moved
# The incremental route moves the estimates by up to 20 ps, so a second round repairs on the rerouted nets.
repair_on_global_route $global_route_setup_margin $hold_margin
repair_on_global_route $global_route_setup_margin $hold_margin

save_stage 5_route
report_stage 5_route global_routing
