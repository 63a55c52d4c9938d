set_input_delay 450 -clock [get_clocks clk] [get_ports din]
set_output_delay 470 -clock [get_clocks clk] [get_ports dout]
