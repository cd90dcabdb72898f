# ECO 1 on the routed top: STATUS bit 1 (THRESHOLD at 0xFFFF) and the sensor's quiet time after a reset. New
# cells only, placed in filler sites, with only the changed nets routed again.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/eco.tcl

source flow/blocks/fst_top/setup.tcl
source flow/blocks/fst_top/views.tcl
source flow/blocks/fst_top/routing.tcl
source flow/blocks/fst_top/port_skew.tcl
source flow/blocks/fst_top/eco_route.tcl

set ::clock_tree_built 1
open_top_stage $::env(BASE)/6_final.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count 8

set block [ord::get_db_block]
set prefix eco1_
set report [open $::env(BUILD)/reports/6_final.eco1.rpt w]

proc note {line} {
  puts $line
  puts $::report $line
}

# Timing of the start database
read_corner_spef $::env(BASE)/6_final.spef
set start_slew_misses [sta::max_slew_violation_count]
note [format "eco1: start setup slack %.1f ps, hold slack %.1f ps, %d slew misses" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $start_slew_misses]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set clocks [clock_nets]
set clock_before [clock_wires $clocks]

# Netlist queries. Registers are found by their RTL names, which the database keeps escaped with a suffix of the
# flop kind.
set registers [dict create]
foreach name [dict keys $start_cells] {
  set suffix [string first "\$" $name]
  if {$suffix > 0} {
    dict lappend registers [string map [list "\\" ""] [string range $name 0 [expr {$suffix - 1}]]] $name
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco1: no single register $name in the start database"
  }
  return [[ord::get_db_block] findInst [lindex [dict get $::registers $name] 0]]
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "eco1: net [$net getName] has no driving cell"
  }
  return $iterm
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Output net of a combinational cell with pin Y, else NULL
proc gate_output {inst} {
  set iterm [$inst findITerm Y]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Threshold register outputs. The flops are scan flops with an inverted output, so QN is low for a bit at 1.
set threshold_qn {}
set threshold_bit [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set net [input_net [find_register "u_control.ctl_threshold\[$bit\]"] QN]
  lappend threshold_qn $net
  dict set threshold_bit [$net getName] $bit
}

# Bits of THRESHOLD that a net gives as the AND of their true values, or {} where the net is something else.
# The inverters on QN give the true bits, and AND gates of those combine them.
proc and_of_bits {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  set master [master_of $inst]
  if {[string match INVx* $master]} {
    set input [input_net $inst A]
    if {[dict exists $::threshold_bit [$input getName]]} {
      return [list [dict get $::threshold_bit [$input getName]]]
    }
    return {}
  }
  if {![regexp {^AND[2-5]x} $master]} {
    return {}
  }
  set bits {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set part [and_of_bits [$iterm getNet] [expr {$depth - 1}]]
    if {![llength $part]} {
      return {}
    }
    lappend bits {*}$part
  }
  return [lsort -integer -unique $bits]
}

# The raise compares THRESHOLD with 0xFFFF, and synthesis merged that compare into the raise logic. What is left of
# it on nets of their own are AND gates over some of the bits, which the ECO reuses. The largest disjoint ones are
# taken, and the bits that none covers are read from QN through NOR2 gates.
set partials [dict create]
foreach qn $threshold_qn {
  foreach load [$qn getITerms] {
    if {![$load isInputSignal]} continue
    set inverter [$load getInst]
    if {![string match INVx* [master_of $inverter]]} continue
    set true_bit [gate_output $inverter]
    foreach gate [$true_bit getITerms] {
      if {![$gate isInputSignal]} continue
      set frontier [list [gate_output [$gate getInst]]]
      while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $partials [$net getName]]} continue
        set bits [and_of_bits $net 4]
        if {[llength $bits] < 2} continue
        dict set partials [$net getName] $bits
        foreach next [$net getITerms] {
          if {[$next isInputSignal]} {
            lappend frontier [gate_output [$next getInst]]
          }
        }
      }
    }
  }
}
set covered {}
set reused {}
foreach name [lsort -command {apply {{a b} {
    expr {[llength [dict get $::partials $b]] - [llength [dict get $::partials $a]]}}}} [dict keys $partials]] {
  set bits [dict get $partials $name]
  set overlap 0
  foreach bit $bits {
    if {$bit in $covered} {
      set overlap 1
    }
  }
  if {$overlap} continue
  lappend covered {*}$bits
  lappend reused [$block findNet $name]
  set driver [[driver_of [$block findNet $name]] getInst]
  note "eco1: reused net $name, the AND of THRESHOLD bits [join $bits {, }], from [$driver getName] ([master_of $driver])"
}
set uncovered [lmap bit [lsort -integer [dict values $threshold_bit]] {
  if {$bit in $covered} continue
  set bit
}]
note "eco1: THRESHOLD bits read from QN: [join $uncovered {, }]"

