# times in ns, capacitance in pF

set clk_period 6.024
set hclk_period 10.0
set shift_period 40.0

# 3% of 6.024 ns, rounded up to the next ps
set clk_setup_uncertainty 0.181
set hclk_setup_uncertainty 0.300
set shift_setup_uncertainty 1.200
set hold_uncertainty 0.050

set driver_cell sg13g2_buf_2
set driver_pin X
set port_load 0.015
