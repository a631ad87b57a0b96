# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