# Read answer of STATUS. The purge flag reaches bit 0 of the answer through a gate with the decode of the STATUS
# address, which the ECO reuses for bit 1.
set busy_true ""
foreach load [[input_net [find_register u_control.busy] QN] getITerms] {
  if {[$load isInputSignal] && [string match INVx* [master_of [$load getInst]]]} {
    set busy_true [gate_output [$load getInst]]
  }
}
if {$busy_true eq ""} {
  error "eco1: no inverter on the purge flag's QN"
}

# Status queue entries, bit 0 and bit 1. Each entry's D input is a gate that either keeps the entry or loads the
# new word, whose bit comes inverted from one AOI21 shared by the four entries.
proc shared_data_gate {bit} {
  set shared {}
  for {set entry 0} {$entry < 4} {incr entry} {
    set flop [find_register "u_control.u_status.entries\[$entry\]\[$bit\]"]
    set gate [[driver_of [input_net $flop D]] getInst]
    set nets [lmap iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      [$iterm getNet] getName
    }]
    set shared [expr {$entry == 0 ? $nets : [lmap name $shared {
      if {$name ni $nets} continue
      set name
    }]}]
  }
  if {[llength $shared] != 1} {
    error "eco1: the entries of bit $bit share [llength $shared] input nets, not the new word's bit alone"
  }
  set gate [[driver_of [[ord::get_db_block] findNet [lindex $shared 0]]] getInst]
  if {![string match AOI21x* [master_of $gate]]} {
    error "eco1: the new word's bit $bit comes from [$gate getName] ([master_of $gate]), not an AOI21"
  }
  return $gate
}

# The data gate takes the raise's select on one AND input, the same net for every bit, and the read answer on the
# other
set data_gate_0 [shared_data_gate 0]
set data_gate_1 [shared_data_gate 1]
proc and_inputs {gate} {
  return [lmap pin {A1 A2} {[input_net $gate $pin] getName}]
}
set select [lmap name [and_inputs $data_gate_1] {
  if {$name ni [and_inputs $data_gate_0]} continue
  set name
}]
if {[llength $select] != 1} {
  error "eco1: [llength $select] nets shared by the data gates of bits 0 and 1, not the raise's select alone"
}
set answer_pin [lindex {A1 A2} [expr {[lindex [and_inputs $data_gate_1] 0] eq $select ? 1 : 0}]]
set answer_1 [input_net $data_gate_1 $answer_pin]
set answer_0 [input_net $data_gate_0 [lindex {A1 A2} [expr {[lindex [and_inputs $data_gate_0] 0] eq $select ? 1 : 0}]]]
note "eco1: read answer of bit 1 is net [$answer_1 getName] on [$data_gate_1 getName]/$answer_pin ([master_of $data_gate_1]),\
  of bit 0 net [$answer_0 getName], raise select $select"

# The STATUS decode: the gate in bit 0's answer that takes the purge flag, within a few levels of the answer
set decode ""
set frontier [list $answer_0]
for {set level 0} {$level < 4 && $decode eq ""} {incr level} {
  set next {}
  foreach net $frontier {
    set inst [[driver_of $net] getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getNet
    }]
    if {[lsearch -exact $inputs $busy_true] >= 0} {
      if {![regexp {^(N?AND)2x} [master_of $inst]] || [llength $inputs] != 2} {
        error "eco1: the purge flag meets the answer of bit 0 in [$inst getName] ([master_of $inst]), not a 2-input AND"
      }
      set decode [lindex [lsearch -all -inline -not -exact $inputs $busy_true] 0]
      note "eco1: STATUS decode is net [$decode getName], beside the purge flag at [$inst getName] ([master_of $inst])"
      break
    }
    lappend next {*}$inputs
  }
  set frontier $next
}
if {$decode eq ""} {
  error "eco1: the purge flag was not found in the answer of bit 0"
}

# The global router follows every edit from here on
global_route -start_incremental

