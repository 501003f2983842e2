# mbf_beam: one beam partition, placed four times in mbf_top

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the estimate of 16,000 instances

[limits]
ir_drop_pct = 0.4                  # partition share of 1.6% at full load (2% at 1.25 times full load)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# core clock, functional and memory BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# full-scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline of the partition at 53% starting utilization and near 1.5:1. Release 1.0's synthesis gave
# 540,109 um2 of cells and SRAM, a die of about 1262.9 x 842.9 um. The staging depth per emitter moves
# the size most (two to eight words per row are accepted), so the outline allows up to 580,000 um2 of
# cells and SRAM at 53%: a core of about 1281.2 x 854.1 um and a die of about 1301.4 x 876.8 um
# (1,141,000 um2), with room for the site grid
[[goal]]
figure = "die_area_um2"
max = 1145000
