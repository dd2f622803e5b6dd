# ----------------------------------------------------------------------------
# afft_150_func.sdc    Functional mode constraints of the 150 MHz speed grade afft_150
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axil_clk is a synchronous divide-by-two of the clk source with aligned rising edges, so paths between the
# two clocks are timed as synchronous paths
source constraints/afft_150_clocks.sdc
create_clock -name clk      -period $clk_period      -waveform [list 0 [expr {$clk_period / 2.0}]]      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period -waveform [list 0 [expr {$axil_clk_period / 2.0}]] [get_ports axil_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Functional use holds the scan enable at 0
set_case_analysis 0 [get_ports scan_en]
# Functional use holds the test mode at 0, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/afft_150_common.sdc
source constraints/afft_150_exceptions.sdc
