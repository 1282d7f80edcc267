# Compositor slice: limits of the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# macro power assumed for IR drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.2

# core clock, 1,188 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# clock port, driven by the GPU's clock tree
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# commands, from the binner across the GPU
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# pixels, from the adjacent rasterizer
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# tile out, to writeback
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# other ports in functional mode (scan, reset)
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained fill rate of the workload run
[[goal]]
figure = "bench_fill_pixels_per_lane_cycle"
min = 1.0

# outline at RTL freeze: 227.88 x 113.94 um, 2:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 25960
max = 25970
