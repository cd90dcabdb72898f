# Top floorplan
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/capture.tcl

set netlist $::env(BUILD)/1_synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
open_top_stage $netlist
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Partitions and sensor
set banks [macros_of_master fst_bank]
set fronts [macros_of_master fst_front]
set sensors [macros_of_master fst_sensor]
if {[llength $banks] != 4 || [llength $fronts] != 1 || [llength $sensors] != 1} {
  error "floorplan: expected 4 banks, 1 front end and 1 sensor, found [llength $banks], [llength $fronts] and [llength $sensors]"
}
set front [lindex $fronts 0]
set sensor [lindex $sensors 0]
lassign [master_size fst_bank] bank_width bank_height
lassign [master_size fst_front] front_width front_height
lassign [master_size fst_sensor] sensor_width sensor_height

# Outline
# Columns from west to east: port buffers, front end, plain channel, bank, sensor gap, bank, plain channel,
# export column.
# Rows from south to north: mirrored banks, spine, banks. The sensor gap is exactly as wide as the keep-out.
# The east banks stand farther from the spine than the west ones, so the spine is wider east of the gap.
set west $core_margin
set south $core_margin
set front_west [snap_up [expr {$west + $port_buffer_column}] $macro_grid_x]
set bank_west [snap_up [expr {$front_west + $front_width + $plain_channel}] $macro_grid_x]
set gap_west [expr {$bank_west + $bank_width}]
set sensor_west [snap_up [expr {$gap_west + $sensor_keepout}] 0.048]
set bank_east [snap_up [expr {$sensor_west + $sensor_width + $sensor_keepout}] $macro_grid_x]
set column_west [expr {$bank_east + $bank_width + $plain_channel}]
set east [snap_up [expr {$column_west + $east_column}] 0.054]
set east_spine_south [snap_up [expr {$south + $bank_height}] $macro_grid_y]
set spine_south [expr {$east_spine_south + $east_spine_offset}]
set spine_north [snap_up [expr {$spine_south + $spine_height}] $macro_grid_y]
set east_spine_north [expr {$spine_north + $east_spine_offset}]
set north [snap_up [expr {$east_spine_north + $bank_height}] 0.27]
set die_east [expr {$east + $core_margin}]
set die_north [expr {$north + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_east $die_north] \
  -core_area [list $west $south $east $north]
make_kit_tracks

# Scan flops
scan_swap_flops scan_en

# The sensor's test guard goes back to plain flops, off the chains
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^SDFHx([1-3])_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $scan_plain_flops {string match $pattern $name}] 1] < 0} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr kept
}
puts "scan: $kept flops kept without scan"

# Front end on the spine at the west edge
set spine_middle [expr {($spine_south + $spine_north) / 2}]
set front_south [snap_down [expr {$spine_middle - $front_height / 2}] $macro_grid_y]
set front_north [expr {$front_south + $front_height}]
place_macro_at $front $front_west $front_south R0

# Banks
# The south row is mirrored (MX), so every bank has its pin edge on the spine.
place_macro_at [lindex $banks 0] $bank_west $spine_north R0
place_macro_at [lindex $banks 1] $bank_east $east_spine_north R0
place_macro_at [lindex $banks 2] $bank_west [expr {$south + $east_spine_offset}] MX
place_macro_at [lindex $banks 3] $bank_east $south MX

# Sensor in the north gap, pins south toward its interface logic
# The keep-out stops a strip of rows short of the core's north edge, at least one bump pad wide, so that the
# bump lattice has a row of VDD and VSS bumps north of it.
set north_strip [expr {max($sensor_north_strip, $bump_pad + 0.1)}]
set sensor_south [snap_down [expr {$north - $north_strip - $sensor_keepout - $sensor_height}] 0.048]
place_macro_at $sensor $sensor_west $sensor_south R0
set sensor_east [expr {$sensor_west + $sensor_width}]
set sensor_north [expr {$sensor_south + $sensor_height}]
set keepout [list [expr {$sensor_west - $sensor_keepout}] [expr {$sensor_south - $sensor_keepout}] \
  [expr {$sensor_east + $sensor_keepout}] [expr {$sensor_north + $sensor_keepout}]]
lassign $keepout keepout_west keepout_south keepout_east keepout_north
puts [format "floorplan: sensor at %.3f %.3f, keep-out %.3f %.3f %.3f %.3f" $sensor_west $sensor_south {*}$keepout]

