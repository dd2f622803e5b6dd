# ----------------------------------------------------------------------------
# afft_1024.limits.toml    Specification limits of the 1024-word derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                      # twice the planned 33,000 cells

[limits]
ir_drop_pct = 3                    # static, per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the SoC

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "axil_clk"        # synchronous divide-by-two of the clk source
modes          = ["func"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"               # scan shift at 25 MHz
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets outside the block, both directions of each interface
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 8.3]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_cell_cycles"       # sustained cycles per range-Doppler cell
max    = 96

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The low-power stepping's limit, on the same sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max    = 45.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The released frozen area of 729,620 um2 of cells and four 1024x64 SRAMs of 263,946 um2 at 45% starting
# utilization in a core of the released height, 1194.48 um, is a 3321.60 x 1194.48 um core and, with the released
# margins, a 3361.92 x 1239.84 um die (4,168,243 um2)
[[goal]]
figure = "die_area_um2"
min    = 4168000
max    = 4168500
