# Top level settings, by stage

set design fst_top
set macros {}
set clock_period_ps 952

# Views below the top: partition abstracts from their own builds, and the sensor's written views
set partitions {fst_bank fst_front}
set partition_root build
if {[info exists ::env(PARTITION_ROOT)]} {
  set partition_root $::env(PARTITION_ROOT)
}
set sensor_views views

# Synthesis
set synth_vts {LVT RVT}
set flop_vt LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
# The export merge's grant: one copy for its control and one for every 16 lanes of its word multiplexer
set keep_registers {u_merge.grant u_merge.lane_grant}

# Physical stages
set flow_corners {ss ff}
set place_vts {LVT RVT}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# Floorplan
set core_margin 2.16
set port_buffer_column 3.024
set spine_height 12.96
# The spine under the east banks carries the receive FIFOs of banks 1 and 3 beside the requests to those banks and
# the FIFO outputs of banks 0 and 2 on their way to the merge. At 12.96 um its cells filled it and the global
# route overflowed on M4 and M6 along it, with detours round the die. The east banks move out by this much each.
set east_spine_offset 8.64
set plain_channel 4.32
# The east column holds the port buffers, capture stage 2 and the export merge's output buffer. At 7.56 um the
# merge's select paths failed setup by up to 69 ps, so the column keeps 12.96 um and stage 2 spreads across
# the whole strip east of the banks.
set east_column 12.96
set partition_halo 1.08
# The export link's output and skid registers spread from their pins 48 um west into the spine's east end
set export_register_reach 48.0
set export_register_lanes 9
set sensor_keepout 10.0
# The capture bus passes the keep-out on both sides. With the keep-out against the core's north edge every bit of
# the bus's north half went south of it, and the bits whose second stage lies further north climbed back in the
# east column or went round the die, some 500 um out of their way.
set sensor_north_strip 12.96
set sensor_corridor_layer M5
# M5 straps under the corridor end this far (um) short of the keep-out
set sensor_landing 2.0
# Capture bus drivers: the inverter behind each stage 1 flop drives about 125 um over a bank to the gap, and the
# repeater in the gap about 120 to 170 um to stage 2
set capture_inverter INVx6_ASAP7_75t_R
set capture_repeater BUFx6f_ASAP7_75t_R
# Capture bits cross the gap at least this far (um) from a bank's band of wide M6 supply straps
set capture_band_margin 0.6
set top_routing_layer M7
# Clock nets that drive no register (the trunks, roots and branches of the trees) route on M6 and M7. Routed on M4
# to M7, the east edge tree's 130 um trunk took M4 in the Release 2.0 development run (101.7 ps for that stage at
# FF against 61.0 ps on M6 and M7 in Release 1.1), and the port registers behind it came 56 to 63 ps after the mean.
set clock_routing_layers M6-M7

# Power grid and bumps
# The top's rows and channels keep the M6 and M7 straps of the first routed top. Over a partition, M7 is three
# times as dense and a band of wide M6 straps crosses its middle.
set mesh_m6_width 0.288
set mesh_m6_spacing 0.096
set mesh_m6_pitch 10.8
set mesh_m6_offset 1.5
set mesh_m7_width 0.544
set mesh_m7_spacing 0.128
set mesh_m7_pitch 10.8
set mesh_m7_offset 1.5
set band_width 0.544
set band_spacing 0.128
set partition_m7_pitch 3.6
# The partitions' grids stop 0.96 um from them, inside their 1.08 um placement halo. At the full halo the rail of
# the row along a partition's edge got no via from M5, and the cells in that row drew their supply along the rail.
set partition_grid_halo 0.96
# M8 and M9 carry no top signal. VDD and VSS straps alternate every 2 um on M8 and every 4 um on M9.
set mesh_m8_width 0.96
set mesh_m8_pitch 4.0
set mesh_m9_width 2.0
set mesh_m9_pitch 8.0
# Bump sites are 20 um apart both ways, so 16 um pads keep 4 um between them. Each pad is fed at three points
# along its M9 strap.
set bump_pitch 20.0
set bump_pad 16.0
set bump_feed_offsets {-6.0 0.0 6.0}

