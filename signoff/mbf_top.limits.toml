# mbf_top: line buffer, scheduler, crossbar, APB, test access port

kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the top's own estimate of 14,000 instances

[limits]
ir_drop_pct = 1.2                  # top share of 1.6% at full load (2% at 1.25 times full load)

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# port budgets by interface
[[timing.port]]
name = ["vid_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["pos*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["emit*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# line throughput under the worst-case calibration
[[goal]]
figure = "bench_line_cycles"
max = 4300

# outline of the top near 1.6:1 with the four partitions, the bank spine and the fuse keep-out:
# 4149.12 x 2593.08 um with partitions 842.9 um tall; with partitions up to 876.8 um tall at the
# partition's outline goal and the same spine, gaps and strips, about 4257 x 2661 um (11,328,000 um2),
# with room for the site grid
[[goal]]
figure = "die_area_um2"
max = 11400000
