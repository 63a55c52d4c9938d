# pair, with a port that the netlist doesn't have
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 450 -clock [get_clocks clk] [get_ports {din seg_tvalid}]
