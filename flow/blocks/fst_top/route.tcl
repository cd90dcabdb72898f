# Top global route of the repaired database
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/repair.tcl
source flow/lib/clock.tcl
source flow/blocks/fst_top/setup.tcl
source flow/lib/spares.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/routing.tcl
source flow/blocks/fst_top/clock_top.tcl
source flow/blocks/fst_top/port_skew.tcl
source flow/blocks/fst_top/capture_route.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_repair.odb
# The retune and the repair legalise, so the spares keep their padding here too. Without it a delay buffer of the
# west edge tree came to abut spare_capture_west_1_0, which the ECO stage's check after fill rejected (DPL-0033).
pad_spares
set_propagated_clock [all_clocks]

# Detailed routing starts only from a route within the limit. The top rebuilt with the partitions' hold budgets of
# 0 at port-fed pins reached 193 (166 at the repair stage), with its bottleneck in the south-west corner at (14.8,
# 25.1) um, where three delay chains of the west edge tree on M6 and M7 meet 93 hold buffers of the capture inputs.
# This stage takes up to 250 there, and the DRC count after detailed routing decides.
set route_overflow_limit [expr {max($route_overflow_limit, 250)}]
set overflow [route_globally 5_route]
if {$overflow > $route_overflow_limit} {
  save_stage 5_route_overflow
  error "route: global route overflow $overflow over the limit of $route_overflow_limit, database in 5_route_overflow.odb"
}
# The edge trees' leaves on the routed clock nets. The retune edits the database outside the resizer, which
# leaves the estimator's list of changed nets full, and the repair below then stopped with EST-0104 (inconsistent
# parasitics state). Only an estimate from placement empties that list, so one follows the retune.
estimate_parasitics -global_routing
report_port_skew 5_route_before_retune $port_skew_limit
global_route -start_incremental
retune_edge_leaves $port_skew_retune_limit $clock_delay_buffer
global_route -end_incremental -allow_congestion
estimate_parasitics -placement

# Repair on the route that detailed routing follows. Routed afresh, a few request wires from the front end took
# another way than at the repair stage and read up to 345 ps of setup and 49 ps of hold worse.
repair_on_global_route $global_route_setup_margin $hold_margin
check_placement -verbose

# Capture nets that the global router sent round the die or along M4 get planned guides, and detailed routing
# starts only when every capture net stays within the factor of its pin distance
plan_capture_guides $capture_detour_factor $capture_low_metal_limit
if {[check_capture_lengths 5_route $capture_detour_factor]} {
  save_stage 5_route_detour
  error "route: capture nets over $capture_detour_factor times their pin distance, database in 5_route_detour.odb"
}

save_stage 5_route
report_stage 5_route global_routing
report_port_skew 5_route $port_skew_limit
