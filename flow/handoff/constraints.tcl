# Resolved SDC of LEVEL in MODE from its final DATABASE, and with BUDGETS set the port budgets as CSV rows
source flow/lib/kit.tcl
source flow/lib/stage.tcl

foreach name {LEVEL MODE DATABASE SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "constraints: $name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
source flow/blocks/$level/setup.tcl

# The SS corner, with sign-off's parasitics read ahead of the SDC as sign-off reads them, so that each port delay
# takes the reference register that sign-off's timing took at SS
set_thread_count 4
if {$level eq "fst_top"} {
  source flow/blocks/fst_top/views.tcl
  set flow_corners ss
  read_kit ss $place_vts {}
  read_top_views
} else {
  read_kit ss $place_vts $macros
}
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_kit_rc
  estimate_parasitics -placement
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)

if {![info exists ::env(BUDGETS)] || $::env(BUDGETS) eq ""} {
  exit 0
}

# Port budgets, read back from the SDC just written
set channel [open $::env(SDC_OUT)]
set lines [split [read $channel] "\n"]
close $channel

set budgets [dict create]
set unparsed 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  set pattern {^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|rise|fall|add_delay))*)(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$}
  if {![regexp $pattern $line -> direction value clock flags reference port]} {
    puts "constraints: unparsed line: $line"
    incr unparsed
    continue
  }
  if {[string match "*-rise*" $flags] || [string match "*-fall*" $flags]} {
    puts "constraints: a delay for one edge only: $line"
    incr unparsed
    continue
  }
  set sides {}
  if {![string match "*-min*" $flags]} {
    lappend sides max
  }
  if {![string match "*-max*" $flags]} {
    lappend sides min
  }
  foreach side $sides {
    dict set budgets $port $side $value
  }
  dict set budgets $port clock $clock
  dict set budgets $port reference $reference
  dict set budgets $port direction $direction
}

# Every signal port but the clock has both delays
set channel [open $::env(BUDGETS) w]
set missing 0
set ports [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
foreach port $ports {
  if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
    puts "constraints: $level port $port has no budget in $mode"
    incr missing
    continue
  }
  dict with budgets $port {
    puts $channel [join [list $level $port $direction $mode $clock $max $min $reference] ","]
  }
}
close $channel
if {$unparsed || $missing} {
  error "constraints: $unparsed unparsed delays, $missing ports without a budget"
}
puts "constraints: $level $mode, budgets of [llength $ports] ports"
