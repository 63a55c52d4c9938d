# sge_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Functional mode: no reset bypass
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_en at 0 here and at 1 in shift mode. The flow sets SDC_SCAN_FREE to leave it
# free, so that the scan paths get hold repair from this one file.
if {!([info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE))} {
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The hand-off timing views are written with SDC_NO_DRIVER set, because a driver on clk would be
# counted into every arc of the view.
if {!([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
# Set on the whole design, so that the range broadcast to the lanes and the selection skid buffer are
# held to them whatever synthesis names their nets.
set_max_fanout 32 [current_design]
set_max_transition 150 [current_design]
set_max_capacitance 60 [current_design]

# Clock domain crossings
# Control words reach clk behind a synchronized toggle and counters reach pclk behind a four-phase
# handshake, so each word is stable before it is sampled. One core period bounds the skew between
# its bits, well inside the two clk cycles of the synchronizer.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held control words from pclk need no hold check against an asynchronous clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Counter words held for the four-phase handshake, bounded as above.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held counter words from clk need no hold check against an asynchronous pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# rst_n and presetn are asserted asynchronously and released through synchronizers in both clock
# domains. One core period bounds their spread to the synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Segment input, west edge
set seg_inputs [get_ports {seg_tvalid seg_tdata* seg_tdest* seg_tlast}]
set_input_delay {*}$core -max 425 $seg_inputs
set_input_delay {*}$core -min 0 $seg_inputs
set_output_delay {*}$core -max 425 [get_ports seg_tready]
set_output_delay {*}$core -min 0 [get_ports seg_tready]

# Output stream, east edge
set_input_delay {*}$core -max 470 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set out_outputs [get_ports {out_tvalid out_tdata* out_tkeep* out_tdest* out_tuser out_tlast}]
set_output_delay {*}$core -max 470 $out_outputs
set_output_delay {*}$core -min 0 $out_outputs

# Selection stream, north edge
set sel_inputs [get_ports {sel_valid sel_data* sel_last}]
set_input_delay {*}$core -max 613 $sel_inputs
set_input_delay {*}$core -min 0 $sel_inputs
set_output_delay {*}$core -max 613 [get_ports sel_ready]
set_output_delay {*}$core -min 0 [get_ports sel_ready]

# APB, south edge, 40% of pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test ports
# The chains shift only in shift mode, whose constraints hold their budgets. Where the flow leaves
# scan_en free, the chain ends are timed here too, so that they get hold repair: chain 15 holds the
# pclk flops and chains 0 to 14 the clk flops, and scan_en is timed against clk.
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
  set core_test_inputs [get_ports {scan_en test_mode}]
  set core_test_outputs {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs {*}[get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$core -max 377 $core_test_inputs
  set_input_delay {*}$core -min 0 $core_test_inputs
  set_output_delay {*}$core -max 377 $core_test_outputs
  set_output_delay {*}$core -min 0 $core_test_outputs
  set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
  set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
  set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
  set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
  # Flow only: scan_en is constant in both sign-off modes, so its paths into the pclk flops' scan
  # enables are no crossing and need no bound.
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
} else {
  # In functional mode scan_en holds every scan input off its flop, and scan_out follows the last
  # flop of its chain with nothing outside reading it. Both keep a bound of one core period, like
  # the resets, and no hold requirement.
  set_max_delay 943 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 943 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
