# Bank floorplan
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/blocks/fst_bank/setup.tcl

open_stage $::env(BUILD)/1_synth.v

# Outline
# The four SRAMs stand in a row under the north edge, each with its own plain channel on its pin edge, and the
# logic band below takes most of the cell area. Compare, update and export each gather all four ways, so the
# datapath cannot be split by pair: every SRAM pin net has to reach the band, and a channel of its own keeps
# each mouth to one SRAM's 267 nets. A strip of rows between the two middle channels holds cells of ways 1 and 2.
lassign [master_size fakeram_256x128] sram_width sram_height
set slot_width [expr {$sram_width + $sram_channel}]
set core_width [snap_up [expr {4 * $slot_width + $sram_strip}] 0.054]
set strip_area [expr {($core_width - 4 * $slot_width) * ($sram_height + $sram_halo)}]
set cell_area [netlist_cell_area]
set band_height [expr {($cell_area / $utilization - $strip_area) / $core_width}]
set core_height [snap_up [expr {$sram_height + $sram_halo + $band_height}] 0.27]
puts [format "floorplan: %.0f um2 of cells, core %.3f x %.3f um, band %.1f um" $cell_area $core_width $core_height \
  $band_height]

set west $core_margin
set south $core_margin
set east [expr {$west + $core_width}]
set north [expr {$south + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$east + $core_margin}] [expr {$north + $core_margin}]] \
  -core_area [list $west $south $east $north]
make_kit_tracks

# Scan flops
scan_swap_flops scan_en

# SRAMs
# From west to east: SRAM (MY), channel, SRAM (MY), channel, strip, channel, SRAM (R0), channel, SRAM (R0). Every
# pin edge faces a channel of its own, and the pinless backs of the outer SRAMs are the bank's west and east
# edges, so no plain channel of the bank meets a neighbour's empty area in the top. Only R0 and MY keep the M4
# pins horizontal, with rd_out (lowest 37 um) toward the band. The SRAMs sit on a multiple of the M4 pitch
# (48 nm), which puts their pins on track.
set srams [macros_of_master fakeram_256x128]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 SRAMs, found [llength $srams]"
}
set sram_y [snap_down [expr {$north - $sram_height}] 0.048]
set sram_x [list $west [expr {$west + $slot_width}] [expr {$east - $slot_width - $sram_width}] \
  [expr {$east - $sram_width}]]
foreach sram $srams x $sram_x orient {MY MY R0 R0} {
  place_macro_at $sram $x $sram_y $orient
}

# Rows in the band and the strip only
# The channels hold no cells, so rows from the SRAM halo up are cut back to the strip. Cells then cannot land in
# a channel, and the free area of the utilization figure is the band and the strip.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set band_top [expr {round(($sram_y - $sram_halo) * $unit)}]
set strip_west [expr {round(($west + 2 * $slot_width) * $unit)}]
set strip_east [expr {round(([lindex $sram_x 2] - $sram_channel) * $unit)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$box xMin]
  set first [expr {$origin + int(ceil(double($strip_west - $origin) / $site_width)) * $site_width}]
  set sites [expr {($strip_east - $first) / $site_width}]
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_strip $site $first $y $orient HORIZONTAL $sites $site_width
  }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins on the south edge: requests west, evictions east, clock and control between
set die_width [expr {$east + $core_margin}]
proc edge_span {from to} {
  upvar die_width die_width
  return [format "bottom:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
set_io_pin_constraint -pin_names [get_ports {req_*}] -region [edge_span 0.03 0.44]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* ctl_* sts_*}] -region [edge_span 0.44 0.56]
set_io_pin_constraint -pin_names [get_ports {evx_*}] -region [edge_span 0.56 0.97]
place_pins -hor_layers M4 -ver_layers M5

# Power grid
source flow/blocks/fst_bank/power.tcl

save_stage 2_floorplan
report_stage 2_floorplan none
