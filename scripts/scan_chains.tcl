# Scan chains of a netlist, traced for the shift simulation

source flow/lib/kit.tcl

foreach name {LEVEL NETLISTS OUT} {
  if {![info exists ::env($name)]} {
    error "scan_chains: $name is not set"
  }
}

# Netlist on the kit's LEFs, SRAM and sensor included. Only connectivity is needed, so no Liberty is read.
suppress_message ORD 2011
foreach lef [concat [kit_lefs {LVT RVT SLVT}] [kit_macro_lef fakeram_256x128] views/fst_sensor.lef] {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    error "scan_chains: missing file $netlist"
  }
  read_verilog $netlist
}
link_design $::env(LEVEL)
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match {SDF[HL]x*} [[$inst getMaster] getName]]
}

# Scan flops reached from a net through buffers and inverters, and the chain's scan_out port if it is reached.
# Each hit is {kind object inversions}.
proc chain_successors {net port_name} {
  set hits {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        lappend hits [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst] && $pin eq "SI"} {
        lappend hits [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $hits
}

# Walk each chain from scan_in[k] to scan_out[k]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan_chains: $::env(LEVEL) has no scan_in port"
}

set failures 0
set on_chain [dict create]
set lengths {}
set inverted {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set out_name "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set last "scan_in\[$chain\]"
  while 1 {
    set hits [chain_successors $net $out_name]
    if {[llength $hits] != 1} {
      set names [lmap hit $hits {[lindex $hit 1] getName}]
      puts "SCAN chain $chain: after $last, [llength $hits] successors ([join $names {, }]), expected one"
      incr failures
      break
    }
    lassign [lindex $hits 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} break
    if {[dict exists $on_chain [$object getName]]} {
      puts "SCAN chain $chain: [$object getName] is reached twice"
      incr failures
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    set last [$object getName]
    # The scan flops of the kit have QN only, so each one inverts.
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "SCAN chain $chain: QN of $last is not connected"
      incr failures
      break
    }
  }
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
  puts "SCAN chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}

# Full scan: every flop is a scan flop on a chain, but those that the level's flow leaves without scan
set plain {}
if {[file exists flow/blocks/$::env(LEVEL)/setup.tcl]} {
  source flow/lib/stage.tcl
  source flow/blocks/$::env(LEVEL)/setup.tcl
  if {[info exists scan_plain_flops]} {
    set plain $scan_plain_flops
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]
      && [lsearch -exact [lmap pattern $plain {string match $pattern [$inst getName]}] 1] >= 0} {
    puts "SCAN [$inst getName] ($master) stays without scan, as planned"
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      puts "SCAN [$inst getName] ($master) has no scan"
    }
  }
}
set missed [expr {$scan_flops - [dict size $on_chain]}]
puts "SCAN $scan_flops scan flops, [dict size $on_chain] on chains, $plain_flops flops or latches without scan"
if {$missed > 0 || $plain_flops > 0} {
  incr failures
}

# Expectations for the shift bench
file mkdir $::env(OUT)
set channel [open $::env(OUT)/scan_chains.svh w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "function automatic int chain_length(input int chain);"
puts $channel "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $channel "    $chain: return [lindex $lengths $chain];"
}
puts $channel "    default: return 0;"
puts $channel "  endcase"
puts $channel "endfunction"
puts $channel "localparam logic \[CHAINS-1:0\] INVERTED = $chains'b[join [lreverse $inverted] {}];"
close $channel

# Physical-only cells of the netlist, as empty modules for the simulator
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {![llength $signals]} {
    dict set physical [$master getName] 1
  }
}
set channel [open $::env(OUT)/physical_cells.v w]
foreach name [dict keys $physical] {
  puts $channel "module $name ();\nendmodule"
}
close $channel

if {$failures} {
  puts "SCAN TRACE FAIL: $failures findings"
  exit 1
}
puts "SCAN TRACE PASS"