# New logic: bit 1 of the answer ORed with (STATUS decode AND every THRESHOLD bit)
proc new_cell {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $::prefix$name]
  lappend ::new_cells $inst
  return $inst
}

# Nets take a prefix of their own, since a net and a cell of one name make the netlist unreadable
proc new_net {name} {
  set name ${::prefix}net_$name
  if {[[ord::get_db_block] findInst $name] ne "NULL" || [[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco1: the name $name is taken"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  dict set ::changed_nets [$net getName] $net
}

# Moves an existing pin to a new net; the net it leaves is routed again too
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  dict set ::changed_nets [$old getName] $old
  $iterm disconnect
  join_pin $inst $pin $net
}

set new_cells {}
set changed_nets [dict create]
set terms $reused
set index 0
foreach {first second} $uncovered {
  set gate [new_cell NOR2x1_ASAP7_75t_R threshold_high_$index]
  set output [new_net threshold_high_$index]
  join_pin $gate A [lindex $threshold_qn $first]
  join_pin $gate B [lindex $threshold_qn [expr {$second eq "" ? $first : $second}]]
  join_pin $gate Y $output
  lappend terms $output
  incr index
}
lappend terms $decode

# Up to three terms fit one AND-OR gate with the old answer, more need an AND gate ahead of an OR
set new_answer [new_net status_bit1]
if {[llength $terms] <= 3} {
  set gate [new_cell [dict get {2 AO21x1 3 AO31x2} [llength $terms]]_ASAP7_75t_R status_bit1]
  foreach term $terms pin {A1 A2 A3} {
    if {$term ne ""} {
      join_pin $gate $pin $term
    }
  }
  join_pin $gate B $answer_1
  join_pin $gate Y $new_answer
} elseif {[llength $terms] <= 5} {
  set and_gate [new_cell [dict get {4 AND4x1 5 AND5x1} [llength $terms]]_ASAP7_75t_R status_threshold_max]
  set status_term [new_net status_threshold_max]
  foreach term $terms pin {A B C D E} {
    if {$term ne ""} {
      join_pin $and_gate $pin $term
    }
  }
  join_pin $and_gate Y $status_term
  set or_gate [new_cell OR2x2_ASAP7_75t_R status_bit1]
  join_pin $or_gate A $answer_1
  join_pin $or_gate B $status_term
  join_pin $or_gate Y $new_answer
} else {
  error "eco1: [llength $terms] terms for one AND gate"
}
move_pin $data_gate_1 $answer_pin $new_answer

# Sensor quiet time after a reset. The reset stretch counter runs on from 16 to all ones, the partitions leave
# reset on its top bit, and the sensor port takes readings only once it is full. Each changed register keeps its
# old D logic, with the new term ORed or ANDed behind it:
#   count[0]          old | (pin AND count == 16) | (pin AND count full), since 16 now goes on to 17 and 31 holds
#   count[4:1]        old | (pin AND count full), since only 31 changes (it held at 16 and wrapped from 31 before)
#   partition_rst_n   rst_n AND pin AND count[4], in place of pin AND count == 16
#   reading_valid_pin old AND count full
set count_qn [lmap bit {0 1 2 3 4} {input_net [find_register "u_reset.count\[$bit\]"] QN}]
set count_d [lmap bit {0 1 2 3 4} {input_net [find_register "u_reset.count\[$bit\]"] D}]
set partition_flop [find_register u_reset.partition_rst_n]
set partition_d [input_net $partition_flop D]
set reading_flop [find_register u_sensor_port.reading_valid_pin]

# The pin register's QN reaches the reset logic through hold buffers and one inverter, whose input and output are
# the delayed low and high forms of the pin
set frontier [list [input_net [find_register u_reset.pin] QN]]
set pin_high ""
for {set depth 0} {$depth < 6 && $pin_high eq "" && [llength $frontier]} {incr depth} {
  set next_frontier {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || $pin_high ne ""} continue
      set master [master_of [$load getInst]]
      if {[string match INVx* $master]} {
        set pin_low $net
        set pin_high [gate_output [$load getInst]]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend next_frontier [gate_output [$load getInst]]
      }
    }
  }
  set frontier $next_frontier
}
if {$pin_high eq ""} {
  error "eco1: no inverter found behind the reset pin register"
}
note "eco1: reset pin low [$pin_low getName], high [$pin_high getName]; count D [join [lmap net $count_d {$net getName}] {, }],\
  partition_rst_n D [$partition_d getName], reading_valid_pin D [[input_net $reading_flop D] getName]"

