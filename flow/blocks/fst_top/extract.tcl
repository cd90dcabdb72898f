# Parasitics of the routed top, in a session of their own, since extraction drops the detailed router's patches
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/eco.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/port_skew.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_detail.odb
set_propagated_clock [all_clocks]

extract_routed $::env(BUILD)/5_extract.spef
read_corner_spef $::env(BUILD)/5_extract.spef
report_stage 5_extract extracted
report_port_skew 5_extract $port_skew_limit
