# pair, resolved figures (ps, fF)
set_units -time ps -capacitance fF
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_load 10 [get_ports dout]
set_input_delay 471.5 -clock [get_clocks clk] -max [get_ports din]
set_input_delay 21.5 -clock [get_clocks clk] -min [get_ports din]
set_output_delay 448.5 -clock [get_clocks clk] -max [get_ports dout]
set_output_delay -21.5 -clock [get_clocks clk] -min [get_ports dout]
