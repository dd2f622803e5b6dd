# ----------------------------------------------------------------------------
# afft_150_block.toml    Sign-off settings of the speed grade afft_150, as afft_block.toml with its own modes
# ----------------------------------------------------------------------------

# axil_clk is a synchronous divide-by-two of the clk source with aligned edges
related_clocks = [["clk", "axil_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/afft_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/afft_150_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "reset pins enter two-flop synchronizers that time both assertion and release"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "scan_mode selects the reset pins in place of the synchronizers, and the tester holds them during shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after the first placement"

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------

# The specification gives no budget for the test ports; the tester's side gets the input stream's 3.3 ns
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[21]", "s_axil_wdata[22]",
          "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "address bits 1 and 0 are ignored, and bits 6 and 5 of map bytes 1 to 3 are reserved and have no storage"
