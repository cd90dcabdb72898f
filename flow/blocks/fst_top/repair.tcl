# Top repair on global-route estimates
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/repair.tcl
source flow/blocks/fst_top/setup.tcl
source flow/lib/spares.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/routing.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/4_cts.odb
pad_spares
set_propagated_clock [all_clocks]
route_globally 5_repair

# Repair on routed estimates. A second global route in the same session counts the first one's wires again, so
# the route stage routes the repaired database afresh.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $global_route_setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
add_hold_delay_cells $hold_margin $hold_delay_cell $hold_setup_reserve

# repair_design puts repeaters of long nets where the wire runs, over the banks, which have no rows, so the
# legaliser may carry a cell to the nearest channel or spine
detailed_placement -max_displacement [list $legal_reach $legal_reach]
check_placement -verbose

save_stage 5_repair
report_stage 5_repair global_routing
