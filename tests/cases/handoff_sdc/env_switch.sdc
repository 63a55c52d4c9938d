# pair, with a driver behind an environment switch
create_clock -name clk -period 943 [get_ports clk]
if {!([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports din]
}
set_input_delay 450 -clock [get_clocks clk] [get_ports din]
