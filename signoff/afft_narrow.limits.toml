# ----------------------------------------------------------------------------
# afft_narrow.limits.toml    Specification limits of the narrow-slot derivative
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
# Outline
# ----------------------------------------------------------------------------

# The narrow slot of the next SoC: the released frozen area of 1,930,440 um2 of cells and SRAMs at 60% starting
# utilization in a core of the released width, 3583.68 um, takes 238 rows, a 3583.68 x 899.64 um core and, with
# the released margins, a 3624.00 x 945.00 um die (3,424,680 um2)
[[goal]]
figure = "die_area_um2"
min    = 3424500
max    = 3424900
