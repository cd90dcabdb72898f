# The top's abstract LEF from DATABASE into OUT
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl

foreach name {DATABASE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_abstract: $name is not set"
  }
}

set flow_corners ss
read_kit $flow_corners $place_vts {}
read_top_views
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
puts "abstract: $design LEF in $::env(OUT)/$design.lef"
