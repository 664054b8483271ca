# Shift clock of the flat timing test

create_clock -name core_clk -period 10000 [get_ports clk]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q]
