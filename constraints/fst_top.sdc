# Flow-state tracker top level (ps, fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "fst_top.sdc: SIGNOFF_MODE is $mode, expected func, shift or flow"
}

# Clock clk
set period [expr {$mode eq "shift" ? 10000 : 952}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Mode selection. The flow reads this file with mode flow, which leaves scan_en free so that
# hold repair also sees the scan paths, at the functional period and budgets.
# Functional mode: scan_en held low, so every scan mux passes functional data.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
# Shift mode: scan_en held high at the scan flops' SE pins, so only the chains are timed, at the 10 ns shift
# clock. Held at a clock gate's test pin it turns off the gate's only rising arc: the kit's ICG has its rising arc
# in an unconditional timing group, which the timer drops once a conditional group's condition is true, so every
# gated register had no clock arrival in shift and went untimed.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "name == SE"]
if {$mode eq "shift" && [llength $scan_enables]} {
  # shift: every scan flop selects its scan input
  set_case_analysis 1 $scan_enables
} elseif {$mode eq "shift"} {
  # shift before scan insertion, with no scan flop yet
  set_case_analysis 1 [get_ports scan_en]
}
# Flow mode: scan_en setup belongs to shift mode, where it has 10 ns. At the functional period it would
# only make repair string buffers along the net. Its hold check stays, which is what this mode is for.
if {$mode eq "flow"} { set_false_path -setup -from [get_ports scan_en] }

# Reserved export bits
# Every bank drives evx_data[61:57] from tie cells, so its timing model has no arc to those pins, and the merge's
# receive registers behind them would have no arrival. The constant is declared instead. The bank pins exist only
# once the banks' timing models are read.
set reserved_export_pins [get_pins -quiet {u_bank*/evx_data[57] u_bank*/evx_data[58] u_bank*/evx_data[59]
  u_bank*/evx_data[60] u_bank*/evx_data[61]}]
if {[llength $reserved_export_pins] > 0} {
  # tie cells in every bank, in every mode
  set_case_analysis 0 $reserved_export_pins
}

# Port drivers and loads
# The top's timing views for the chip are written without the driving cell, because the timing model would
# count the clock port's driver into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Slew limit on every net
# The partitions' timing models carry no slew or capacitance limit on their pins, so a net from one partition's
# output to another's input had no limit at all, and repair left 200 um of wire unbuffered (659 ps at the bank's
# pin). The cells' own Liberty limit at SS is set on the whole design.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

# Scan shift: every port
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Descriptor link, west edge
  set desc_in [get_ports {desc_valid desc_data[*]}]
  set_input_delay {*}$outside -max 430 $desc_in
  set_input_delay {*}$outside -min 0 $desc_in
  set_output_delay {*}$outside -max 475 [get_ports desc_ready]
  set_output_delay {*}$outside -min 0 [get_ports desc_ready]

  # Export link, east edge
  set exp_out [get_ports {exp_valid exp_data[*]}]
  set_output_delay {*}$outside -max 380 $exp_out
  set_output_delay {*}$outside -min 0 $exp_out
  set_input_delay {*}$outside -max 380 [get_ports exp_ready]
  set_input_delay {*}$outside -min 0 [get_ports exp_ready]

  # Capture bus, west to east
  set cap_in [get_ports {cap_in_data[*] cap_in_ctrl[*]}]
  set cap_out [get_ports {cap_out_data[*] cap_out_ctrl[*]}]
  set_input_delay {*}$outside -max 475 $cap_in
  set_input_delay {*}$outside -min 0 $cap_in
  set_output_delay {*}$outside -max 475 $cap_out
  set_output_delay {*}$outside -min 0 $cap_out

  # Reset and scan ports
  set other_in [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -max 476 $other_in
  set_input_delay {*}$outside -min 0 $other_in
  set_output_delay {*}$outside -max 476 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}
