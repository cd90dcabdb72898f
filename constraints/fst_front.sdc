# Front-end partition (fst_front), times in ps and loads in fF

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# clk
set period [dict get {func 952 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# In shift, scan_en is held high at the scan flops' SE pins and not at the port. Held at a clock gate's test pin
# it turns off the gate's only rising arc: the kit's ICG has its rising arc in an unconditional timing group,
# which the timer drops once a conditional group's condition is true, so every gated register had no clock
# arrival in shift and went untimed.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "name == SE"]
if {$mode ne "shift"} {
  # functional: scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {[llength $scan_enables]} {
  # shift: every scan flop selects its scan input
  set_case_analysis 1 $scan_enables
} else {
  # shift before scan insertion, with no scan flop yet
  set_case_analysis 1 [get_ports scan_en]
}

# Port electrical
# Timing views for the top are written without the driving cell, because the timing model would count the
# clock port's driver into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 0.40 * $period : 0.70 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
# An input that comes straight from a register of the sending level cannot change before that register's
# clock-to-output after the mean arrival (26.8 ps for SDFHx1 at FF, 25.4 ps derated). The budget keeps 2% of the
# functional period of it in both modes, and flat timing across the levels checks the real paths.
set hold_budget [expr {0.02 * 952}]
set_input_delay {*}$outside -min $hold_budget $inputs
# desc_valid, desc_data and scan_in come from top ports with no register of the top between, so their data can
# change at the clock edge.
set port_fed [get_ports {desc_valid desc_data[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 $port_fed
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
