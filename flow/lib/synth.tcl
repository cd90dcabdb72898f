# Yosys synthesis onto the ASAP7 slow-corner libraries

# File list: one path a line, blank lines and # comments skipped
proc read_file_list {path} {
  set channel [open $path]
  set files {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
  }
  close $channel
  return $files
}

# Yosys: map RTL to cells and write the netlist, the cell statistics and the run's settings
proc synthesize {top files netlist} {
  global synth_vts flop_vt macros dont_use clock_period_ps
  yosys -import

  set libs [kit_liberty ss $synth_vts]
  foreach macro $macros {
    lappend libs [kit_macro_liberty $macro]
  }
  foreach lib $libs {
    read_liberty -lib -overwrite $lib
  }

  read_slang --top $top --ignore-assertions {*}$files
  hierarchy -check -top $top

  # Registers copied on purpose to split a fanout keep their copies, which opt_merge would fold into one
  global keep_registers
  if {[info exists keep_registers]} {
    yosys proc
    foreach name $keep_registers {
      setattr -set keep 1 w:$name %ci1 t:\$dff %i
    }
  }

  synth -top $top -flatten -noabc -run :fine
  synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check

  # Flops take their register's name, so equivalence and scan reports can follow them
  splitnets
  yosys rename -wire t:*DFF*
  opt -purge

  set dont_use_args {}
  foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
  }
  dfflibmap -liberty [kit_flop_liberty ss $flop_vt] {*}$dont_use_args
  opt
  setundef -zero

  set suffix [kit_vt_suffix $flop_vt]
  set constraints [file rootname $netlist].abc.constr
  set channel [open $constraints w]
  puts $channel "set_driving_cell BUFx2_ASAP7_75t_$suffix"
  puts $channel "set_load 3.9"
  close $channel

  set lib_args {}
  foreach lib [kit_liberty ss $synth_vts] {
    lappend lib_args -liberty $lib
  }
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $clock_period_ps -constr $constraints \
    {*}$lib_args {*}$dont_use_args

  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
  insbuf -buf BUFx2_ASAP7_75t_$suffix A Y

  check -assert -mapped
  set reports [file dirname $netlist]/reports
  file mkdir $reports
  tee -q -o $reports/1_synth.stat.rpt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
  write_verilog -noattr -noexpr -nohex -nodec $netlist
  summarize_cells $reports/1_synth.stat.rpt $reports/1_synth.rpt
}

# Cell counts from Yosys statistics: all cells, logic cells (buffers and ties aside), flops and area
proc summarize_cells {statistics summary} {
  set channel [open $statistics]
  set text [read $channel]
  close $channel
  set cells 0
  set buffers 0
  set flops 0
  set area 0.0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell_area name]} continue
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[regexp {^(BUF|TIE)} $name]} {
      incr buffers $count
    }
    if {[regexp {^DFF} $name]} {
      incr flops $count
    }
  }
  set line [format "1_synth: %d cells, %d logic cells (buffers and ties aside), %d flops, %.0f um2 of cells" \
    $cells [expr {$cells - $buffers}] $flops $area]
  puts $line
  set channel [open $summary w]
  puts $channel $line
  close $channel
}
