# times in ps, capacitance in fF

set clk_period 1000
set hclk_period 2000
set shift_period 10000

set clk_setup_uncertainty 30
set hclk_setup_uncertainty 60
set shift_setup_uncertainty 300
set hold_uncertainty 10

set driver_cell BUFx2_ASAP7_75t_R
set driver_pin Y
set port_load 4.0
