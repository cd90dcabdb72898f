# Bad input for the ECO's clock-net comparison: on a routed database (DATABASE), the clock nets' wires are read,
# written again as FIXED and back as ROUTED (which must compare equal), then one clock net loses a segment, which
# the comparison must report. Run: DATABASE=path/5_detail.odb openroad -exit tests/cases/checks/eco_clock_wires/bad.tcl
source flow/blocks/fst_top/eco_route.tcl
read_db $::env(DATABASE)
set nets [clock_nets]
set before [clock_wires $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    set_wire_type $net FIXED
    set_wire_type $net ROUTED
  }
}
puts [compare_clock_wires $before $nets]

# One clock net written again without its last path
set net ""
foreach candidate $nets {
  if {[$candidate getWire] ne "NULL" && [llength [lsearch -all -index 0 [wire_operations [$candidate getWire]] PATH]] > 1} {
    set net $candidate
    break
  }
}
set operations [wire_operations [$net getWire]]
set last [lindex [lsearch -all -index 0 $operations PATH] end]
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
set tech [[ord::get_db] getTech]
foreach operation [lrange $operations 0 [expr {$last - 1}]] {
  set arguments [lassign $operation name]
  switch -- $name {
    PATH { lassign $arguments layer type rule
           if {$rule eq "NULL"} { $encoder newPath [$tech findLayer $layer] $type } else { $encoder newPath [$tech findLayer $layer] $type $rule } }
    POINT - POINT_EXT { $encoder addPoint {*}$arguments }
    VIA { $encoder addVia [[ord::get_db_block] findVia [lindex $arguments 0]] }
    TECH_VIA { $encoder addTechVia [$tech findVia [lindex $arguments 0]] }
    RECT { $encoder addRect {*}$arguments }
    default { error "bad.tcl: operation $name not written by this case" }
  }
}
$encoder end
if {![catch {compare_clock_wires $before $nets} message]} {
  error "the comparison passed a clock net without its last path"
}
puts "expected failure: $message"