# Macro grid: the least common multiple of the site width and the M5 pitch in x, of the row height and the M4 pitch in y
set macro_grid_x 0.432
set macro_grid_y 2.16

# Scan: eight top chains, each partition bringing four segments
set scan_chains 8
set scan_segments_per_partition 4
# The sensor's test guard stays off the chains, so that no pattern can load it and open the command pins
set scan_plain_flops {u_sensor_port.guard_count*}

# Placement
# Below about 0.55 the placer spreads the export merge, whose round-robin select fans out to 128 bits, and
# setup fails (-15 ps at 0.50, -175 ps at 0.40, -239 ps at the uniform 0.25).
set place_density 0.60
set widest_empty 12.0

# Clock tree and repair
# Legalisation after the tree and after repair may move a cell this far (um), from over a bank to its edge
set legal_reach 70
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
# Registers farther than this from their leaf buffer (um) get a leaf buffer of their own
set clock_sink_reach 25
# Sign-off's limit on a port register's clock arrival off the registers' mean: 5% of the period
set port_skew_limit 47.6
# The extracted route put the worst port register up to 13 ps further from the mean than the clock stage's
# placement estimate (23.9 ps at SS after the tree, 36.4 ps extracted), so the tree keeps this much in hand
set port_skew_route_margin 15
# The route stage retunes the edge trees' leaf delay chains on global-route estimates while a port register is
# further than this from the mean (ps)
set port_skew_retune_limit 16
# Clock gates, the register tree's root and early partition pins are delayed by the tree's leaf cell
set gate_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
# Setup read about 20 ps worse at global route than at placement parasitics on the partitions
set route_setup_margin 20
# Hold is repaired to 15 ps beyond zero, as in the partitions: the routed hold reads up to 10 ps worse than the
# global-route estimate, and flat timing reads hold inside a block 4 to 6 ps worse than its timing model.
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
set hold_setup_margin 60
set hold_delay_cell HB1xp67_ASAP7_75t_R
set hold_setup_reserve 55

# Global route
# The layer adjustments of the route stages are in routing.tcl. global_route.tcl, the diagnostic route of the
# placed top, takes one adjustment on every layer.
set route_adjustment 0.25
# A capture net runs at most this factor of its pin distance. The straight route of a bit that turns at stage 2
# is about 1.1 times its pin distance, and the detours round the die's edge were 2 to 4 times.
set capture_detour_factor 1.5
# Longest run of a repeated capture net on M4 and below (um). A gap repeater's net routed 172 um on M4 over bank 1
# reached its flop with 405 ps of slew at SS, over the 320 ps limit. M6 and M7 are wider and carry it further.
set capture_low_metal_limit 60.0
# Detailed routing starts from a global route with at most this overflow, which the detailed router mends
# locally. The route stage stops above it.
set route_overflow_limit 100
# repair_design keeps slew this far (%) under the Liberty limit, because routed wires read slower than their estimate
set slew_margin 20
# Routed and extracted setup read 9 to 11 ps worse than the global-route estimate on the partitions
set global_route_setup_margin 12

# Fill, in each Vt flavour of the placement, since the filler must match the implant of its neighbours
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# ECO: margins left on extracted parasitics
set eco_hold_margin 8
set eco_setup_margin 4

# Floorplan targets for the floorplan check
# The utilization range keeps the die from growing round its partitions, since the top's cells are a small
# share of it, and keeps the placer's spread density within reach. The aspect range brackets the specification's 1.2.
set utilization_range {15.0 45.0}
set aspect_range {1.1 1.3}
set macro_orientations {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX u_front R0 u_sensor R0}
set pin_sides {desc_* west cap_in_* west clk west rst_n west scan_en west scan_in* west \
  exp_* east cap_out_* east scan_out* east}