# Sensor keep-out: no standard cells
set dbu_keepout [lmap value $keepout {expr {round($value * $unit)}}]
odb::dbBlockage_create $block {*}$dbu_keepout

# Rows out of the keep-out
# tapcell cuts rows round the macros with one halo for all of them, so the keep-out is cut out first. Rows left
# between the keep-out and the core's north edge go too when they are thinner than a macro grid step: the mesh
# puts no M5 strap in so short a strip, and their rails would float.
set cut_north [lindex $dbu_keepout 3]
if {$north - $keepout_north < $macro_grid_y} {
  set cut_north [expr {round($north * $unit)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $dbu_keepout 1] || [$box yMin] >= $cut_north} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set row_west [$box xMin]
  set row_east [$box xMax]
  set row_south [$box yMin]
  odb::dbRow_destroy $row
  set sites_west [expr {([lindex $dbu_keepout 0] - $row_west) / $site_width}]
  set east_start [expr {$row_west + (([lindex $dbu_keepout 2] - $row_west + $site_width - 1) / $site_width) * $site_width}]
  set sites_east [expr {($row_east - $east_start) / $site_width}]
  if {$sites_west > 0} {
    odb::dbRow_create $block ${name}_west $site $row_west $row_south $orient HORIZONTAL $sites_west $site_width
  }
  if {$sites_east > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_south $orient HORIZONTAL $sites_east $site_width
  }
}

# Rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Top pins
# Descriptor pins face the front end's own descriptor pins. Each half of the capture bus enters on the west
# edge beside the front end and leaves on the east edge over the height of its row of banks, in bit order, so
# the bits fan out over the banks on M6 with little crossing. The clock enters at the spine and exports leave
# east beside the merge, between the two halves. The rest go where the pin placer puts them.
set m4_pitch 0.048
set m4_offset 0.012
set pin_size {0.240 0.024}
proc on_m4_track {y} {
  global m4_pitch m4_offset
  return [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
}

foreach iterm [$front getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match desc_* $name]} continue
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  place_pin -pin_name $name -layer M4 -location [list 0 [on_m4_track $y]] -pin_size $pin_size -force_to_die_boundary
}

# Exports take the east edge within 4 um of the spine, and capture stage 2 the rest of it
set pin_margin 2.0
set export_span 4.0
foreach upper {1 0} {
  set ins [capture_half cap_in $upper]
  set outs [capture_half cap_out $upper]
  if {$upper} {
    set in_span [list [expr {$front_north + $pin_margin}] [expr {$north - $pin_margin}]]
    set out_span [list [expr {$east_spine_north + $export_span + $pin_margin}] [expr {$north - $pin_margin}]]
  } else {
    set in_span [list [expr {$south + $pin_margin}] [expr {$front_south - $pin_margin}]]
    set out_span [list [expr {$south + $pin_margin}] [expr {$east_spine_south - $export_span - $pin_margin}]]
  }
  foreach port_names [list $ins $outs] span [list $in_span $out_span] x [list 0 $die_east] {
    lassign $span low high
    set pitch [expr {floor(($high - $low) / [llength $port_names] / $m4_pitch) * $m4_pitch}]
    foreach port_name $port_names {
      place_pin -pin_name $port_name -layer M4 -location [list $x [on_m4_track $low]] -pin_size $pin_size \
        -force_to_die_boundary
      set low [expr {$low + $pitch}]
    }
  }
}

proc edge_range {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en scan_in[*]}] \
  -region [edge_range left [expr {$spine_south - 10}] [expr {$spine_north + 10}]]
set_io_pin_constraint -pin_names [get_ports {exp_ready scan_out[*]}] \
  -region [edge_range right [expr {$east_spine_south - $export_span}] [expr {$east_spine_north + $export_span}]]

