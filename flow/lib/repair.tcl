# Timing repair procs shared by the tree, global route and ECO stages

# Delay cells at the hold endpoints that repair_timing leaves (RSZ-0064 and RSZ-0066). On the partitions these are
# mostly input pins whose register is clocked after the mean at FF. Each round puts one cell in front of every
# endpoint still below margin (ps) whose setup slack is at least reserve (ps), which covers the cell at SS. Before
# legalisation the new wires are not seen, so the tree and route stages take one round each and the ECO, on
# extracted parasitics, takes the rest. The endpoints are listed before any change, because OpenSTA's path objects
# do not survive the next timing update. insert_buffer stops in the legaliser here (signal 8 in pointOffMacro), so
# the cells are connected by odb and legalised by the caller.
proc add_hold_delay_cells {margin cell reserve {rounds 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold_delay_(\d+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
    set placed 0
    foreach name $endpoints {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < $reserve} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set source [$iterm getNet]
      set delay [odb::dbInst_create $block $master hold_delay_$index]
      set net [odb::dbNet_create $block hold_delay_${index}_net]
      incr index
      $iterm disconnect
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      $iterm connect $net
      set box [$iterm getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      incr added
      incr placed
    }
    if {!$placed} break
  }
  puts "repair: $added delay cells at hold endpoints"
  return $added
}

# Legaliser reach beyond its default of 500 sites and 100 rows, where the level sets legalizer_max_displacement
proc legalizer_reach {} {
  if {[info exists ::legalizer_max_displacement]} {
    return [list -max_displacement $::legalizer_max_displacement]
  }
  return {}
}

# One round of repair on global-route parasitics, rerouting only what changed. Setup repair keeps the hold buffers
# of the tree stage, which it would otherwise take out again on input pins.
proc repair_on_global_route {setup_margin hold_margin} {
  global slew_margin hold_cells hold_setup_margin hold_delay_cell hold_setup_reserve
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  add_hold_delay_cells $hold_margin $hold_delay_cell $hold_setup_reserve
  detailed_placement {*}[legalizer_reach]
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/reports/5_route.congestion.rpt
}
