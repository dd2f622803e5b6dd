# ----------------------------------------------------------------------------
# afft_150_flow.sdc    Layout constraints of the 150 MHz speed grade afft_150, test pins free
# ----------------------------------------------------------------------------

# scan_en and scan_mode stay free here, so that placement and repair see the shift and reset-bypass paths
# at the functional clocks; the sign-off modes hold them by case analysis.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axil_clk is a synchronous divide-by-two of the clk source with aligned rising edges, so paths between the
# two clocks are timed as synchronous paths
source constraints/afft_150_clocks.sdc
create_clock -name clk      -period $clk_period      -waveform [list 0 [expr {$clk_period / 2.0}]]      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period -waveform [list 0 [expr {$axil_clk_period / 2.0}]] [get_ports axil_clk]

source constraints/afft_150_common.sdc
source constraints/afft_150_exceptions.sdc