# Export pins in bit order over their whole band, so that their flops meet the capture stage's flops north and
# south. Left to the pin placer they were packed into 12 um of the band's 38 um, which left a 16 um square of
# the east strip without top logic.
set low [expr {$east_spine_south - $export_span}]
set high [expr {$east_spine_north + $export_span}]
set export_names [export_ports]
set pitch [expr {floor(($high - $low) / ([llength $export_names] + 8) / $m4_pitch) * $m4_pitch}]
foreach port_name $export_names {
  place_pin -pin_name $port_name -layer M4 -location [list $die_east [on_m4_track $low]] -pin_size $pin_size \
    -force_to_die_boundary
  set low [expr {$low + $pitch}]
}
# The descriptor pins take every fourth or fifth M4 track beside the front end, so the clock and control
# pins between them need a minimum distance of one track.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Capture stages beside their pins
# The placer's fences failed on this floorplan (GPL-0305, with a negative target density in every region),
# so the two stages are placed by script instead, row by row next to their pins.
# Stage 1 fills the areas north and south of the front end across their width, and stage 2 the strip east of
# the banks, which would otherwise be the widest channels without top logic.
set stage1_x [expr {$west + $port_buffer_column}]
set stage2_x [expr {$east - $port_buffer_column}]
set corner_width [expr {$bank_west - $partition_halo - $stage1_x}]
set strip_width [expr {$stage2_x - $column_west + $plain_channel - $partition_halo}]
# The export link's output register and its skid entries stand at the pins too. Placed freely, the output
# register sat with the merge in the sensor gap, 140 um from its pins, and its wires and those of the skid
# entries, spread between the two, ran along the spine.
# They reach into the east end of the spine, which the merge, now clear of its select paths, no longer fills.
place_capture_flops [export_ports] $stage2_x east $export_register_reach $export_register_lanes export_skid_flop
foreach upper {1 0} {
  place_capture_flops [capture_half cap_in $upper] $stage1_x west $corner_width [expr {int(ceil($corner_width / 10.0))}]
  place_capture_flops [capture_half cap_out $upper] $stage2_x east $strip_width 2
}

# Capture repeater plan: the north half crosses the gap between the spine and the core's north edge, round the
# keep-out, the south half between the core's south edge and the spine
# The front end's link pins span 64 um of its east edge, and those links run east on M6 over the west banks
# until they reach the spine. Capture bits that crossed in that band found M6 full, and about 20 of them were
# routed round the die's north or south edge on M3 to M5, up to 445 um for 137 um (770 ps of slew). So the
# crossing rows keep a channel's width clear of the band on both sides.
set links_south $north
set links_north $south
foreach iterm [$front getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
  set box [$iterm getBBox]
  if {[$box xMax] < [[$front getBBox] xMax]} continue
  set links_south [expr {min($links_south, [$box yMin] / double($unit))}]
  set links_north [expr {max($links_north, [$box yMax] / double($unit))}]
}
puts [format "floorplan: front end link pins from %.3f to %.3f um" $links_south $links_north]
# Bands of wide M6 supply straps that power.tcl lays across the middle of each bank's supply pins, with a GCell
# and more either side, which no capture bit crosses in
set supply_bands {}
foreach bank_name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set supply_south ""
  set supply_north ""
  foreach iterm [[$block findInst $bank_name] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set box [$iterm getBBox]
    set supply_south [expr {$supply_south eq "" ? [$box yMin] : min($supply_south, [$box yMin])}]
    set supply_north [expr {$supply_north eq "" ? [$box yMax] : max($supply_north, [$box yMax])}]
  }
  set middle [expr {($supply_south + $supply_north) / 2.0 / $unit}]
  set reach [expr {2 * ($band_width + $band_spacing) + $capture_band_margin}]
  lappend supply_bands [list [expr {$middle - $reach}] [expr {$middle + $reach}]]
}
puts "floorplan: capture bits cross outside the supply bands [join [lmap band $supply_bands {
  format {%.2f-%.2f} {*}$band}] {, }] um"
set gap_lanes [list [expr {$gap_west + $partition_halo + 0.5}] [expr {$bank_east - $partition_halo - 0.5}] 4]
set exit_x [expr {$bank_west - $partition_halo}]
place_capture_repeaters [capture_half cap_out 1] {*}$gap_lanes \
  [expr {max($east_spine_north, $links_north + $plain_channel)}] $north $exit_x $supply_bands
place_capture_repeaters [capture_half cap_out 0] {*}$gap_lanes \
  $south [expr {min($east_spine_south, $links_south - $plain_channel)}] $exit_x $supply_bands

# Power grid
source flow/blocks/fst_top/power.tcl

# Sensor keep-out: routing blockage on M1 to M7 for every net but the sensor's own
source flow/blocks/fst_top/keepout.tcl

# Every supply net reaches its bumps. Most cells are not placed yet, so only the shapes are checked here.
foreach net {VDD VSS VDDA} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan
report_stage 2_floorplan none
