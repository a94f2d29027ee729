# ------------------------------------------------------------------
# hts_top_144.limits.toml: limits of the 144 MHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 230000            # twice the planned 115,000 at four lanes

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.944             # 45 kHz row rate x 3,200 cycles per strip row
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "drop_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.5]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_lane_pixels_per_cycle"
min    = 0.99

# Outline fixed at RTL freeze: die 2,980.32 x 2,305.80 um (core 2,940.00 x
# 2,260.44 um at 62% utilization, 1.3:1, within 7 mm2). It never grows.
[[goal]]
figure = "die_area_um2"
max    = 6872022
