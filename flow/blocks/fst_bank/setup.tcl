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
# Hold is repaired to 10 ps beyond zero because flat timing across the levels reads hold inside a block a few ps worse.
set hold_margin 10
# Setup read about 20 ps worse at global route than at placement parasitics, so repair after the tree keeps that much.
set route_setup_margin 20
# Clock gates are delayed by this buffer, the tree's leaf cell, until their registers meet the ungated ones.
set gate_delay_buffer BUFx4f_ASAP7_75t_L
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Global route
set route_adjustment 0.25

# Fill, in each Vt flavour of the placement, since the filler must match the implant of its neighbours
set fill_cells [concat {*}[lmap vt $place_vts {
  list FILLERxp5_ASAP7_75t_[kit_vt_suffix $vt] FILLER_ASAP7_75t_[kit_vt_suffix $vt]
}]]

# ECO
# Hold is left with this margin on extracted parasitics, since flat timing reads hold inside a block 4 to 6 ps worse.
set eco_hold_margin 6
# A hold endpoint that repair leaves gets this delay cell if its setup slack is at least the reserve (ps), which
# covers the cell at SS.
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_setup_reserve 60
