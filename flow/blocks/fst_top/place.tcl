# Top placement: global placement, scan stitching, repair and legal placement
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/capture.tcl
source flow/blocks/fst_top/scan_top.tcl
source flow/lib/spares.tcl
source flow/blocks/fst_top/spares.tcl

open_top_stage $::env(BUILD)/2_floorplan.odb
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Capture and export flops, fixed at floorplan, may now be resized
release_edge_flops

# Spare cells, before stitching so that their flops join the chains
place_spares $spare_plan

# Scan chains by location
stitch_top_scan

# Port buffers and electrical repair
# Parasitics are estimated again first, because the chains and port buffers added nets after global placement.
# Without it repair_design saw one slew violation where the same placement holds about forty (scan wires and
# the capture bus's first stage at up to 670 ps).
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Setup repair and legal placement
detailed_placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

# Every cell's supply pins reach the bumps
foreach net {VDD VSS VDDA} {
  check_power_grid -net $net
}

save_stage 3_place
report_stage 3_place
