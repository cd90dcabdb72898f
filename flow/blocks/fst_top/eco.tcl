# Top ECO on the routed database: a repair round on the parasitics of the extract stage, fill, the final database
# and DEF, then its parasitics and netlist
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl

# The router's error carries only its code, so the pins without an access point are read from its output. Their
# nets lose their wires and the route runs again. Seen on a scan flop's SE pin beside the round's new cells.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route -output_drc $report -verbose 1]} message]} {
      return
    }
    if {$attempt >= 5 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [dict create]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {![dict size $nets]} {
      error "eco: DRT-1231 on pins not found in the database: [regexp -all -inline {Pin \S+ does not have access point} $output]"
    }
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: DRT-1231 on [join [dict keys $nets] {, }], routing again"
  }
}
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/routing.tcl
source flow/blocks/fst_top/port_skew.tcl

set ::clock_tree_built 1
open_top_stage $::env(BUILD)/5_detail.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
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

eco_repair $::env(BUILD)/5_extract.spef
eco_finish
report_port_skew 6_final $port_skew_limit
write_verilog $::env(BUILD)/6_final.v
