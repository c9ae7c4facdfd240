kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 9.52              # crossings and asynchronous inputs

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.52
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# pixels from lens shading
[[timing.port]]
name = ["s_pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.33]
output_ns = [0.0, 3.33]
load_ff = 10

# reference from the frame-buffer read DMA
[[timing.port]]
name = ["s_ref_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.76]
output_ns = [0.0, 4.76]
load_ff = 30

# write-back to the DMA
[[timing.port]]
name = ["m_wb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.76]
output_ns = [0.0, 4.76]
load_ff = 30

# demosaic
[[timing.port]]
name = ["m_dm_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.81]
output_ns = [0.0, 3.81]
load_ff = 10

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
load_ff = 20

# scan
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_line_pixels_per_cycle"
min = 2.0

# derivative outline: single-port line memories, 53% utilization, 1.4:1, about 6.8 mm2 planned
[[goal]]
figure = "die_area_um2"
max = 7000000

# power on the locked workload, as release 1.1
[[goal]]
figure = "power_mw"
max = 47.6

[[goal]]
figure = "workload_ns"
min = 308476
max = 308477
