# Two abutted instances of Arriswise-TEQ on ASAP7, as the copper access chip
# places them: the specification's limits of the row
kind = "block"
kit = "asap7"

[timing]

# compute clock 1.0 GHz, fabric clock 500 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# The row's ports stand for the instances' pins. Their budgets are the
# instances' own, counted from the clock arrival at the instances'
# registers, which the row's constraints derive; the row has no registers
# of its own to count from, so no port budget is fixed here.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
# the row's own grid, from its supply pins down to where its straps meet
# the instances' top straps; with each instance's 1.5%, counted from those
# same points, the two drops add up to the chip's 2%
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M8"

# each instance delivers two equalized samples per cycle at 1.0 GHz
[[goal]]
figure = "bench_output_msps"
min = 1990

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_update_cycles"
max = 11
