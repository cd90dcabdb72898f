# Bank clock tree
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl
source flow/blocks/fst_bank/setup.tcl
source flow/lib/spares.tcl

open_stage $::env(BUILD)/3_place.odb
pad_spares
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# SRAM clock pins stay off the clock net while the tree is built, so that the SRAMs get no macro tree of their own
set sram_clocks [detach_macro_clocks fakeram_256x128 clk]

# Ungated registers on a root buffer of their own
# Every gated branch passes an ICG below the trunk. The ungated registers get a buffer of like drive and Vt at that
# depth, so the tree builder balances the gates and this buffer as alike sinks. Without it the ungated branch was
# matched to the gates by a chain of six delay buffers at the clock port.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ungated_root [odb::dbInst_create $block [[ord::get_db] findMaster $ungated_root_cell] clk_ungated_root]
set ungated_net [odb::dbNet_create $block clk_ungated]
$ungated_net setSigType CLOCK
set xs {}
set ys {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set box [$iterm getBBox]
  lappend xs [$box xMin]
  lappend ys [$box yMin]
  $iterm disconnect
  $iterm connect $ungated_net
}
[$ungated_root findITerm A] connect $clock_net
[$ungated_root findITerm Y] connect $ungated_net
# The tree builder puts the root of the registers' tree at the centre of their extent, so the buffer goes there too
$ungated_root setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
$ungated_root setPlacementStatus PLACED
detailed_placement
puts "clock: [llength $xs] ungated registers behind [$ungated_root getName]"

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
split_far_clock_sinks $clock_sink_reach
attach_macro_clocks $sram_clocks $sram_clock_levels_up

# Clock gates in line with the ungated registers
set_propagated_clock [all_clocks]
balance_clock_gates clk $gate_delay_buffer
detailed_placement

# Port budgets count from the registers' mean clock arrival, so the SDC is read again once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# The platform bars the HB delay cells along with the other *xp* sizes. Hold repair gets them back, because one
# delay cell does the work of several buffers where the SRAM inputs need 50 ps of hold.
unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
add_hold_delay_cells $hold_margin $hold_delay_cell $hold_setup_reserve
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
