# Arriswise-TEQ on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 32,000 cells
cells = 64000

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
driver = "sg13g2_buf_2"
load_ff = 15.0

[limits]
# the instance's share of the chip's 2% static drop per rail, counted from
# where the chip's straps meet its top straps; the chip's grid above takes
# the other 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# two equalized samples per cycle at 166 MHz
[[goal]]
figure = "bench_output_msps"
min = 330

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_update_cycles"
max = 11

# outline frozen with the RTL: the L's bounding box at 58% utilization
# outside the notch (898.56 by 1,353.24 um, 1,215,967 um2), within 1%
[[goal]]
figure = "die_area_um2"
min = 1203800
max = 1228100
