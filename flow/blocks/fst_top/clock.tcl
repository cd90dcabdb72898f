# Top clock tree
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl
source flow/blocks/fst_top/setup.tcl
source flow/lib/spares.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/capture.tcl
source flow/blocks/fst_top/clock_top.tcl
source flow/blocks/fst_top/port_skew.tcl

open_top_stage $::env(BUILD)/3_place.odb
pad_spares
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers

# Partition and sensor clock pins stay off the clock net while the tree is built. Left on, the tree builder
# puts them on a macro tree of its own and balances it against the registers only roughly.
set partition_clocks [concat [detach_macro_clocks fst_bank clk] [detach_macro_clocks fst_front clk]]
set sensor_clock [detach_macro_clocks fst_sensor clk]

# Flops at the west and east edges get small trees of their own: the capture bus's first stage in the corners
# west of the banks, and its second stage with the export link's output register in the strip east of them. In
# the tree builder's one tree for all registers they came 75 to 100 ps after the mean, and they are port
# registers.
set west_flops {}
set east_flops {}
foreach upper {1 0} {
  foreach port_name [capture_half cap_in $upper] {
    lappend west_flops [capture_flop $port_name]
  }
  foreach port_name [capture_half cap_out $upper] {
    lappend east_flops [capture_flop $port_name]
  }
}
foreach port_name [export_ports] {
  set flop [capture_flop $port_name]
  lappend east_flops $flop [export_skid_flop $flop]
}

# Every other register behind a top port joins the tree of its nearer edge, found through the timing graph:
# the reset's input stage, the export counters behind exp_ready and the last flop of each scan chain. On the
# register tree they sat up to 62 ps off the mean, over the port-skew limit. Only registers on the ungated
# clock move; a gated one keeps its clock gate.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set die_middle [expr {([[[ord::get_db_block] getDieArea] xMin] + [[[ord::get_db_block] getDieArea] xMax]) / 2}]
set data_inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] {
  set name [get_property $port name]
  if {$name eq "scan_en" || [string match scan_in* $name]} continue
  set name
}]]
set port_pins [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set edge_flops [concat $west_flops $east_flops]
set added 0
foreach pin $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set flop [$iterm getInst]
  set clock_pin [$flop findITerm CLK]
  if {[[$flop getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} continue
  if {[lsearch -exact $edge_flops $flop] >= 0} continue
  lappend edge_flops $flop
  if {[[$flop getBBox] xMin] < $die_middle} {
    lappend west_flops $flop
  } else {
    lappend east_flops $flop
  }
  incr added
}
puts "clock: $added more port registers on the edge trees"
foreach flop [concat $west_flops $east_flops] {
  [$flop findITerm CLK] disconnect
}

# Register tree
# Leaf clusters are kept small: with the tree builder's 20 sinks over up to 50 um, eight clock pins of a bank's
# receive FIFO in the merge reached 75.5 ps of slew at TT, over the 60 ps limit.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
split_far_clock_sinks $clock_sink_reach
# The register tree's root stands near the die's middle, 170 um from the clock port. Unbuffered, that wire took a
# 300 um detour round the south edge at global route and came 415 ps late at SS, so it gets repeaters first. The
# delay buffers that balance the trees later go in at the port, in front of them.
set clock_trunk_segment 60
repair_clock_nets -max_wire_length $clock_trunk_segment
set_propagated_clock [all_clocks]
set core [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
# The spine at its widest, from the lower of the south banks' north edges to the higher of the north banks' south
# edges
set spine [list [expr {[$core yMax] / double($unit)}] [expr {[$core yMin] / double($unit)}]]
foreach bank [macros_of_master fst_bank] {
  set box [$bank getBBox]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    lset spine 0 [expr {min([lindex $spine 0], [$box yMax] / double($unit))}]
  } else {
    lset spine 1 [expr {max([lindex $spine 1], [$box yMin] / double($unit))}]
  }
}
set west_root [build_edge_tree $west_flops clock_west [expr {[$core xMin] / double($unit)}] $spine \
  $clock_root_buffer $clock_leaf_buffer]
set east_root [build_edge_tree $east_flops clock_east [expr {[$core xMax] / double($unit) - $east_column}] $spine \
  $clock_root_buffer $clock_leaf_buffer]
balance_edge_leaves $west_root $clock_delay_buffer
balance_edge_leaves $east_root $clock_delay_buffer
align_clock_trees $west_root $clock_root_buffer $clock_delay_buffer
align_clock_trees $east_root $clock_root_buffer $clock_delay_buffer

# The sensor's port is timed like a register, so its clock pin hangs at register depth
attach_macro_clocks $sensor_clock

# Clock gates in line with the ungated registers
balance_clock_gates clk $gate_delay_buffer

# Partition registers meet the top's registers
time_partition_clocks $partition_clocks $clock_root_buffer $clock_delay_buffer

# The tree builder can put a leaf buffer in the 2 um strip north of the keep-out, which has no rows, so the
# legaliser may carry a cell to the nearest row
detailed_placement -max_displacement [list $legal_reach $legal_reach]

# Port budgets count from the registers' mean clock arrival, so the SDC is read again once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
add_hold_delay_cells $hold_margin $hold_delay_cell $hold_setup_reserve
detailed_placement
check_placement -verbose

# Port registers off the mean, as sign-off measures them, with room for what the route adds
estimate_parasitics -placement
set port_skew [report_port_skew 4_cts $port_skew_limit]
if {$port_skew > $port_skew_limit - $port_skew_route_margin} {
  save_stage 4_cts_skew
  error [format "clock: port skew %.1f ps over %.1f ps less the route's margin of %.1f ps, database in 4_cts_skew.odb" \
    $port_skew $port_skew_limit $port_skew_route_margin]
}

save_stage 4_cts
report_stage 4_cts
report_clock_tree 4_cts
