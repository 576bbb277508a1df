# Arriswise-TEQ on ASAP7, speed grade 1.2 GHz: the specification's limits
# for the faster grade, a drop-in for teq_asap7 on the same outline
kind = "block"
kit = "asap7"
# twice the planned 47,000 cells
cells = 94000

[timing]

# compute clock 1.2 GHz (0.8333 ns), fabric clock 500 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8334
uncertainty_ns = [0.010, 0.025]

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

# converter samples
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_pct = [0, 35]

# reference pass-through
[[timing.port]]
name = ["ref_in_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["ref_out_*"]
modes = ["func"]
output_pct = [0, 50]

# FFT output
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
output_pct = [0, 45]

# AHB-Lite, of the fabric period
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# scan chain ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
# the instance's share of the chip's 2% static drop per rail, counted from
# where the chip's straps meet its top straps; the chip's grid above takes
# the other 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# two equalized samples per cycle at 1.2 GHz
[[goal]]
figure = "bench_output_msps"
min = 2388

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_update_cycles"
max = 11

# the outline of teq_asap7: the L's bounding box of 70.416 by 105.84 um,
# 7,452.8 um2, within 1%
[[goal]]
figure = "die_area_um2"
min = 7378
max = 7527
