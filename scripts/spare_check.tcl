# Spare cells of a level's database held to the level's plan: LEVEL names the level, DATABASE the .odb or .def,
# SPARES_USED the spares that an ECO took

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/spares.tcl
source flow/lib/spare_check.tcl
source flow/blocks/$::env(LEVEL)/setup.tcl
source flow/blocks/$::env(LEVEL)/spares.tcl
source flow/blocks/$::env(LEVEL)/spare_limits.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "SPARES FAIL $message"
}

set database $::env(DATABASE)
if {![file readable $database]} {
  puts "SPARES FAIL missing file $database"
  exit 1
}

# A DEF is read on the kit's LEFs, the level's SRAMs and, at the top, the partition abstracts and the sensor
set_thread_count 4
if {[file extension $database] eq ".def"} {
  set lefs [kit_lefs $place_vts]
  foreach macro $macros {
    lappend lefs [kit_macro_lef $macro]
  }
  if {[info exists partitions]} {
    foreach name $partitions {
      lappend lefs $partition_root/$name/abstract/$name.lef
    }
    lappend lefs $sensor_views/fst_sensor.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# Spares taken by a metal-only ECO, by instance name
set spare_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
set dont_touch_stored [expr {[file extension $database] ne ".def"}]
check_spares $spare_plan $spare_reach $dont_touch_stored

if {$failures} {
  puts "SPARES FAIL: $failures findings on $::env(LEVEL) in $database"
  exit 1
}
puts "SPARES PASS: $::env(LEVEL) in $database[expr {$dont_touch_stored ? {} : {, dont_touch not checked}}]"
