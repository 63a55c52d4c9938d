# sge_lane, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
# Functional mode: no test bypass
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_en at 0 here and at 1 in shift mode. The flow sets SDC_SCAN_FREE to leave it
# free, so that the scan paths get hold repair from this one file.
if {!([info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE))} {
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written with SDC_NO_DRIVER set, because a driver on clk would be counted into
# every arc of the view and hide hold at the top.
if {!([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macro views
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Design rules
# Set on the whole design, so that the merge decision's copies and the trim mux selects are held to
# them whatever synthesis names their nets.
set_max_fanout 32 [current_design]
set_max_transition 150 [current_design]
set_max_capacitance 60 [current_design]

# Lane ports
# Every port is registered in the top's spine on the far side. The budgets are the top's share of
# each boundary path and are derived in the lane's sign-off configuration.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 550 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
