# Two abutted instances of Arriswise-TEQ on IHP SG13G2, as the Ethernet-extension
# chip places them: the specification's limits of the row
kind = "block"
kit = "ihp-sg13g2"

[timing]

# compute clock 166 MHz, fabric clock 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.024
uncertainty_ns = [0.050, 0.181]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.050, 0.300]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 1.200]

# The row's ports stand for the instances' pins. Their budgets are the
# instances' own, counted from the clock arrival at the instances'
# registers, which the row's constraints derive; the row has no registers
# of its own to count from, so no port budget is fixed here.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15.0

[limits]
# the row's own grid, from its supply pins down to where its straps meet
# the instances' top straps; with each instance's 1.5%, counted from those
# same points, the two drops add up to the chip's 2%
ir_drop_pct = 0.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# each instance delivers two equalized samples per cycle at 166 MHz
[[goal]]
figure = "bench_output_msps"
min = 330

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_update_cycles"
max = 11
