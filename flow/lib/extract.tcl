# Parasitics of a level's routed database, in a session of its own: LEVEL names the level, and the routed and
# extracted timing goes to reports/5_extract.rpt
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/eco.tcl
source flow/blocks/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD)/5_detail.odb
set_propagated_clock [all_clocks]

# The database stays unwritten, since extraction drops the detailed router's patches from it
extract_routed $::env(BUILD)/5_extract.spef
read_corner_spef $::env(BUILD)/5_extract.spef
report_stage 5_extract extracted