# NOR3x2, since NOR3x1 is an odd number of sites wide and the fill is almost all two-site fillers
set gate [new_cell NOR3x2_ASAP7_75t_R reset_count_low_full]
set count_low_full [new_net reset_count_low_full]
foreach pin {A B C} bit {0 1 2} {
  join_pin $gate $pin [lindex $count_qn $bit]
}
join_pin $gate Y $count_low_full

set gate [new_cell NOR2x1_ASAP7_75t_R reset_count_high_full]
set count_high_full [new_net reset_count_high_full]
join_pin $gate A [lindex $count_qn 3]
join_pin $gate B [lindex $count_qn 4]
join_pin $gate Y $count_high_full

# The open flag crosses the die from the reset logic at the west edge to the sensor port, about 170 um, which an
# AND2x2 drove at 354 ps of slew against 320 ps
set gate [new_cell AND2x6_ASAP7_75t_R sensor_open]
set sensor_open [new_net sensor_open]
join_pin $gate A $count_low_full
join_pin $gate B $count_high_full
join_pin $gate Y $sensor_open

set gate [new_cell AND3x1_ASAP7_75t_R reset_count_hold]
set count_hold [new_net reset_count_hold]
join_pin $gate A $count_low_full
join_pin $gate B $count_high_full
join_pin $gate C $pin_high
join_pin $gate Y $count_hold

set gate [new_cell OR3x1_ASAP7_75t_R reset_count_next_0]
set next [new_net reset_count_next_0]
join_pin $gate A [lindex $count_d 0]
join_pin $gate B $partition_d
join_pin $gate C $count_hold
join_pin $gate Y $next
move_pin [find_register "u_reset.count\[0\]"] D $next

foreach bit {1 2 3 4} {
  set gate [new_cell OR2x2_ASAP7_75t_R reset_count_next_$bit]
  set next [new_net reset_count_next_$bit]
  join_pin $gate A [lindex $count_d $bit]
  join_pin $gate B $count_hold
  join_pin $gate Y $next
  move_pin [find_register "u_reset.count\[$bit\]"] D $next
}

# The partitions' reset also takes rst_n as the pin register sees it, so that they stay in reset from the first
# edge of a reset whatever count the counter powered up at
set count_high ""
foreach load [[lindex $count_qn 4] getITerms] {
  if {[$load isInputSignal] && [string match INVx* [master_of [$load getInst]]]} {
    set count_high [gate_output [$load getInst]]
  }
}
if {$count_high eq ""} {
  error "eco1: no inverter on count\[4\]'s QN"
}
set reset_input [input_net [find_register u_reset.pin] D]
note "eco1: count\[4\] true [$count_high getName], rst_n at the pin register [$reset_input getName]"

set gate [new_cell AND3x1_ASAP7_75t_R reset_partition_next]
set next [new_net reset_partition_next]
join_pin $gate A $count_high
join_pin $gate B $pin_high
join_pin $gate C $reset_input
join_pin $gate Y $next
move_pin $partition_flop D $next

set gate [new_cell AND2x2_ASAP7_75t_R sensor_reading_next]
set next [new_net sensor_reading_next]
join_pin $gate A [input_net $reading_flop D]
join_pin $gate B $sensor_open
join_pin $gate Y $next
move_pin $reading_flop D $next
foreach inst $new_cells {
  note "eco1: new cell [$inst getName] ([master_of $inst]) on\
    [join [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
    }] {, }]"
}

# Sites: each new cell takes the place of fillers of exactly its width, in the filler run nearest to the cells
# that it joins (scan connections aside), with a filler left on either side so that its pins keep clear of its neighbours' pin access.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[master_of $inst] in $fill_cells} {
    dict lappend fillers_by_row [lindex [$inst getLocation] 1] [list [lindex [$inst getLocation] 0] $inst]
  }
}
dict for {y row} $fillers_by_row {
  dict set fillers_by_row $y [lsort -integer -index 0 $row]
}

# Target of a new cell: the start cells that it drives where there are any, so that a gate in front of a
# register sits beside it, else every placed cell on its nets (scan connections aside)
proc joined_centre {inst} {
  foreach scope {driven all} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ($scope eq "driven" && ![$iterm isOutputSignal])} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [[$other getMTerm] getName] in {SI SE}} continue
        if {$scope eq "driven" && [string match $::prefix* [$cell getName]]} continue
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
  error "eco1: [$inst getName] joins no placed cell"
}

