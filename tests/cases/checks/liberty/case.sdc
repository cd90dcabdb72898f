# Timing model case (ps, fF)
create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports dout]
