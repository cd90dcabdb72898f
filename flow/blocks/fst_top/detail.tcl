# Top detailed route
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers

# Detailed route on the guides of the global route, M2 to M7, on eight threads, since it is most of the top's run
set_thread_count 8
detailed_route -output_drc $::env(BUILD)/reports/5_detail.drc.rpt -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF has no antenna rules, so this only confirms that nothing is reported
check_antennas -report_file $::env(BUILD)/reports/5_detail.antenna.rpt

save_stage 5_detail
report_stage 5_detail global_routing
