# Front-end clock tree
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl
source flow/blocks/fst_front/setup.tcl
source flow/lib/spares.tcl

open_stage $::env(BUILD)/3_place.odb
pad_spares
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
split_far_clock_sinks $clock_sink_reach
detailed_placement

# Port budgets count from the registers' mean clock arrival, so the SDC is read again once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# The platform bars the HB delay cells along with the other *xp* sizes. Hold repair gets them back, because one
# delay cell does the work of several buffers.
unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
add_hold_delay_cells $hold_margin $hold_delay_cell $hold_setup_reserve
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
