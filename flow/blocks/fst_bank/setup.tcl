# Bank partition settings, by stage

set design fst_bank
set macros {fakeram_256x128}
set sram_count 4
set clock_period_ps 952

# Synthesis
set synth_vts {LVT RVT}
set flop_vt LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
# One forward select a way, each driving its own 128 mux inputs
set keep_registers {a_forward}

# Physical stages
set flow_corners {ss ff}
set place_vts {LVT RVT}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# Floorplan: four SRAMs in a row along the north edge, each with a plain channel on its pin edge, logic band and
# pins south
set utilization 0.52
set sram_channel 12.0
# Rows between the two middle channels, so that they don't join into one plain area
set sram_strip 4.32
set sram_halo 1.0
set core_margin 1.08
set pin_sides {* bottom}
set top_routing_layer M5

# Scan
set scan_chains 4
set scan_edge bottom

# Placement
set place_density 0.62

# Clock tree and repair
# The SRAMs hang on the clock root. Their clock pins lie at the far end of the channels, where 86 um of wire
# into a 25 fF pin takes about 85 ps, so from the root they still arrive about 15 ps before the registers at FF
# and 80 ps before them at SS. That eases their 50 ps input hold, and the read path gets the lead at SS.
set sram_clock_levels_up root
# Hold is repaired to 15 ps beyond zero here and at global route. The routed and extracted hold read up to 10 ps
# worse than the global-route estimate, and flat timing across the levels reads hold inside a block 4 to 6 ps worse.
set hold_margin 15
# Setup read about 20 ps worse at global route than at placement parasitics, so repair after the tree keeps that much.
set route_setup_margin 20
# Clock gates are delayed by this buffer, the tree's leaf cell, until their registers meet the ungated ones.
set gate_delay_buffer BUFx4f_ASAP7_75t_L
# Root buffer of the ungated registers, in place of a clock gate. Into 2.5 fF it takes 31 ps at SS and 15 ps at FF,
# and ICGx1_ASAP7_75t_R takes 33 ps and 15 ps. A gate held open would match it exactly, but OpenSTA passes no rising
# edge through an ICG whose ENA is tied high, so every stage would leave those registers untimed.
set ungated_root_cell BUFx2_ASAP7_75t_R
# Sink clusters of at most six registers and 45 um. With the tree builder's own choice of ten and 50 um, each
# second-level buffer of the ungated tree drove up to 16 leaf buffers across a quarter of the bank, and the wires into
# its leaf buffers took 39 ps on average (57 ps at most), which is the same at SS and FF. Its port registers came on
# the mean at SS and 17 ps after it at FF.
set clock_cluster_size 6
set clock_cluster_diameter 45
# Hold repair takes the two smallest delay cells only. Given HB4 it puts 85 ps of SS delay on an input pin that
# needed 15 ps at FF, which broke setup there.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
# repair_timing weighs the setup cost of a hold cell at the hold corner, where the cell is 2 to 2.5 times faster
# than at SS: on the bank it put two HB2 cells (142 ps at SS) on an input pin with 96 ps of setup slack. Its hold
# repair therefore keeps this much setup slack (ps).
set hold_setup_margin 60
# A hold endpoint that repair leaves gets this delay cell if its setup slack is at least the reserve (ps), which
# covers the cell at SS
set hold_delay_cell HB1xp67_ASAP7_75t_R
set hold_setup_reserve 55

# Registers farther than this from their leaf buffer (um) get a leaf buffer of their own
set clock_sink_reach 25

# Global route
set route_adjustment 0.25
# Routed and extracted setup read 9 to 11 ps worse than the global-route estimate on the first routed partitions
set global_route_setup_margin 12
# repair_design keeps slew this far (%) under the Liberty limit of 320 ps, because routed wires read slower than
# their estimate (9% over the limit on the bank's SRAM data inputs)
set slew_margin 20
# Rows stop at the SRAM halo outside the strip, so repair can put a buffer for a wire over an SRAM where no row is,
# and the nearest row in the strip may lie 28 um off. The legaliser may therefore look 54 um (1,000 sites, 200 rows)
# each way, where its default of 27 um failed on one such buffer.
set legalizer_max_displacement {1000 200}

# Fill, in each Vt flavour of the placement, since the filler must match the implant of its neighbours
set fill_cells [concat {*}[lmap vt $place_vts {
  list FILLERxp5_ASAP7_75t_[kit_vt_suffix $vt] FILLER_ASAP7_75t_[kit_vt_suffix $vt]
}]]

# ECO
# Hold and setup are left with these margins on extracted parasitics, since flat timing reads hold inside a block
# 4 to 6 ps worse.
set eco_hold_margin 8
set eco_setup_margin 4
