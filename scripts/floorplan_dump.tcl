# Instances, blockages and signal nets of one database as text, for floorplan_picture.py

read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]

proc microns {box} {
  global unit
  return [format {%.3f %.3f %.3f %.3f} [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# Outlines
puts $out "level [$block getName]"
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Cells that drive a clock net, clock gates and clock tree buffers alike
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getId] 1
    }
  }
}

# Instances: id, name, master, master type, block flag, placement status, box, clock driver flag
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set id [$inst getId]
  puts $out [format {inst %d %s %s %s %d %s %s %d} $id [$inst getName] [$master getName] [$master getType] \
    [$inst isBlock] [$inst getPlacementStatus] [microns [$inst getBBox]] [dict exists $clock_drivers $id]]
}

# Placement blockages, the sensor keep-out among them
foreach blockage [$block getBlockages] {
  puts $out "blockage [microns [$blockage getBBox]] [$blockage isSoft]"
}

# Signal nets by instance id, driver first (- for a port)
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set driver -
  set loads {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getId]
    } else {
      lappend loads [[$iterm getInst] getId]
    }
  }
  puts $out "net $driver $loads"
}

close $out
puts "floorplan dump: [llength [$block getInsts]] instances of [$block getName] in $::env(OUT)"
