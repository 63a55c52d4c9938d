# pair, with its port budgets in another file
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [get_clocks clk]
source [file join [file dirname [info script]] budgets.sdc]