proc nearest_filler_span {inst centre} {
  global fillers_by_row
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $centre target_x target_y
  set best {}
  set best_distance {}
  dict for {y row} $fillers_by_row {
    if {abs($y + $height / 2 - $target_y) > 80000} continue
    set count [llength $row]
    for {set first 1} {$first < $count - 1} {incr first} {
      lassign [lindex $row [expr {$first - 1}]] left_x left
      set x [lindex $row $first 0]
      if {abs($x - $target_x) > 80000 || $left_x + [[$left getMaster] getWidth] != $x} continue
      set span {}
      set end $x
      set last $first
      while {$last < $count && [lindex $row $last 0] == $end && $end - $x < $width} {
        set filler [lindex $row $last 1]
        lappend span $filler
        set end [expr {$end + [[$filler getMaster] getWidth]}]
        incr last
      }
      if {$end - $x != $width || $last >= $count || [lindex $row $last 0] != $end} continue
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $x $y $span]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no filler span for [$inst getName] within 80 um of its cells"
  }
  return $best
}

set removed_fillers {}
foreach inst $new_cells {
  set centre [joined_centre $inst]
  lassign [nearest_filler_span $inst $centre] x y span
  set orient [[lindex $span 0] getOrient]
  set names [lmap filler $span {$filler getName}]
  dict set fillers_by_row $y [lmap entry [dict get $fillers_by_row $y] {
    if {[lindex $entry 1] in $span} continue
    set entry
  }]
  foreach filler $span {
    odb::dbInst_destroy $filler
  }
  lappend removed_fillers {*}$names
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note [format "eco1: %s at (%.3f, %.3f) um %s, %.2f um from its target, in place of %s" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient \
    [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / 1000.0}] [join $names {, }]]
}
note "eco1: fillers given way: [join $removed_fillers { }]"
global_connect
check_placement -verbose

# Route only the changed nets: the new ones and those that gained or lost a pin. The clock nets are FIXED for the
# route, so that the router never rips them up.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "eco1: [llength $new_cells] cells added, [dict size $changed_nets] nets to route:\
  [join [lsort [dict keys $changed_nets]] {, }]"
global_route -end_incremental
foreach net $clocks {
  if {[$net getWire] ne "NULL"} {
    set_wire_type $net FIXED
  }
}
set start [clock seconds]
set attempts [eco_detailed_route $::env(BUILD)/reports/6_final.drc.rpt]
note [format "eco1: detailed route in %d attempt(s), %.1f min" $attempts [expr {([clock seconds] - $start) / 60.0}]]
foreach net $clocks {
  if {[$net getWire] ne "NULL"} {
    set_wire_type $net ROUTED
  }
}
note [compare_clock_wires $clock_before $clocks]

# No start cell may have moved, changed or gone, fillers given way aside
set moved 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed_fillers} {
      error "eco1: start cell $name is gone"
    }
    continue
  }
  if {[list [master_of $inst] [$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    incr moved
    puts "eco1: start cell $name changed"
  }
}
if {$moved} {
  error "eco1: $moved start cells moved or changed"
}
set cell_count [llength [$block getInsts]]
filler_placement $fill_cells
if {[llength [$block getInsts]] != $cell_count} {
  error "eco1: filler placement found [expr {[llength [$block getInsts]] - $cell_count}] free sites"
}
note "eco1: every start cell in place, no site left free"

# Final database, DEF, parasitics, netlist
global_connect
save_stage 6_final
write_def $::env(BUILD)/6_final.def
extract_routed $::env(BUILD)/6_final.spef
read_corner_spef $::env(BUILD)/6_final.spef
report_stage 6_final extracted
note [format "eco1: final setup slack %.1f ps, hold slack %.1f ps, %d slew misses" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
close $report
set path $::env(BUILD)/reports/6_final.eco1.rpt
foreach delay {max min} {
  report_checks -through [get_pins -of_objects [get_nets ${prefix}net_*]] -path_delay $delay -group_path_count 5 \
    -digits 1 >> $path
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  error "eco1: negative slack on the final database"
}
if {[sta::max_slew_violation_count] > $start_slew_misses} {
  error "eco1: [sta::max_slew_violation_count] slew misses on the final database, $start_slew_misses at the start"
}
report_port_skew 6_final $port_skew_limit
write_verilog $::env(BUILD)/6_final.v
