# Bad input of the input budget check: every input of the front end gets the hold budget of a register-launched
# input, as the constraints did before the port-fed inputs got theirs
create_clock -name clk -period 952 [get_ports clk]
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 666.4 $inputs
set_input_delay -clock clk -min 19.04 $inputs
