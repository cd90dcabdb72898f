# Bank placement
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/blocks/fst_bank/setup.tcl
source flow/lib/spares.tcl
source flow/blocks/fst_bank/spares.tcl

open_stage $::env(BUILD)/2_floorplan.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Spare cells, before stitching so that their flops join the chains
place_spares $spare_plan

# Scan chains by location
scan_stitch_chains $scan_chains scan_in scan_out $scan_edge

# Port buffers and electrical repair
# buffer_ports and repair_design pass over a net under case analysis, which would leave scan_en unbuffered with
# thousands of loads. Its case analysis is lifted while they run, and the constraints are read again after.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
read_constraints

# Setup repair and legal placement
detailed_placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

save_stage 3_place
report_stage 3_place
