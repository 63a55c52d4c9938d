# pair, with the port budget still on a reference register
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 450 -clock [get_clocks clk] -reference_pin [get_pins first/CLK] [get_ports din]
