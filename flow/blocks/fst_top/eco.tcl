# Top ECO on the routed database: a repair round on the parasitics of the extract stage that routes only what it
# changed and keeps the clock nets' wires, fill, the final database and DEF, then its parasitics and netlist
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl

source flow/blocks/fst_top/setup.tcl
source flow/lib/spares.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/routing.tcl
source flow/blocks/fst_top/port_skew.tcl
source flow/blocks/fst_top/eco_route.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_detail.odb
pad_spares
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_thread_count 8

# Delay cells for the last hold endpoints, shortest first, LVT ahead of RVT as in the partitions
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}

# Placement estimates under the extracted parasitics
# Without a source of estimates the resizer times every net that the repair round makes with no wire at all. In
# one run a hold buffer that it put into the export ready net was estimated to leave 60 ps of setup and came out
# at -50 ps once routed. Every net is therefore estimated from placement first, and the extracted parasitics read
# next replace the estimates wherever a net keeps its wires.
estimate_parasitics -placement

# Slew margin of the round (percent of the limit). Its parasitics are extracted, as sign-off's are, so the margin
# stands only for the difference between the two extractions; the route stage's 20% stands for the estimate.
set eco_slew_margin 5
# Sites kept free on either side of each new cell, so that none takes a neighbour's pin access
set eco_pad_sites 1

top_eco_repair $::env(BUILD)/5_extract.spef $eco_slew_margin $eco_pad_sites

# Scan input buffers to LVT
# Each scan input reaches a partition's first scan flop through that partition's hold buffers, and the flow times
# the path on the partition's timing model. In func mode, flat timing of both levels read scan_in[4] and scan_in[7]
# into bank 2 1.7 ps short at SS, where the models read +54 ps. The LVT twin of each scan input's port buffer keeps
# its footprint and wires, and lifted flat timing at SS to +16.4 ps with hold at FF unchanged.
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^BUF.*_ASAP7_75t_R$} $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master {_L}]]
    incr swapped
  }
}
puts "eco: $swapped scan input buffers swapped to their LVT twins"

eco_finish
set line "eco: mean register clock arrival at $flow_corners:\
  [lmap corner $flow_corners {format %.1f [mean_clock_arrival clk $corner]}] ps on the final database"
puts $line
set report [open $::env(BUILD)/reports/6_final.eco.rpt a]
puts $report $line
close $report
report_port_skew 6_final $port_skew_limit
write_verilog $::env(BUILD)/6_final.v
