# Flat timing test case, functional budgets (ps, fF)

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $::env(CASE_INPUT_BUDGET) [get_ports in_data]
set_input_delay {*}$core -min 0 [get_ports in_data]
set_output_delay {*}$core -max $::env(CASE_OUTPUT_BUDGET) [get_ports out_data]
set_output_delay {*}$core -min 0 [get_ports out_data]
