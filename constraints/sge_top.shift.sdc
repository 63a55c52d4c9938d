# sge_top, scan shift mode (ps, fF)

# Shift clocks
# Both clocks run at 100 MHz in shift and stay asynchronous to each other, because no chain mixes them.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Shift mode, with the test logic active
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 32 [current_design]
set_max_transition 150 [current_design]
set_max_capacitance 60 [current_design]

# Clock domain crossings
# The functional crossings keep their bound in shift, where nothing captures them, so that the
# mode adds no paths of its own between the two clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Counter words to pclk, bounded as in functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# The test bypass takes rst_n and presetn straight to every reset input, and both are held while the
# chains shift, so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Port budgets, 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# APB ports and chain 15 on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Every other port on clk
set core_inputs [get_ports {seg_tvalid seg_tdata* seg_tdest* seg_tlast out_tready sel_valid sel_data* sel_last scan_en test_mode}]
set core_outputs [get_ports {seg_tready out_tvalid out_tdata* out_tkeep* out_tdest* out_tuser out_tlast sel_ready}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
