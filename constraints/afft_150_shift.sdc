# ----------------------------------------------------------------------------
# afft_150_shift.sdc    Scan shift mode constraints of the 150 MHz speed grade afft_150
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 25 MHz with aligned edges, so chains of both clocks are timed together
source constraints/afft_150_clocks.sdc
create_clock -name clk      -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports clk]
create_clock -name axil_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports axil_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift holds the scan enable at 1, so every scan register loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift holds the test mode at 1, so the reset pins drive the resets in place of the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source constraints/afft_150_common.sdc
