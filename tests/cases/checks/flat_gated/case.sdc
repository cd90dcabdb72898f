# Gated register case (ps, fF): the test pin held high, as a shift mode did at every clock gate
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 1 [get_ports test]
set_input_delay -clock clk 50 [get_ports {enable din}]
set_output_delay -clock clk 50 [get_ports dout]
set_load 2 [get_ports dout]
