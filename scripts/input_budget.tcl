# A partition's input delays as its own SDC sets them, written out by the timer for the input budget check

source flow/lib/kit.tcl

foreach name {LEVEL NETLIST SDC MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "input_budget: $name is not set"
  }
}
foreach file [list $::env(NETLIST) $::env(SDC)] {
  if {![file readable $file]} {
    error "input_budget: missing file $file"
  }
}

foreach library [concat [kit_liberty ff {LVT RVT SLVT}] [kit_macro_liberty fakeram_256x128]] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set ::SIGNOFF_MODE $::env(MODE)
source $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
